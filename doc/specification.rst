Koszalite-MLAT specification
============================

Koszalite-MLAT receives the log video of four sector antennas at 1090 MHz, finds Mode S reply
preambles on each, stamps each reply's leading edge against a time base disciplined by a 1-PPS
input, decodes 56- and 112-bit replies in a shared pool of decoder slots, separates overlapping
replies by reading them again from a sample buffer, and sends each reply as a record on an 8-bit
source-synchronous port. A host sets it up and reads its status over SPI.

The chip is one flat level, ``mlat_chip``, in IHP SG13G2 with its own ring of 88 pads. The core
module is ``mlat_core``. What you see at the ports and registers is given in
*Koszalite-MLAT interface*. This document gives the processing, the clocks, the memories and the
floorplan.

Data flow
---------

Each channel runs a capture unit, a sample buffer, a CFAR unit and a preamble detector. Samples
reach the core at 40 MSPS, about one core cycle in three. Detections claim decoder slots from a
shared pool, and each slot decides the reply's bits from live chip sums. When a stronger preamble
arrives inside a reply, both replies are decoded again from the sample buffer by the channel's
front end of the garble resolver. Every reply passes the resolver's shared back end, which forms
the parity syndrome and repairs up to two low-confidence bits, and then enters the record queue.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Copies
     - Job
   * - ``adc_capture``
     - 4
     - DDR capture, PPS flag, asynchronous FIFO into ``clk``, companding, sample numbering and time counters
   * - ``sample_buffer``
     - 4
     - two 512 x 64 single-port SRAMs interleaved by word address bit 0, write packing, arbitration of capture writes, edge reads and resolver reads
   * - ``cfar``
     - 4
     - chip sums and the cell-averaging threshold
   * - ``preamble_detect``
     - 4
     - preamble match, leading edges to 1/16 sample, reference amplitude, stamp
   * - ``decoder_slot``
     - ``N_SLOTS`` (4)
     - bit decisions with a 2-bit confidence from live chip sums; four slots are the fewest that lose no detection in the dense-garble workload, and every count from 4 to 6 is above the 32,000-cell estimate
   * - ``slot_pool``
     - 1
     - slot allocation, overlap detection, job entries
   * - ``garble_resolver``
     - 1
     - a re-read front end for each channel and one shared back end for syndrome, repair and record hand-off
   * - ``record_queue``
     - 1
     - record builder and two 512 x 32 two-port SRAMs used as one 512 x 64 queue
   * - ``output_port``
     - 1
     - byte serializer and the forwarded ``rec_clk``
   * - ``timebase``
     - 1
     - core seconds count and PPS synchronizer
   * - ``spi_slave``, ``reg_file``
     - 1
     - host interface, registers, interrupt
   * - ``mbist``
     - 1
     - March C- controller for all ten SRAMs

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Drives
   * - ``clk``
     - pad, north
     - 8.511 ns (117.5 MHz), 40 ns in scan shift
     - the core, SRAMs and BIST
   * - ``adc0_clk`` .. ``adc3_clk``
     - pads, forwarded by each ADC
     - 25 ns
     - DDR capture and the FIFO write side
   * - ``spi_sclk``
     - pad, north
     - 40 ns at the shortest
     - the SPI shift register
   * - ``rec_clk``
     - generated on the output port, ``clk`` divided by 2
     - 17.022 ns
     - the receiver of ``rec_data`` and ``rec_valid``

``clk``, the ADC clocks and ``spi_sclk`` are mutually asynchronous. The clock uncertainty is
250 ps for setup and 50 ps for hold in every mode.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0, BIST idle
     - all, at the periods above
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - ``clk`` alone at 40 ns; every other domain's clock is switched to ``clk`` by a test clock multiplexer
   * - ``capture``
     - ``test_mode`` 1, ``scan_en`` 0
     - ``clk`` alone at 40 ns, as in ``shift``; the scan capture cycle, in which every path between former clock domains is timed within ``clk``
   * - ``bist``
     - ``test_mode`` 0, ``scan_en`` 0, BIST enable 1 at the SRAMs
     - every clock as in ``func``

