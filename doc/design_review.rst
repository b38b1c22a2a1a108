Design review
=============

The plan was reviewed against the requirements before design work began, and again later, by
reviewers who had no part in it. Each row gives the failing case that was shown, its severity, the
fix or the reason for none, and the test or run that covers it. Bench runs are named by their
plusargs (``+test=NAME``), and sign-off items by their check.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The 700-cycle re-decode budget was counted from the overlapping preamble's detection. A long reply A at 0 us with B's preamble at 20 us ends 95 us after B is detected, so no design could meet it.
     - high
     - The budget runs from the last sample of the overlapped reply written into the buffer to its corrected record entering the queue.
     - ``workload`` and ``overlaps`` print ``FIGURE redecode_cycles`` from ``REDECODE_MAX``; goal ``bench_max_redecode_cycles`` at most 700.
   * - DR-2
     - Re-reading both replies of a pair at the later one's end outruns the 204.8 us buffer (A at 0, long B at 100 us: A's preamble is overwritten at 204.8 us).
     - high
     - Each reply of a pair is its own job at its own end and re-reads only its own span, with the other reply's amplitude and timing held in the channel's job registers.
     - ``overlaps`` (second preamble at the earliest and latest positions in a long reply). No assertion yet checks that a job never reads an overwritten word; record correctness covers it.
   * - DR-3
     - One resolver serializes simultaneous garbles, so one overlap seen on four sectors finishes after 1,244 cycles.
     - high
     - One re-read front end per channel on its own banks, one shared back end.
     - ``overlaps`` (one overlap on two adjacent sectors, and on all four within 6 us).
   * - DR-4
     - A reset synchronizer on the idle ``spi_sclk`` eats the first bits after reset, and ``spi_cs_n`` high could clear a completed word before ``clk`` takes it.
     - high
     - No synchronizer on ``spi_sclk``; ``spi_cs_n`` high resets only the bit counter; a holding register passes the word to ``clk`` by a toggle handshake.
     - ``queue`` (a frame 4 ns after ``rst_n`` is released), ``spi`` (every write raises ``spi_cs_n`` at the last falling edge, frames cut short); recovery slack on ``spi_cs_n`` at sign-off.
   * - DR-5
     - A wrap of the sub-second count at exactly 40,000,000 advanced the seconds twice with a fast ADC clock, and a stopped ADC clock kept stale seconds.
     - high
     - The sub-second count runs past the nominal second, a PPS is missing only past a tolerance, and each flagged sample loads the core's seconds.
     - ``clocks`` (ADC clocks fast and slow, ``PPS_PERIOD`` exact), ``timebase`` (ADC clock stopped and restarted, PPS missing and returning).
   * - DR-6
     - ``bist`` mode defined only ``clk``, and March C- overwrote buffers and queue under live pointers.
     - high
     - ``bist`` defines every clock as ``func`` does; the BIST holds the core and capture resets around its enable.
     - ``bist`` (BIST in mid-traffic, then no stale record or false detection); sign-off timing in mode ``bist``.
   * - DR-7
     - A capture reset that cleared only the write pointer let the read side see a false Gray count and push stale words.
     - high
     - The capture reset clears both pointers and both synchronizers, the ``clk`` side through its own reset synchronizer, and the FIFO reads empty until both sides leave reset.
     - ``capture`` (each channel's capture reset in mid-traffic, no stale word, no drop).
   * - DR-8
     - The upright south SRAMs' Metal4 supply bars run parallel to Metal5 straps, so no via lands.
     - high
     - Upright strips get a macro grid of vertical TopMetal1 straps that reach the bars by stacked vias.
     - The flow's unconnected-supply check; sign-off ``macros`` and ``grid`` on the routed layout.
   * - DR-9
     - SRAM input hold binds at the slow corner (-0.77 ns with balanced clocks).
     - high
     - Each SRAM's clock is taken off the balanced tree ahead of the flops that drive it.
     - Hold into every SRAM pin in the placed and routed reports; sign-off ``slack`` in every mode.
   * - DR-10
     - The west and south SRAM arms met at the southwest corner.
     - medium
     - A logic band of about 220 um at the corner; the record queue on the east below the keep-out. On the frozen 53% outline the west arm starts 222 um above the core's lower edge and the south arm at x = 1,163 um.
     - The floorplan check script (``make layout-check``); the placement picture in ``runs/place-53pct/``.
   * - DR-11
     - ``spi_miso`` launched on the falling edge misses its 20 ns budget by about 4 ns.
     - medium
     - Launch on the rising edge and time over the full 40 ns period.
     - ``spi`` and every run that reads registers (the host samples ``spi_miso`` at the rising edge with zero hold); sign-off port budget on ``spi_miso``.
   * - DR-12
     - ``N_SLOTS`` chosen by cell count alone could drop detections.
     - low
     - ``N_SLOTS`` is the value nearest 32,000 cells among those that drop no detection in the dense-garble workload.
     - ``workload`` prints ``FIGURE slot_drops``; the choice is recorded in ``runs/``.
   * - DR-13
     - The plan left implicit that address-parity replies cannot be repaired.
     - low
     - Repair only DF11, DF17 and DF18; records say whether repair was attempted and how many bits changed.
     - ``formats`` (DF11, DF17 and DF18 with one and two flipped low-confidence bits, DF20 with flipped bits left alone).

Against the frozen layout
-------------------------

Each row of the first review was checked again on the frozen layout (run ``freeze``) and on the
bench at the same commit. Every bench run passes, and the sign-off checks named below pass in
every mode and corner.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - ID
     - Result
   * - DR-1
     - ``workload`` and ``overlaps`` pass; the worst re-decode is 374 cycles against 700, and goal ``bench_max_redecode_cycles`` passes.
   * - DR-2
     - ``overlaps`` passes, with every record of both replies checked.
   * - DR-3
     - ``overlaps`` passes, with one overlap on two and on all four sectors.
   * - DR-4
     - ``reset`` and ``spi`` pass; sign-off ``slack`` passes, recovery and removal on ``spi_cs_n`` included.
   * - DR-5
     - ``clocks`` and ``timebase`` pass.
   * - DR-6
     - ``bist`` passes; sign-off ``slack`` passes in mode ``bist`` at every corner.
   * - DR-7
     - ``capture`` passes.
   * - DR-8
     - Sign-off ``macros`` and ``grid`` pass on the routed layout, every SRAM supply pin on the grid.
   * - DR-9
     - Sign-off ``slack`` passes hold in every mode at every corner, the SRAM input pins included.
   * - DR-10
     - ``make layout-check-routed`` passes (macros, channels, keep-out); the west arm starts 222 um above the core's lower edge and the south arm at x = 1,163 um.
   * - DR-11
     - ``spi`` passes; sign-off ``sdc`` and ``slack`` pass with the 20 ns budget on ``spi_miso``.
   * - DR-12
     - ``workload`` prints ``slot_drops`` 0 with four slots.
   * - DR-13
     - ``formats`` passes.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - A later reply's job took the other reply's amplitude and timing from that reply's slot, which another channel may have claimed meanwhile (pair on channel 0, slot reused by channel 3 before the second job runs).
     - high
     - At the overlap both replies' origin, amplitude, length, stamp and time-valid bit are copied into the channel's job registers and held until both jobs finish.
     - ``overlaps`` (freed slot reused by channel 3 before the second job starts), ``pool`` (a channel 0 detection takes the freed slot of a channel 2 pair while its job runs).
   * - DR-15
     - One lost PPS repeated a second, because the core counted only PPS edges while the channels free-ran.
     - high
     - The core free-runs like the channels, and a PPS advances the seconds only when half a nominal second has passed since the last advance.
     - ``timebase`` (missing PPS, stamps after its return neither repeated nor skipped).
   * - DR-16
     - After a capture reset, the BIST or a stopped ADC clock, stamps were wrong by the missed samples until the next PPS, with nothing in the record to show it.
     - high
     - A time-valid bit per channel, cleared by capture reset, dropped samples or a gap of 16 cycles, set at the next PPS-flagged sample, and carried in every record.
     - ``capture``, ``bist``, ``timebase`` (time-valid cleared and set again at the next PPS).
   * - DR-17
     - The scan capture cycle is timed in no mode: with ``test_mode`` 1 and ``scan_en`` 0 every domain runs on ``clk`` through the test multiplexers, and a fast ADC branch can break hold into the core.
     - high
     - A fourth mode, ``capture`` (``test_mode`` 1, ``scan_en`` 0, every domain on ``clk`` at 40 ns), is timed for setup and hold with no asynchronous exceptions, since every former crossing is then a path within ``clk``.
     - The early constraint check in mode ``capture`` (lock, sdc, constrained, exceptions); sign-off ``slack`` in mode ``capture`` on the routed layout.
   * - DR-18
     - One long overlap heard on all four sectors needs eight slots when the overlapping reply also takes a slot.
     - high
     - The overlapping reply takes the channel's job entry, not a slot, and is decoded from the buffer alone.
     - ``overlaps`` (all four sectors within 6 us, no slot drop); ``workload`` prints ``FIGURE slot_drops``.
   * - DR-19
     - A correct DF11 reply carries its interrogator code in the low 7 syndrome bits, so a repair against the full syndrome flips good bits.
     - medium
     - DF11 repairs match on syndrome bits 23 to 7 only, never flip the last 7 reply bits, and the low 7 bits are reported as the interrogator code.
     - ``formats`` (correct DF11 replies to interrogators 1 and 3 left unchanged).
   * - DR-20
     - When an overlapping preamble's pulse falls on the earlier reply's first data bit (its origin from o+261 to o+359 of the earlier reply), the live decision of that bit, which sets the length, can be wrong, and a long reply is then handled as a short one.
     - medium
     - Fixed in part in release 1.0: at the claim the earlier reply's first bit is decided again by the resolver's classification table from its two chip sums and both reference amplitudes, and that length holds for the job entry, the reply's end, the job and the record. A pulse that covers only part of a chip can still give the wrong length, so random overlaps in the bench keep their preamble pulses off the first bit; on release 1.2's RTL the sweep of every offset from o+201 to o+399 finds 195 wrong lengths in 1,990 pairs. The RTL now counts each chip's samples in the earlier reply's reference band instead (LR-1 to LR-20), and the sweep on it finds none (runs ``length-sweep`` and ``fault-mends``); closed in release 1.3, whose layout and sign-off carry that rule (run ``release-1-3``).
     - ``overlaps`` (second preamble at o+201, and at o+280, o+300, o+320 and o+340 of a long and of a short earlier reply, so that pulse 1, 2 or 3 lies on chip 1 or chip 2 of the first bit; every pair's length is checked, and the o+201 record is checked bit for bit); ``make sweep`` and the overlaps run's 40-pair sample of it.

Revision at RTL freeze
----------------------

The revision at RTL freeze (outline, ``capture`` mode, job entries, output hold, the ECO and the IR
bound) was reviewed in the same way, with the specification at hand. R-1 and R-2 are the faults
that led to the output hold and to the IR bound, and RV-1 to RV-3 were found in the revision itself.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - The port drains the record queue about fifteen times faster than four channels at their peak reply rate can fill it, so the rule that drops a record finding too little space can never be reached. The queue-overflow status that the ECO adds could then never be seen set, on a tester or in the bench.
     - high
     - An output hold in ``CONTROL[1]``. While it is set the port starts no new record, the queue keeps accepting, and the full rule applies.
     - ``queue`` (the held queue filled past full with short and long records from all four channels; a long record dropped at 509 words and a short one after it accepted; every accepted record checked in order; ``RECORDS``).
   * - R-2
     - The IR judgement used the bench workload, in which each resolver front end can be busy at most about 11% of the time (1.8 to 2.4% measured). The requirements' workload keeps the resolver busy all the time, so the drop at its power was never bounded.
     - high
     - The project bounds the drop with every front end, its sample buffer's reads and the back end switching at their activity inside jobs all the time, at 1.25 times that power. Release 1.0's grid met 2% with no margin, so the grid was sized again for 1.8%, a tenth of the budget being held for the pads' current and the other corners.
     - ``make ir-bound`` (``runs/power-grid.rst``: VDD 0.74%, VSS 0.60% at 1.25 times 133.4 mW against 1.8%; release 1.0's grid gave 1.78% and 2.00%, ``runs/ir-full-duty.rst``); sign-off ``ir`` on the workload's own activity.
   * - RV-1
     - The ECO's flop was left off the scan chains. A stuck-at-0 on its set input escapes production test, because the bit is set only by filling the queue (128 long records) and scan can neither load nor unload it, so about ten gates of its logic go untested.
     - medium
     - The ECO's flop joins a ``clk`` chain through a spare ``mux2`` selected by ``scan_en``, and its next state is built from the group's other gates.
     - The scan chain check and the scan shift simulation on the ECO's netlist, with that chain one flop longer.
   * - RV-2
     - Once the ECO takes a spare group, the flops near it, the ECO's flop included, can lie 220 to 275 um from the next whole group, and a spare check that groups cells by name and skips spare flops still passes.
     - medium
     - Spare groups are placed so that every flop keeps a whole unused group within 200 um after the ECO. A group counts as whole only while every input is on its tie, and a reconnected spare flop counts as a flop.
     - The spare check on the ECO's routed layout, and its bad case with one group input moved off its tie.
   * - RV-3
     - A hold that reset to 0 let the first record, about 76 us after reset, leave into a receiver that is not yet ready, so the product case the hold was meant for stayed open.
     - low
     - ``rst_n`` sets the hold, and the host clears it when its receiver is ready.
     - Every run (the testbench fails any record that starts while the hold is set, from ``rst_n`` until the host clears it); ``queue`` (records wait after ``rst_n`` and after a core soft reset, then leave in order).

Power grid of release 1.1
-------------------------

The power grid sized again for the full-duty bound (specification, Power grid) was reviewed in
the same way, on the routed layout of run ``grid``. The review found no fault in the current per
feed, the strap spacing, the ring's fit between core and pads, the VSS feeds' clearance to the
pads' pins and to VDD, the capped rail stacks or the SRAM sub-grids. It found these three.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PG-1
     - The kit asks a slit in metal wider than 30 um (Slt.c, one of the extra rules). The new south VSS TopMetal1 feed pieces are up to 53.7 x 38.2 um, and feeds kept from release 1.0 are as wide: the west and east VDD TopMetal2 feeds (47.1 x 65 um) and the VSS Metal5 feeds (70 x 38.2 um south and north, 35.4 x 70 um west and east). Sign-off's deck leaves the extra rules out, so nothing caught it.
     - medium
     - Fixed after release 1.1: every feed but the south and north VDD ones is drawn as fingers of at most 25 um along the current, 3 um apart on Metal5 and TopMetal1 and 5 um on TopMetal2, and as one bar over the ring that carries its vias (specification, Power grid). The kit's extra rules, Slt.c among them, now run in every sign-off of the base that is not a release, and in a drc run of the ECO's GDS of its own. On release 1.1's ECO and base GDS they gave 12 Slt.c markers each (run ``extra-deck-1-1``); on release 1.2's base and ECO GDS they give none (run ``release-1-2``). Closed in release 1.2.
     - Sign-off ``drc`` with the kit's extra rules on the base's GDS (whole sign-off) and on the ECO's (``make eco-drc``). The routed layout check's own supply slit check, which judged each wire alone, was removed once sign-off made the check.
   * - PG-2
     - The 1.8% criterion holds a tenth of the budget for the pads' current and the other corners, but at 125 C the kit's parasitic resistance model (TC1 of 3.53e-3 per K) raises the grid's resistance by 35%, and the current at 1.08 V is about 0.9 times the typical. A grid exactly at 1.8% would drop about 2.2% there.
     - medium
     - None needed for this grid: release 1.1's 0.74% on VDD scales to about 0.91% (10.9 mV) at 125 C, release 1.2's 0.68% (run ``release-1-2``), scaled the same way, to about 0.84% (10.1 mV), and release 1.3's 0.66% (run ``release-1-3``) to about 0.81% (9.8 mV), within 2%. The criterion is the one this release was asked to meet. A later grid should be judged at the hot corner.
     - ``runs/power-grid.rst`` (the estimate scales the static solve, which is exact for resistance and approximate for current).
   * - PG-3
     - The TopMetal2 straps at 37.8 um leave 14.1 um gaps, in which the 10 um fill shape does not fit with its clearance, so 110 of 484 windows of 200 um over the core hold 24.0% TopMetal2 against the 25% minimum of the technology LEF's window. The kit's density rule (TM2.c) is global, 34.2%, and passes.
     - low
     - None in release 1.1. Fill shapes 5 um across at the kit's 3 um fill spacing would fit the gaps.
     - Sign-off ``drc`` (global density); the window figure is not checked by any run.

Overlap-length revision
-----------------------

The rule that decides an overlapped reply's length at the claim, and bit 0 of a job (specification,
Slots, overlaps and decisions, and Garble resolution), was reviewed twice, each time by one reviewer
who had no part in it and got only the requirements and those sections. Both worked cases at
straddling, whole and partial chip coverage, pulse edges, amplitudes from the ``RETRIGGER`` margin
up, a third preamble, resets in mid-claim, the claim's timing and the buffer's read loop. The first
review judged a rule that compared the chip sums at ``HALF_AMP`` below the earlier reference
(LR-1 to LR-8). The rule was then changed to the level halfway to the floor, and the second review
judged that form (LR-9 to LR-15). The second reviewer showed that any rule on chip sums turns a
pulse edge a sample off its place into a whole sample of error, and proposed counting each chip's
samples in the earlier reply's reference band instead. A third reviewer judged that rule, the rule
of release 1.3, and could not break it inside the pulse model with the registers at reset
(LR-16 to LR-20). Every reviewer found the coverage figures, the widths, the claim's cycles, the
third preamble's handling and the absence of any new buffer reader sound.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LR-1
     - The first form compared the uncovered samples with R1 - ``HALF_AMP``, which lies halfway between the earlier reference and the floor only when R1 = F + 32. With ``CFAR_OFFSET`` at 12, R1 = 44, a floor of 30, R2 = 68 and d = 280, a long reply gives C1 - C2 = 760 against a right side of 800, so short. A strong earlier reply (R1 = 200, R2 = 224) whose pulses are 18 samples long is read short at d = 300, and at d = 280 a short one is read long.
     - high
     - Fixed by the band rule, which needs no level between pulse and floor: an 18-sample pulse moves a count by two against a margin of 20. The band holds the floor out while R1 - ``HALF_AMP`` lies above it, which every detected reply meets while ``CFAR_OFFSET`` is above ``HALF_AMP``; with ``CFAR_OFFSET`` at 12 a reply 14 above the floor can be detected and its band then takes in the floor (listed).
     - ``length-sweep``, whose fifth amplitude pair has its earlier reply 25 above the floor with ``CFAR_OFFSET`` at 16. The bench's pulses are all 20 samples long, and a reply 14 above the floor is not detected alike in every variant of the detector's latency, so neither failing case is a run.
   * - LR-2
     - A pulse of the overlapping preamble that lies a whole sample from where its origin puts it moves the first form's right side by 2 (R2 - R1 + ``HALF_AMP``). With R1 = 100, R2 = 250 and the origin found at d = 301 for a pulse at d = 300, a long reply is read short.
     - high
     - Fixed by the band rule: such a pulse moves a count by one and n(320) - n(340) by up to two, against a margin of 20.
     - ``length-sweep``; the generator places no pulse off its nominal place, so the failing case is not a run.
   * - LR-3
     - Taking bit 0 from the length hides a wrong length: the job's own classing of bit 0 can be right where the claim was wrong, and the record carries the wrong bit 0 with confidence 3, which repair never changes.
     - medium
     - None. The length cannot change after the claim, since the job's span and the record's size follow it, and the job's classing of bit 0 is the rule that gave 137 wrong lengths in the sweep on release 1.2's RTL. A wrong length shows as a parity failure in the PI formats.
     - ``length-sweep`` (every record's bit 0 and length checked against the sent reply).
   * - LR-4
     - The sections did not say who decides the overlapping reply's own first bit, which has no slot.
     - medium
     - The specification now states it: the job entry decides it live at the reply's own o+339 and o+359, as a slot does.
     - ``length-sweep`` (every overlapping reply's length checked against the sent reply).
   * - LR-5
     - With both replies of a claim in progress, the sections did not say which reference a new match must exceed, or which sets the raised threshold and until when.
     - medium
     - The specification now states it: the later reply while it is in progress, then the earlier one until its end. A stronger match is lost and counted in ``SLOT_DROPS``, a weaker one ignored.
     - ``overlaps`` (a third, stronger preamble lost and counted; a weaker one ignored).
   * - LR-6
     - A lost overlap leaves nothing to keep false matches out of its data: after both replies of the claim have ended, the lost reply's data bits can match as a preamble and give a record.
     - medium
     - None in release 1.3. This is the behaviour of every release so far and not part of the length rule. A register per channel that holds the raised threshold until the lost reply's long end would mend it.
     - Not covered: listed as a weakness in the hand-off notes.
   * - LR-7
     - The sections did not say what a capture reset or the core soft reset does between the detection and the claim.
     - medium
     - The specification now states it: either reset returns the detector to idle, cancels the claim with the reply in progress, the entry and the channel's slots, and leaves no record; the claim's registered terms are recomputed every cycle.
     - ``capture`` and ``bist`` (resets in mid-traffic). No run lands a reset in the two cycles of a claim; the claim is gated by the channel's reset in the same cycle by construction.
   * - LR-8
     - The offset d was not stated modulo 2^16: with origins 65400 and 164 plain subtraction gives -65236, a coverage difference of 0 and the live rule.
     - low
     - The specification now states d = (o2 - o1) mod 2^16, as the 16-bit sample numbers give it.
     - ``length-sweep`` (each case wraps the sample number about twice per channel).
   * - LR-9
     - In the second form a partly-up first sample of an overlapping pulse is taken as the origin, since the raised threshold is only R1 + 8, and the pulse then lies a whole sample later: R1 = 60, R2 = 255 and a pulse from o+329.95 give a right side of 840 against 642, so a long reply is read short (and at d = 309 a short one long).
     - high
     - Fixed by the band rule, as LR-2.
     - ``length-sweep``; its later preambles start with a low leading sample, so the failing case is not a run.
   * - LR-10
     - Mode S pulses may last 18 to 22 samples. With 22-sample pulses, R1 = 56, R2 = 200 and d = 310 the second form gives C1 > C2 and reads a short reply as long.
     - medium
     - Fixed by the band rule: a pulse two samples long or short moves a count by at most two.
     - Not covered: the generator's pulses are 20 samples long. Outside the pulse model of the specification.
   * - LR-11
     - The second form took the floor from the chip sum at o+99, which has passed by the time the reply in progress is known (o+199 to o+247), and a fruit pulse in that gap raises the floor to R1.
     - medium
     - Fixed: the band rule needs no floor. The RTL of the second form read the o+99 chip at a time that never comes for the reply in progress, so its floor stayed 0. The bench did not see it, since the floor moved no decision in its cases; the coverage check showed the branch as never taken.
     - ``length-sweep``; sign-off's coverage on the patched copy.
   * - LR-12
     - A capture reset while the detector reads the buffer after a match, with the report due after the reset, would let the report claim a slot with an origin from before the reset.
     - medium
     - None needed: the capture reset and the core soft reset return the detector to idle and drop the match in flight (the specification now says so), and they free the channel's slots.
     - ``capture`` (capture resets in mid-traffic with no stale record).
   * - LR-13
     - The sections did not say that the slot of a claimed reply stops sending its record: a short reply found long would otherwise be sent by its slot at o+2623 and again by its job.
     - low
     - None needed: the claim marks the slot so that it sends no record, and the job frees it (Garble resolution); the specification now says so in the claim's paragraph too.
     - ``overlaps`` and ``length-sweep`` (one record a reply).
   * - LR-14
     - A preamble that is ignored (less than ``RETRIGGER`` above) or lost (entry in use) can still cover the first bit of the reply in progress, and the live decision of its length can then be wrong: R1 = 100, R2 = 120, d = 300 gives C1 = 2000 < C2 = 2400, short for a long reply.
     - low
     - None in release 1.3: the rule applies to claims only, as the specification states. Applying it to every reported match over a reply's first bit would mend it.
     - Not covered: listed as a weakness in the hand-off notes.
   * - LR-15
     - The sweep starts at d = 201, though d = 200 can be reached.
     - low
     - None. At d = 200 the sample before the later origin is the earlier reply's last preamble sample, so whether the later preamble is matched at all depends on when the raised threshold applies, which the specification leaves free up to 48 samples after the match; the generator refuses such a case. The rule itself gives the right length there.
     - Not covered.
   * - LR-16
     - With ``RETRIGGER`` at 1 the band's top, R1 + ``RETRIGGER`` / 2 truncated, is R1 itself and leaves out the reply's own plateau: R1 = 100, R2 = 130, d = 300 gives k1 = 0 and reads a long reply as short. With ``RETRIGGER`` at 0 an overlap can be as strong as the reply.
     - medium
     - The band's top rounds up, R1 + (``RETRIGGER`` + 1) / 2, so that it holds R1 whenever ``RETRIGGER`` is 1 or more. ``RETRIGGER`` at 0 is listed in the specification as a setting at which the length can be wrong.
     - ``length-sweep`` at the reset value; no run sets ``RETRIGGER`` to 1.
   * - LR-17
     - A preamble just under the ``RETRIGGER`` margin is ignored and leaves the live decision, which its pulses can mislead: R1 = 100, R2 = 123, d = 300 reads a long reply short. This is LR-14 at the margin.
     - medium
     - None in release 1.3, as LR-14.
     - Not covered: listed.
   * - LR-18
     - A write to ``RETRIGGER`` or ``HALF_AMP`` between a reply's first bit and its claim makes the band that was counted differ from the margin that the claim used.
     - low
     - None in release 1.3: a processing register's write takes effect for the samples that follow it, and the interface notes now tell you to write them while the channels are quiet. Latching them per reply would mend it.
     - Not covered.
   * - LR-19
     - The sections did not say when the counts start from 0.
     - low
     - The specification now says so: from 0 at the match that starts the reply.
     - ``length-sweep`` (replies back to back on each channel).
   * - LR-20
     - The sections did not say whether a detection lost for want of a slot is a reply in progress.
     - low
     - The specification now says so: it is not.
     - ``workload`` and ``pool`` (slot drops counted).

