Mutant survivors answered
=========================

After the first function run the mutant check caught 19 of 30 mutants overall and 11 of 20 in
control logic. Each survivor was traced to the behaviour that it changes at the ports, and a test
was added where the ports can show it.

.. list-table::
   :header-rows: 1

   * - Survivor
     - New test
   * - a register write reaching ``CONF_DIFF`` on every access
     - the ``spi`` run reads every setting back after writes to the others
   * - bit 7 of ``RECORDS`` stuck at 0
     - the ``workload`` run lasts 3.1 ms and carries 141 records
   * - slot choice for channel 2, agreement bit of a slot, a stamp copied from the wrong channel
     - the new ``pool`` run: four slots busy, a fifth reply taking a freed slot while an earlier job runs, faded low-confidence bits
   * - a resolver front end's candidate list
     - an overlap on channel 3 whose earlier reply needs a two-bit repair
   * - the sample-before-pulse test of the preamble match
     - preambles rejected because the sample before pulse 1 is exactly one step above the threshold, at an even and an odd threshold

The draw of mutants follows the text of the RTL, so it moves whenever the RTL changes. The
function checks of a clean checkout at commit 3bf9108 (the RTL of 763ab42) caught 22 of 30
overall (bar 85%) and 15 of 20 in control logic (bar 70%). Survivor 2 there needs a record queue
with 508 words or more waiting, which the output port's drain rate never allows at any reply rate
the ADCs can deliver, and survivor 5 needs a capture reset to rise in the exact cycle in which a
detection is classed, with a detection on a higher channel competing for the last slot.

Draw after the length re-decision
---------------------------------

Commit f4e7d28 changed the RTL text, so the draw moved. On that commit the check caught 23 of 30
overall (bar 26) and 15 of 20 in control logic (bar 14):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1160 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
           note: survivor 5 (all): rtl/preamble_detect.sv:73: bit 2 of a constant inverted in 'raised_level <= 8'd0;'
           note: survivor 25 (all): rtl/reset_mux.sv:10: ... inverted at pin S of u_core.g_channel[3].u_channel.u_capture.u_read_reset_mux.u_cell

Three survivors change what you see at the ports. With the select of the read-side reset
multiplexer inverted, a capture reset leaves both FIFO sides running, and the channel takes its
first sample after the release about five samples early. With the write-side reset synchronizer's
first stage never reset, the write side leaves reset one ADC edge early, so the first sample
comes one sample early. With the clamp of the raised threshold at 4 instead of 0, a preamble that
only exceeds a plain threshold below 4 is lost while a reply is in progress. This needs a reply
whose reference amplitude plus ``RETRIGGER`` stays below ``HALF_AMP``.

The new ``threshold`` run covers all three on every channel, on a zero floor without noise. Its
first part sets ``CFAR_OFFSET`` to 0 and ``RETRIGGER`` to 1 and sends a short reply at level 3
with a short reply at level 4 inside it, whose gap samples lie on empty chips. No pulse of either
reply crosses its level, so every edge falls back to the nominal pulse start. The second part
releases the capture reset of all four channels together and places a long reply at level 175
whose origin is two samples ahead of each channel's first published threshold. The preamble is
matched two samples late, so 87 of its 112 bits are low-confidence. A release one sample or more
earlier matches one sample late or on time, and every bit is confident. The model places these
replies by the exact release time. ``CONTROL`` changes at the third core clock edge after the last
``spi_sclk`` rising edge, the read side leaves reset three core edges later and the write side at
the second ADC edge after that. The write is moved until no clock edge lies within 1 ns (core) or
2 ns (ADC) of these points, which narrows the release window from 150 ns to 10 ns. The model now
accepts replies with no edge crossing, which the specification defines.

The remaining survivors cannot be seen at the ports:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Reason
   * - 2, ``write_index[0]`` stuck at 0 in the record queue
     - needs 508 words waiting, and the output port drains faster than any reply rate
   * - 8, bit 2 of channel 1's candidate count stuck at 1
     - every job collects at least 49 eligible bits, so the count is 5 (binary 101) when the back end takes it
   * - 9, ``read_hold`` never reset
     - every read frame loads it a few core cycles after bit 8, long before bit 16 sends it
   * - 22, ``A_MEN`` of channel 1 bank 1 stuck at 1
     - the only extra access falls in the first cycle of a capture reset, to a word that is written again before anything reads it
   * - 28, channel 1's chip sums ignore ``cancel``
     - a cancel lasts many cycles, the next cycle clears the same registers, and every later stage is gated by ``cancel``
   * - 97, sign test of ``committed_relative`` stuck at 1
     - a busy entry's origin never trails the committed sample by 32,768 samples or more, because a capture reset clears the entry
   * - 99, live length compare of the earlier reply's tracker inverted
     - the tracker is loaded with the length already known, because an overlap is claimed at least 399 samples after the origin
   * - 106, ``edge_frac`` loaded outside ``FINISH_MEAN``
     - ``edge_sum`` does not change between the last accumulation and the stamp
   * - 110, channel 2's read tracking not cleared by the capture reset
     - reads in flight return within three cycles to a detector and a resolver front end that the same reset holds idle

.. list-table::
   :header-rows: 1

   * - Check
     - Before (f4e7d28)
     - After
   * - overall, bar 26 of 30
     - 23
     - 25
   * - control logic, bar 14 of 20
     - 15
     - 16
   * - bench runs
     - 11, about 23 s
     - 12, about 25 s

The overall bar still fails with this draw, because five of its 30 mutants cannot be seen at the
ports and the bar allows four:

.. code-block:: text

   PASS  bench        20 of 20 items passed, 68 s
   PASS  coverage     3 of 3 items passed, 85 s
   FAIL  mutants      1 of 2 items passed, 1078 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

The gate-level runs were not repeated for the ``threshold`` run. Note that a PPS already high
when a channel leaves a capture reset is flagged at the channel's second sample, and no run
checks that case.