Every crossing between asynchronous clocks passes a two-flop synchronizer, a Gray-coded FIFO
pointer or a handshake, and its delay is bounded by one core period (8.5 ns). ``rst_n`` and
``pps`` are asynchronous inputs and are synchronized inside. ``spi_sclk`` runs only during a
frame, so no synchronizer is clocked by it. The SPI shift logic is held in reset while ``spi_cs_n``
is high or ``rst_n`` is low. With ``rst_n`` high it leaves reset when ``spi_cs_n`` falls, which is
timed as a recovery check within the 18 ns input budget. A received command waits in a holding
register that ``spi_cs_n`` never clears, and passes to ``clk`` by a toggle handshake.

Signal processing
-----------------

All sample arithmetic is on unsigned integers, and a right shift truncates. The rules below are
exact, because the reference model follows them bit for bit.

Capture and companding
~~~~~~~~~~~~~~~~~~~~~~

A sample is taken into the capture FIFO at the rising edge of ``adcN_clk`` after its falling-edge
half. ``pps`` is sampled by two flops in each ADC domain. A rise of ``pps`` between rising edges
j-1 and j of ``adcN_clk`` flags the sample whose bits 9 to 5 arrive at edge j+1, which is the
channel's PPS-flagged sample. The flag travels with the sample through the FIFO, so each channel's
stamps are exact in its own samples. The edge detector ignores the two cycles after a capture reset
ends, in which the flops still hold their reset value, so a PPS that is already high at the
release flags nothing until it rises again.

At most one sample a core cycle leaves the FIFO. Each 10-bit sample x is companded to an 8-bit log
amplitude y by a table of eight segments (registers ``COMPAND0`` to ``COMPAND7``)::

    s = x[9:7]
    y = min(255, base[s] + ((x[6:0] * slope[s]) >> 6))

The reset values give y = x >> 2.

Sample numbering and the buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel numbers its companded samples with a 16-bit sample number ``sn``, which starts at 0
after reset and wraps. Sample ``sn`` is held at buffer sample address ``sn[12:0]``, in word
``sn[12:3]`` and byte lane ``sn[2:0]`` (bits 8 x lane + 7 to 8 x lane). Bit 0 of the word address
selects the bank and bits 9 to 1 the row. A word is written when its eighth sample is complete. The
buffer holds 1,024 words of 8 samples, which is 8,192 samples or 204.8 us.

The reply geometry, in samples from the origin o (the first sample of preamble pulse 1), is:

.. list-table::
   :header-rows: 1

   * - Part
     - Samples
   * - preamble pulses
     - o to o+19, o+40 to o+59, o+140 to o+159, o+180 to o+199
   * - chip 1 of data bit k (k from 0)
     - o+320+40k to o+339+40k
   * - chip 2 of data bit k
     - o+340+40k to o+359+40k
   * - last sample, short reply (56 bits)
     - o+2559
   * - last sample, long reply (112 bits)
     - o+4799

A bit is 1 when its pulse lies in chip 1. The first data bit decides the length: 1 means a long
reply (downlink formats 16 and above).

Chip sums and CFAR
~~~~~~~~~~~~~~~~~~

The chip sum at sample n is the sum of samples n-19 to n. Cells are consecutive blocks of 20
samples counted from the channel's first sample after reset. At the end of cell k the CFAR unit
publishes the threshold::

    T = min(255, ((((sum of cells k-20..k-13 and k-7..k) >> 4) * 205) >> 12) + CFAR_OFFSET)

which averages a leading window of 8 cells and a lagging window of 8 cells around the cell under
test k-10, with two guard cells on each side. The factor 205/4096 turns a cell sum into a mean per
sample. Until 21 cells exist after reset, T is 255. A sample is above threshold when y > T, with the
threshold most recently published before the sample arrived.

