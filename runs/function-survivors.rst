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

Draw after the output hold
--------------------------

The output hold (``CONTROL[1]``) is the one RTL change after freeze, and it makes the queue's full
rule reachable. The new ``queue`` run holds the output from ``rst_n``, fills the queue past full
from all four channels, and checks that every accepted record leaves whole and in order once the
hold is cleared. It also takes in the former ``reset`` and ``core_reset`` runs, because the bench
may have at most twelve runs. The queue is brought to 506 words, and then offered a short record
(accepted, 509 words), a long one (dropped), a short one (accepted, 512 words) and two more
(dropped). Survivor 2 is now caught:

.. code-block:: text

   2,all,caught,test=queue,"rtl/record_queue.sv:54: u_core.u_record_queue.write_index[0] stuck at 0 in 'write_index != 2'd0', ..."

With the fault, the short record accepted at 509 words stalls at its second word, so the back end
holds every later record until the hold is cleared, and records that the queue should have dropped
leave after all.

The new ``pps`` run releases every capture reset about 1 us into a PPS pulse. It fails on the
frozen RTL, which takes the pulse as an edge, while the interface asks for no flag until ``pps``
rises again:

.. code-block:: text

   ERROR register 02 read 0000000f, expected 00000000 under mask 0000000f
   ERROR unexpected record: word0 5159a968400040ec word1 5c68541e00000000 ...
   ERROR register 20 read 00001f19, expected 00000000 under mask 03ffffff

The channel flags its second sample after the release, sets time valid, and counts its second from
there, so its stamps are late by the time between the PPS edge and the release (up to the pulse
width) and are still marked valid. ``PPS_PERIOD`` then reads 7,961 samples after the next PPS. The
PPS synchronizer resets to 0 while its delayed copy resets to 1, and the copy takes the
synchronizer's 0 one edge before the 1 arrives. The run stays in as a listed miss. Because coverage and
mutants run only when every bench run passes, their figures below come from a copy of the design
file without the ``pps`` run (``build/function-nopps``), which the repository does not keep.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (after the length re-decision)
     - After the output hold
   * - bench runs
     - 12 passing, about 17 s of simulation
     - 11 passing and ``pps`` failing, 24.7 s of simulation
   * - coverage, lines and branches
     - 99.3% and 98.3%
     - 99.3% (1,674 of 1,686) and 98.3% (683 of 695), without ``pps``
   * - mutants overall, bar 26 of 30
     - 25
     - 26, without ``pps``
   * - mutants in control logic, bar 14 of 20
     - 16
     - 16, without ``pps``

The testbench's two new checks were seen to fail once on a bad case, ``hold_bad`` in
``tests/cases/``, which the generator writes from the ``threshold`` run with the first hold clear
sent as a frame that the testbench does not follow and the records listed in reverse order. Run
with ``+test=hold_bad`` it gives, among others:

.. code-block:: text

   [108272 ns] ERROR a record started while the output hold was set
   [108681 ns] ERROR record 11 left ahead of record 0

That case is not among the bench runs. CI runs it in the simulator (``make bench-bad``) and
requires both errors.

The survivors are those of the table above less survivor 2: 8, 9, 22 and 28 overall, and 97, 99,
106 and 110 in control logic, for the reasons given there. The gate-level runs were not repeated.

Draw after the PPS fix
----------------------

The ``pps`` run was answered in the RTL: one flop, ``pps_armed``, now holds the delayed PPS copy
high until the synchronizer passes its first sample after the release, and ``pps`` passes. That is
the second RTL change after freeze, and its reason is the failing run. The change moved the draw
(``build/function-closure``, the closure's own run):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1062 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

Survivor 2 is gone from the draw, and a new one stands in it:

.. code-block:: text

   6,all,survived,,rtl/adc_capture.sv:131: u_core.g_channel[2].u_channel.u_capture.pps_armed is never reset

No input can reach it. The capture reset and ``rst_n`` reach the ADC side through a reset
synchronizer, which asserts at once and releases at the second ``adcN_clk`` edge after the
request ends. During those two edges ``primed`` is still held at 0 by the reset, so a
``pps_armed`` without its own reset loads 0 from it, and leaves reset exactly as the design's does.
A stopped ADC clock changes nothing, since the release itself waits for those edges.

The other survivors are 8, 9, 22 and 28 overall and 97, 99, 106 and 110 in control logic, for the
reasons in the tables above. The overall figure is 25 of 30 against a bar of 26, so the check stays
in ``signoff/pending``; control logic passes at 16 of 20 against 14. Coverage is 99.3% of lines and
98.3% of branches with all twelve runs.