Preamble detection and the stamp
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A preamble matches at sample n, with origin o = n-199, when the sample before o is not above
threshold, the samples o, o+5, o+10 and o+15 of each of the four pulses are above threshold, and the
gap samples o+30, o+100 and o+170 are not. After a match, no other match with an origin before o+200
is taken. While the channel has a reply in progress, the threshold is raised to
min(255, max(T, reply reference + ``RETRIGGER`` - ``HALF_AMP``)) so that only a stronger preamble
can match. The raised threshold applies from the report of the detection, at most 48 samples after
the match, up to and including the reply's last sample, and it ends at most 4 samples after that
sample. This holds for the reply of a slot and for both replies of a job. An overlapping preamble is
therefore certain to be matched when its origin lies from o+250 to the reply's last sample minus
199, and a new reply on the same channel when the sample before its origin comes at least 8 samples
after the last sample of the reply before it.

After a match the detector reads the samples around each pulse from the buffer. For pulse p with
nominal start s_p:

- amplitude A_p = (y(s_p+4) + ... + y(s_p+11)) >> 3, and level L_p = max(0, A_p - ``HALF_AMP``);
- the edge index i_p is the first i from s_p-4 to s_p+8 with y(i) >= L_p and y(i-1) < L_p;
- the edge time, in sixteenths of a sample from o, is e_p = 16 (i_p - 1) + f_p with
  f_p = min(15, floor(16 (L_p - y(i_p-1)) / (y(i_p) - y(i_p-1)))). With no such i, e_p = 16 (s_p - 1 - o).

The reference amplitude is (A_1 + A_2 + A_3 + A_4) >> 2, and the mean edge is
E = floor((e_1 + (e_2 - 640) + (e_3 - 2240) + (e_4 - 2880)) / 4). The stamp is the time of E:
seconds, the samples since the PPS-flagged sample that starts that second, and E mod 16 as the
fraction. An edge before the start of the current second is stamped in the previous second, with
the number that second had. That second's length is the sample count at the flag when it ended at
a PPS-flagged sample, and ``NOMINAL_SAMPLES`` when it ended by a free-run advance.

Slots, overlaps and decisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A match on a channel with no reply in progress claims the lowest free decoder slot. Matches on
several channels in one cycle are served in channel order. With no slot free the detection is lost
and counted in ``SLOT_DROPS``, and the reply is not in progress.

A reply is in progress from its origin to its last sample. Its length counts as long until its
first bit is decided. A match on a channel with a reply in progress is an overlap only when its
reference amplitude exceeds the reply's by ``RETRIGGER`` or more. An overlap takes the channel's
job entry, not a slot. The entry holds the origin, reference amplitude and length of both replies
from the overlap until both jobs have finished, so a job never reads a slot that has been reused.
With the entry already in use, the overlap is lost and counted in ``SLOT_DROPS``. A slot keeps its
finished reply for 64 samples before it hands it to the back end, so that an overlap reported late
can still turn it into a job.

A slot decides bit k from the live chip sums C1 = chip sum at o+339+40k and C2 = chip sum at
o+359+40k. The bit is 1 when C1 > C2. With m1 = (C1 x 205) >> 12, m2 = (C2 x 205) >> 12 and
strong = max(m1, m2), confidence bit 1 is set when \|C1 - C2\| >= 20 x ``CONF_DIFF`` and
confidence bit 0 when \|strong - reference\| <= ``CONF_AGREE``. A bit is low-confidence unless
both are set.

The first bit gives the reply's length. For a reply that no overlap claims the live decision
stands, and the overlapping reply of a claim has its first bit decided live in the same way, at
its own o+339 and o+359, by the job entry. An overlapping preamble can put its pulses on either
chip of the earlier reply's first bit, wholly or in part (pulses 1 and 2 when it starts from o+261
to o+359 of that reply, pulses 3 and 4 from o+121 to o+219), and the live decision is then
unreliable. When an overlap claims the job entry, the earlier reply's first bit is therefore
decided again from its own samples, counted live, and from the origin offset
d = (overlap's origin - earlier reply's origin) mod 2^16.

Each pulse of the overlapping preamble covers 20 samples from its nominal start d, d+40, d+140 or
d+180. A chip of 20 samples starting at c (320 for chip 1 and 340 for chip 2 of the first bit)
has n(c) samples under the overlapping preamble, with p running over the pulse starts 0, 40, 140
and 180::

    n(c) = sum over p of max(0, 20 - |d + p - c|)

and n(320) - n(340) is the coverage difference.

The earlier reply's own pulse reads within its reference band, from R1 - ``HALF_AMP`` up to but not
including R1 + (``RETRIGGER`` + 1) / 2 (the shift truncates), where R1 is its reference amplitude.
The floor reads below the band, and a sample that the overlapping preamble covers reads about its
reference R2, at least R1 + ``RETRIGGER``, above it. While the reply is in progress and its length
not yet known, the channel counts the samples of each chip of its first bit that lie in the band, k1
for o+320 to o+339 and k2 for o+340 to o+359, from 0 at the match that starts the reply and with the
register values of each sample. A long reply gives k1 = 20 - n(320) and k2 = 0, a short one k1 = 0
and k2 = 20 - n(340). When some pulse of the overlap lies on the first bit, n(320) + n(340) > 0,
which holds for d from 121 to 219 and from 261 to 359, the earlier reply is therefore long when::

    2 (k1 - k2) + n(320) - n(340) > 0

and short otherwise. With no pulse on the first bit its live decision stands. The margin, 40 less
the covered samples of both chips, is at least 20, so a pulse edge that lies a sample from its
nominal place, which moves a count by one and the coverage difference by up to two, does not change
the decision. The coverage difference lies from -20 to +20, and is 0 at d = 290, 310 and 330, where
both chips are half covered. The band lies above the floor only when R1 - ``HALF_AMP`` exceeds it,
which holds for every detected reply while ``CFAR_OFFSET`` is above ``HALF_AMP``, as at reset; a
fainter reply that the host's settings let through can be given the wrong length, and so can any
reply while ``RETRIGGER`` is 0, since an overlap can then be as strong as the reply.

The decision reads no sample from the buffer. The match is registered in the cycle after the
detector reports it, and in the next cycle, the claim cycle, the entry is written. The band of the
reply in progress is registered every cycle, the offset d with the match, from the detector's report
and the reply in progress, and the coverage difference and whether the overlap covers the first bit
in the next cycle. The claim cycle adds and compares, and the length is written into the entry in
that cycle. A capture reset of the channel or the core soft reset returns the detector to idle,
which drops a match in flight, and in any of these cycles it cancels the claim, as it cancels the
reply in progress, the entry and the channel's slots, and leaves no record; the registered terms
are recomputed every cycle and need no reset of their own.

The length from this decision replaces the live one in the job entry, in the end of the reply in
progress (and so in the raised threshold), in the job and in the record. From the claim the earlier
reply's slot sends no record, and the job frees it when it starts. A short reply that is found
to be long at the claim stays in progress until its long end. The overlap matches 199 samples after
its own origin, no earlier than o+399 of the earlier reply, so both counts are complete at the
claim. While both replies of a claim are in progress, the later one sets the raised
threshold and is the reply that a new match must exceed by ``RETRIGGER``; once it has ended, the
earlier one does until its own end. A stronger match then finds the entry in use and is lost and
counted in ``SLOT_DROPS``, and a weaker one is ignored.

Garble resolution
~~~~~~~~~~~~~~~~~

Each reply of an overlapped pair is resolved as its own job, started when its own last sample has
been written to the buffer. The job of the earlier reply replaces its slot's decisions, and the
slot is freed when the job starts. The later reply has no slot and is decoded only by its job. A
job re-reads its reply's span two words a cycle and recomputes each chip's mean
m = (chip sum x 205) >> 12. Each chip of reply X is classed by the reference amplitudes of X and
of the other reply Y: E (empty) when m < reference of X - ``HALF_AMP``, otherwise X when m is at
least as near X's reference as Y's, otherwise Y.

.. list-table:: Bit decision of a job
   :header-rows: 1

   * - Chip 1
     - Chip 2
     - Bit
     - Confidence
   * - X
     - E or Y
     - 1
     - 3
   * - E or Y
     - X
     - 0
     - 3
   * - X
     - X
     - 1 when chip 1 is at least as near X's reference, else 0
     - 1
   * - Y
     - E
     - 1 (X's pulse lies under Y's)
     - 0
   * - E
     - Y
     - 0
     - 0
   * - other
     -
     - 1 when m1 >= m2, else 0
     - 0

Bit 0 of a job is not decided from its chips. It is the job's length (1 for a long reply), with
confidence 3, so that a record's first bit always agrees with its size and repair never changes it.

The re-decode time runs from the cycle in which the job's last sample is written to the cycle in
which its record enters the queue. It must not exceed 700 cycles, and ``REDECODE_MAX`` holds the
worst value seen.

Syndrome and repair
~~~~~~~~~~~~~~~~~~~

Every record passes the back end. The syndrome uses the Mode S generator 0x1FFF409: it is the
remainder of the first n-24 bits times x^24, added to the last 24 bits. A correct DF17 or DF18
reply gives 0, a DF11 reply gives its interrogator code in the low 7 bits, and an address-parity
format gives the aircraft address.

Repair applies to DF11, DF17 and DF18 when the syndrome, masked to bits 23 to 7 for DF11, is not 0.
The candidates are the low-confidence bits (confidence below 3), at most five, lowest confidence
first, ties going to the earlier bit, leaving out the last 7 bits of a DF11 reply. Single flips are
tried in candidate order, then pairs in candidate order, one pair a cycle, against a registered
table of single-bit syndromes masked in the same way, and the first match is applied. The record
says whether repair was attempted and how many bits it changed, and carries the syndrome of the
final bits. Address-parity formats are never repaired, because their expected syndrome is the
aircraft address, which the chip does not know.

Time base
---------

Timestamps are 48 bits: 18 bits of seconds (3 days), 26 bits of samples within the second and 4
bits of fraction. 2^26 exceeds 40,000,000 with any crystal's error.

The core counts core cycles since the last synchronized PPS edge. When the count reaches
``NOMINAL_CYCLES`` + ``TOL_CYCLES`` without a PPS, the seconds count advances, ``NOMINAL_CYCLES``
is subtracted and the core's missing-PPS interrupt is raised. At a PPS edge the seconds count
advances only if at least half a nominal second has passed since the last advance, and the cycle
count restarts. One lost PPS therefore neither repeats nor skips a second. The release of
``rst_n`` counts as an advance.

Each channel counts samples since its last PPS-flagged sample. Until its first PPS after a reset,
a channel counts from its first sample after that reset, and the core counts from the release of
``rst_n``. At a flagged sample the count restarts at 0, ``PPS_PERIOD`` takes the length of the
second just ended, the channel's seconds are loaded from the core's count and the channel's time
becomes valid. A channel whose ADC clock had stopped thus rejoins the others at the next PPS.
When the count reaches ``NOMINAL_SAMPLES`` + ``TOL_SAMPLES`` without a flag, the channel advances
its seconds, subtracts ``NOMINAL_SAMPLES`` and sets its missing-PPS status.

A channel's time-valid bit is cleared by its capture reset (so also by the core soft reset and the
BIST), by a dropped sample, and by a gap of 16 core cycles or more without a sample. It is set again
at the next PPS-flagged sample. Every record carries its channel's time-valid bit as it was at the
match, so a stamp that may be off after a gap in the samples is marked.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - samples per core cycle
     - 0.34
     - 40 MSPS / 117.5 MHz
   * - capture writes per bank
     - one in 47 cycles
     - one word per 8 samples, alternating banks, 8 x 117.5 / 40 = 23.5 cycles a word
   * - buffer span
     - 204.8 us
     - 8,192 samples at 40 MSPS
   * - long reply with preamble
     - 120 us, 600 words
     - 4,800 samples
   * - re-read of a long reply
     - 300 cycles
     - two words a cycle from the two banks
   * - latest start of a job
     - 84.8 us after its reply ends
     - 204.8 us - 120 us, before its oldest word is overwritten

The dense-garble workload of the bench runs all four channels at their peak reply rate with
overlapping pairs back to back. A resolver front end cannot be busy all the time, because each
channel holds one job entry, every reply lasts at least 64 us and a long reply is re-read in
about 300 cycles, so a front end can be busy at most about 11% of the time. In the bench's
workload the front ends are busy 1.8 to 2.4% of the time and the back end 0.7%, as the monitor of
the IR bound counts them on the routed netlist (*IR-drop bound at full resolver duty*). The power
that the workload gives is therefore below that of a resolver that never rests, and the static drop
is also bounded with every front end, its sample buffer's reads and the back end busy all the time.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 8
     - 784.48 x 191.34
     - sample buffer, two per channel
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 2
     - 685.49 x 219.77
     - record queue

The macro area is 1.502 mm2. SRAM read data arrives 6.4 to 6.7 ns after the clock at the slow
corner, so ``A_DOUT`` and ``B_DOUT`` go straight into flops placed at the pins. The buffer read loop
registers the address at the macro in cycle 0, the word in cycle 1, and folds its eight samples into
the chip sums in cycle 2, and no read address depends on data read fewer than 4 cycles earlier.
``A_DLY`` and ``B_DLY`` are tied to 1 and the bit masks to all ones. No access is made in the cycle
before or after a BIST enable changes.

SRAM input hold binds at the slow corner (0.76 to 1.05 ns on the single-port macro's address and
data, up to 1.38 ns on the two-port macro's, against about 0.3 ns of flop clock-to-output). Each
SRAM's clock pin is therefore taken off the balanced tree and driven from an earlier point, at least
0.8 ns (slow) and 0.35 ns (fast) ahead of the flops that drive it. Because ``DOUT`` then changes no
sooner than 2.35 ns at the fast corner, its capture flops keep their hold.

Floorplan
---------

The die is square. Pads are 80 um wide and 180 um deep, with the 70 um bond pad and the 70 um
seal-ring offset outside them, so a side of n pads needs 80n + 640 um. The north side carries 25
signal and 2 I/O supply pads, so the pad ring alone needs a die of 2.80 mm. The other sides hold
west 12 signal and 8 supply pads, south 12 and 7, and east 15 and 7. No core supply pad sits on the
north side, where only the host and test logic are placed.

The die is the larger of that floor and the outline that 53% utilization gives. Utilization is
standard-cell area (fill, decap and taps aside) plus macro area, over the core area less the
keep-out. The outline is frozen on the routed layout of the first full pass at RTL freeze, which
held 1.640 mm2 of standard cells (the first placement had 1.59 mm2, and the clock tree, hold
buffers and later repairs added the rest). With the 1.502 mm2 of macros, the core is

.. code-block:: text

   core area = (1.640 + 1.502) / 0.53 + 0.09 = 6.02 mm2, core side = 2.454 mm
   die side  = 2.454 + 2 x (180 + 70 + 70 + 17) um = 3.128 mm

where 17 um is the space between the pads and the core's power ring. The outline is larger than
the pad ring's floor of 2.80 mm and the 2.07 mm core that the macro arms need, so each side's pads
are spread evenly with I/O fillers between them. The die area is 9,784,384 um2.

.. list-table::
   :header-rows: 1

   * - Region
     - Content
   * - west
     - channels 0 (above) and 1: each channel's two buffer strips one halo (20 um) in from the west core edge, one mirrored, pins facing across a channel of about 110 um that opens to the channel's ADC pads; capture and the read-data registers in that channel, CFAR, detector and resolver front end just east of the strips; the arm measures 784 x 1,025 um with halos
   * - south
     - channels 2 and 3, the same pairs turned upright (1,025 x 784 um), flush with the south edge
   * - southwest corner
     - a logic band of about 220 um keeps the arms apart: the west arm, centred on its ADC pads, starts 222 um above the core's lower edge, and the south arm starts at x = 1,163 um
   * - centre
     - decoder slots, slot pool and the resolver's back end
   * - east
     - the two record-queue strips as a facing pair with the output port between them, flush with the east edge from y = 1,172 um, centred on the record pads and below the keep-out
   * - north
     - SPI, registers, BIST controller and the clock entry
   * - northeast
     - a 300 um square at the core corner kept free of cells and signal routing (placement blockage, routing blockages on Metal1 to Metal5) for the next revision's monitor

The channels beside and between SRAM strips get partial placement blockages and reduced global
routing capacity on the layers that cross them, because the placer otherwise packs them and the
router overflows at their mouths. The west strips stand one halo in from the core edge so that the
gap between them and the pad ring is no channel of its own. Scan chains run band by band, so that
scan wiring stays short and horizontal. Halos are at least 20 um.

The placer spreads the standard cells to a target density of 0.7 (``PLACE_DENSITY``), although
they fill only about 40% of the free rows. The logic therefore forms one compact mass round the
centre, and the rows along the north edge, in the northwest, round the west strips and in the
southeast stay nearly empty and take decap. The compact mass keeps wires short and out of the
channel mouths beside the SRAM strips. At a target of 0.6 the placer spread logic into the mouths
and round the strip ends, and the placement's overflow estimate rose from 109,533 to 148,750
tracks, with wire length rising from 12.62 to 14.20 m (run ``place-53pct``). On the routed layout
of run ``closure`` the mass covers 62.4% of the free rows at 63.2% cell density and holds 97% of
the cell area, and no 50 um bin exceeds 88.7% (*Layout review of the closure pass*). The worst
setup paths are SRAM enable and deep logic paths whose wires take little of the period, and the
worst static drop lies in bins of 60 to 78%, so neither timing nor IR drop asks for a lower
density. The global route ends 6 tracks over on 6 gcell edges, and the detailed route with no
marker. Where it is tight, the remedy is a partial placement blockage there, not a lower density.

Power, test and routing
-----------------------

Signals route on Metal1 to Metal5. TopMetal1 and TopMetal2 carry the power ring and straps. The
SRAMs' supply pins are Metal4 bars across the macro. On flat strips they run north to south and are
crossed by horizontal Metal5 straps. On upright strips they run east to west, parallel to Metal5,
so those macros get a grid of their own in which vertical TopMetal1 straps reach the bars by stacked
vias. The grid is fed only from the 6 VDD and 6 VSS pads. Static IR drop is limited to 2% per rail
at 1.25 times the power of the dense-garble workload with the resolver continuously busy, which is
1.6% at that power itself.

Power grid
~~~~~~~~~~

The grid is sized for the bound at full resolver duty. With every front end, its sample buffer's
reads and the back end busy all the time, the core takes 133.5 mW at the typical corner
(*IR-drop bound at full resolver duty*), so 1.25 times that power draws 139 mA through each
rail. Six pads carry each rail, two on each of the west, south and east sides. None stands on the
north side, so the current of the north-east quarter crosses the whole core. A pad carries 23 mA
on average.

The budget is 2% of 1.2 V, which is 24 mV. A tenth of it is held for what the static solve leaves
out, the pads' own current and the slow and fast corners, so the solved drop at 1.25 times the
full-duty power must stay within 1.8% (21.6 mV) on each rail. ``make ir-bound`` judges that
figure.

The kit gives these sheet resistances and DC current limits:

.. list-table::
   :header-rows: 1

   * - Layer
     - Resistance
     - Current limit
   * - Metal5, 0.45 um
     - 0.103 ohm per square
     - 2 mA per um
   * - TopMetal1, 2 um
     - 0.021 ohm per square
     - 15 mA per um
   * - TopMetal2, 3 um
     - 0.0145 ohm per square
     - 16 mA per um
   * - TopVia1
     - 4 ohm per cut
     - 1.4 mA per cut
   * - TopVia2
     - 2.2 ohm per cut
     - 10 mA per cut

A feed that carries one pad's 23 mA needs 1.5 um of TopMetal1 or TopMetal2, 12 um of Metal5, 17
TopVia1 cuts or 3 TopVia2 cuts, so current density does not size the grid and the drop does.
Straps of width w at pitch p for each net act as a sheet of resistance R x p / w along their
direction. With 2.2 um straps at 75.6 um on both top layers, the first grid had 0.72 ohm per
square on TopMetal1 and 0.50 on TopMetal2 and solved to 24.0 mV on VSS at the bound. Halving the
top layers' resistance took that to 16.6 mV, so about 15 mV of it lay in the straps and ring and 9
mV in the feeds, vias and rails. For a real margin the mesh's share must fall to about 3 mV, which
asks for a fifth of its resistance:

.. list-table::
   :header-rows: 1

   * - Part
     - First grid
     - Grid
     - Reason
   * - TopMetal1 straps (vertical)
     - 2.2 um at 75.6 um, 0.72 ohm per square
     - 10 um at 75.6 um, 0.16 ohm per square
     - TopMetal1 has no wide-metal spacing rule below the 30 um slit width
   * - TopMetal2 straps (horizontal)
     - 2.2 um at 75.6 um, 0.50 ohm per square
     - 4.8 um at 37.8 um, 0.11 ohm per square
     - TopMetal2 wider than 5 um needs 5 um of spacing along runs over 50 um, so the pitch is halved instead
   * - ring, TopMetal1 west and east, TopMetal2 south and north
     - 4 um, 2 um apart
     - 4.8 um, 2 um apart
     - 17 um lie between the core and the pads, and the ring with its 2 um offset takes 13.6 um; it keeps below 5 um for the same reason as TopMetal2
   * - VSS feeds
     - Metal5, via stacks to the ring
     - Metal5 and a top-metal feed
     - see below
   * - rail stacks to TopMetal1
     - 5 via columns
     - 5 via columns
     - the stacks carry microamperes, so they keep the narrow strap's track blockage

The ring is narrower than one TopMetal1 strap, so it matters only where a feed meets it. A
VDD pad reaches the outer ring by its own TopMetal2 port. A VSS pad has no TopMetal2 port. Its
feed on Metal5, which has seven times TopMetal2's resistance, climbs to the inner ring by TopVia1
and TopVia2 arrays between the straps, and alone it costs VSS 2 to 3 mV more than VDD. Each VSS
pad therefore also feeds the ring on a top metal: on the south and north sides TopMetal1 leaves
the pad's own TopMetal1 bus and passes under the VDD ring, and on the west and east sides TopMetal2
passes over the VDD ring and joins the bus and the ring by TopVia2 arrays.

A feed spans its pad's bus, 65 to 70 um, and the kit asks a slit in metal wider than 30 um
(Slt.c). The south and north VDD feeds join the outer ring on their own layer as fingers of 4 um
at a 6 um pitch. Every other feed is drawn as fingers along the current, no wider than 25 um, 3 um
apart on Metal5 and TopMetal1 and 5 um on TopMetal2 (its spacing beside metal wider than 5 um),
from the pad to the ring, and as one bar over the ring, 4.8 um deep, which carries the feed's vias
down to the ring. The core straps that end in the ring merge with the bar, because with fingers
over the ring a VSS TopMetal2 strap can stand in the gap between two fingers, 0.1 um from each.
The gaps take 3 to 10 um of each feed's width, and the full-duty bound is 0.66% on VDD and 0.58%
on VSS (run ``release-1-3``).

The rail stacks stand only under the TopMetal1 straps, whose number is unchanged, and keep the five
via columns of a 2.2 um strap, so the wider straps block no more Metal2 to Metal4 tracks than the
first grid. On Metal5 the five TopVia1 columns need a 4.2 um landing, which takes 1.1% of that
layer's tracks. TopMetal2 reaches the signal layers nowhere. Capping the stacks costs 0.6 to 0.7
mV at the bound, against stacks across the whole strap. The current densities are below a
seventh of the kit's limits in the straps (*Power grid for the full-duty bound*, with the trials)
and below a quarter in the ring and the fingered feeds, where the Metal5 fingers carry 0.46 of
2 mA/um (*Fingered pad feeds and fill spacing*).

Every flop is a scan flop, on 8 chains of balanced length ordered by clock domain, and no chain ends
on a synchronizer's first stage. The scan ports are declared in the RTL. Clock gates are
``sg13g2_slgcp_1`` behind a wrapper with their test enable on ``scan_en``. Spare-cell groups lie
within 200 um of every flop, and decap fills every gap that fill would otherwise take.
