Koszalite-MLAT release checklist
================================

``mlat_chip`` is released as the GDS of its ECO stage, together with the routed netlist and this
checklist. Every target of the specification, every check of the sign-off command and every check
of the project's own scripts has one line here. A line gives its owner, the day (UTC) and the run
that settled its state, and the evidence from that run. Runs are named as in ``runs/``, and each
named run must stand in the run record ``runs/record.csv``.

A line is in one of three states.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - closed
     - The named run met the line, or the check does not apply to this design and the evidence says why.
   * - open
     - Work or a run is still due. The named run is the last one that judged the line.
   * - listed
     - A known miss or weakness, kept with its reason and its best figure.

Owners are roles: physical design, verification, test or design.

Checking the list
-----------------

You check the list with ``make checklist``. The script reads every table below and the run record,
and it fails when a line lacks an owner, a date, a run or a state, when a state is not one of the
three, when a line names a run that the record does not hold, or when the newest extraction or
antenna run of a layout is older than that layout's last routing edit. ``make checklist-release``
also fails on every open line. ``make checklist-bad`` shows the script failing on the bad records
in ``tests/cases/``.

Run record
----------

The run record has one row for every stage or sign-off run that reached or judged a layout. Rows
are appended in time order and never edited, so the order of the rows is the order of the runs.
This matters for the older rows, whose time of day was never recorded.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``run``
     - the run's name, as in ``runs/``
   * - ``kind``
     - one of the kinds below
   * - ``layout``
     - ``base`` for the frozen design's layout, ``eco`` for the ECO's, ``none`` for a run without one
   * - ``date``
     - the UTC day, ``YYYY-MM-DD``
   * - ``time_utc``
     - ``YYYY-MM-DDTHH:MM:SSZ``, or ``unrecorded``
   * - ``commit``
     - the commit of the work tree, with ``-dirty`` where tracked files differed from it, or ``unrecorded``
   * - ``file``
     - the routed DEF or GDS that the run wrote or read, or ``unrecorded``
   * - ``sha256``
     - that file's SHA-256, or ``unrecorded``
   * - ``note``
     - the outcome, or where a field came from

The kinds ``route``, ``eco-route`` and ``fill`` change the layout and count as routing edits. Fill
counts because it changes the layout that an extraction describes. ``extraction`` and ``antenna``
are runs of those checks alone, and ``signoff`` is a sign-off run that includes both of them (the
whole run does). A sign-off run without them is ``signoff-partial``. The other kinds are
``synthesis``, ``function``, ``place``, ``cts`` and ``check`` (the project's own scripts). Where a
check and the last routing edit before it both give a DEF with its hash, the two hashes must agree.

You append a row with ``make record-run``, right after the run has finished::

   make record-run RUN=closure KIND=route LAYOUT=base FILE=build/layout/6_final.def
   make record-run RUN=closure KIND=signoff LAYOUT=base FILE=build/layout/6_final.def NOTE="SIGNOFF OPEN on mutants"

It takes the time, the commit and the file's hash itself. The rows up to the run ``freeze`` were
entered from the run records and the commit history, so their time of day is ``unrecorded``. The
hash of the frozen DEF was read from the copy of that layout that was kept.

Targets
-------

Timing is at the slow corner (1.08 V, 125 C, maximum RC) and the fast corner (1.32 V, -40 C,
minimum RC), with 5% OCV, on the routed and extracted layout.

.. csv-table:: Targets
   :header-rows: 1

   ID, Line, Limit, Owner, Date, Run, State, Evidence
   T1, "Setup, func, slow corner", slack >= 0 with 250 ps uncertainty, physical design, 2026-12-23, release-1-3, closed, +1.249 ns
   T2, "Setup, bist, slow corner", slack >= 0 with 250 ps uncertainty, physical design, 2026-12-23, release-1-3, closed, +1.249 ns
   T3, "Setup, shift, slow corner", slack >= 0 with 250 ps uncertainty, physical design, 2026-12-23, release-1-3, closed, +3.358 ns
   T4, "Setup, capture, slow corner", slack >= 0 with 250 ps uncertainty, physical design, 2026-12-23, release-1-3, closed, +3.358 ns
   T5, "Hold, func, slow corner", slack >= 0 with 50 ps uncertainty, physical design, 2026-12-23, release-1-3, closed, +0.308 ns
   T6, "Hold, func, fast corner", slack >= 0 with 50 ps uncertainty, physical design, 2026-12-23, release-1-3, closed, +0.098 ns
   T7, "Hold, bist, slow corner", slack >= 0 with 50 ps uncertainty, physical design, 2026-12-23, release-1-3, closed, +0.308 ns
   T8, "Hold, bist, fast corner", slack >= 0 with 50 ps uncertainty, physical design, 2026-12-23, release-1-3, closed, +0.098 ns
   T9, "Hold, shift, slow corner", slack >= 0 with 50 ps uncertainty, physical design, 2026-12-23, release-1-3, closed, +0.308 ns
   T10, "Hold, shift, fast corner", slack >= 0 with 50 ps uncertainty, physical design, 2026-12-23, release-1-3, closed, +0.098 ns
   T11, "Hold, capture, slow corner", slack >= 0 with 50 ps uncertainty, physical design, 2026-12-23, release-1-3, closed, +0.308 ns
   T12, "Hold, capture, fast corner", slack >= 0 with 50 ps uncertainty, physical design, 2026-12-23, release-1-3, closed, +0.098 ns
   T13, Core clock ``clk`` in func and bist, 8.511 ns (117.5 MHz), design, 2026-12-23, release-1-3, closed, held by the sdc check
   T14, Core clock ``clk`` in shift and capture, 40 ns (25 MHz), design, 2026-12-23, release-1-3, closed, held by the sdc check
   T15, Forwarded ``rec_clk`` in func and bist, 17.022 ns (``clk`` divided by 2), design, 2026-12-23, release-1-3, closed, held by the sdc check
   T16, ADC clocks ``adc0_clk`` to ``adc3_clk`` in func and bist, 25 ns, design, 2026-12-23, release-1-3, closed, held by the sdc check
   T17, ``spi_sclk`` in func and bist, 40 ns (25 MHz), design, 2026-12-23, release-1-3, closed, held by the sdc check
   T18, Clock uncertainty in every mode, "250 ps setup, 50 ps hold", design, 2026-12-23, release-1-3, closed, held by the sdc check
   T19, "On-chip variation, early and late", 5% on cells and nets, physical design, 2026-12-23, release-1-3, closed, held by the sdc and corners checks
   T20, ADC data ``adc*_d`` on both edges at the pin, input delay 5.5 ns of 12.5 ns, design, 2026-12-23, release-1-3, closed, held by the sdc check and timed by the slack check
   T21, "Record port ``rec_data``, ``rec_valid`` against ``rec_clk`` at its pin", output delay 7.7 ns of 17.0 ns, design, 2026-12-23, release-1-3, closed, held by the sdc check and timed by the slack check
   T22, "SPI inputs ``spi_mosi``, ``spi_cs_n``", input delay 18 ns of 40 ns, design, 2026-12-23, release-1-3, closed, held by the sdc check and timed by the slack check
   T23, SPI output ``spi_miso``, output delay 20 ns of 40 ns, design, 2026-12-23, release-1-3, closed, held by the sdc check and timed by the slack check
   T24, "Clock-domain crossings and asynchronous inputs (``rst_n``, ``pps``)", at most 8.5 ns, design, 2026-12-23, release-1-3, closed, held by the constrained and crossings checks
   T25, Clock slew at register clock pins (typical corner), at most 150 ps, physical design, 2026-12-23, release-1-3, closed, "held by the clocks check (50 of 50), worst 60.6 ps"
   T26, "Static IR drop, VDD, dense-garble workload", 1.6% at the workload's power (2% at 1.25 times), physical design, 2026-12-23, release-1-3, closed, "0.39% on the workload (77.92 mW, 4.51 mW of it in the pads), so 0.48% at 1.25 times"
   T27, "Static IR drop, VSS, dense-garble workload", 1.6% at the workload's power (2% at 1.25 times), physical design, 2026-12-23, release-1-3, closed, "0.33% on the workload (77.92 mW, 4.51 mW of it in the pads), so 0.41% at 1.25 times"
   T28, Power of the final netlist on the dense-garble workload, 95% of pins annotated from the workload, physical design, 2026-12-23, release-1-3, closed, "77.92 mW, of which 4.51 mW in the pads; 100% of 330,649 pins annotated; glitch power left out"
   T29, Antenna on the final layout, no violation, physical design, 2026-12-23, release-1-3, closed, "clean, 1 of 1; the inputs of the bond pad and the 16 mA output pad are not checked, for want of gate area in their LEF"
   T30, Metal density on the final GDS, the kit's density rules, physical design, 2026-12-23, release-1-3, closed, the deck's density rules find nothing (drc 3 of 3)
   T31, DRC on the final GDS with the kit's main rules, "clean, no waiver", physical design, 2026-12-23, release-1-3, closed, "3 of 3 deck items pass on the base's GDS (the whole deck, 863 rules, and density); 1,096 markers where a bond pad meets its I/O cell lie inside the kit's black boxes and are not counted"
   T32, DRC with the kit's extra rules, "clean, no waiver", physical design, 2026-12-23, release-1-3, closed, "the kit's whole deck (863 rules and density) finds nothing that sign-off counts on the base's GDS (whole sign-off, 5,716 s) and on the ECO's (make eco-drc, 4,937 s); the ECO's release run, whose bars leave the extra rules out above 10,000 cells, ran the main rules and density (3 of 3). Release 1.1's GDS had 12 Slt.c and 289 filler-space markers on each of its base and ECO GDS (run extra-deck-1-1)"
   T33, LVS of the final GDS, "clean, no waiver", physical design, 2026-12-23, release-1-3, closed, "25 of 25 items pass, 314,859 instances, 91,477 nets and 68 ports compared; SRAMs and pad cells compared as black boxes"
   T34, Spare-cell group near every flop, within 200 um, physical design, 2026-12-23, release-1-3, closed, "86 whole groups of 8 cells, farthest flop 183 um; after the ECO 84 whole groups, farthest flop 183 um"
   T35, Decap wherever filler goes, every gap, physical design, 2026-12-23, release-1-3, closed, "decap in every gap of 1.92 um or more, 96.5% of the filler area"
   T36, Signal and supply layers, "signals on Metal1 to Metal5, supplies up to TopMetal2", physical design, 2026-12-23, release-1-3, closed, held by the routing and layout checks
   T37, Utilization, "53%, cells and macros over the core less the keep-out", physical design, 2026-12-23, release-1-3, closed, "52.5% routed, core 2,454 um"
   T38, Die area (goal), "at most 9,784,384 um2", physical design, 2026-12-23, release-1-3, closed, "9,784,384 um2 (die 3,128 um), held by the goals check"
   T39, Synthesized cells, "at most 96,000 (1.5 times 64,000)", design, 2026-12-23, release-1-3, closed, "73,263 without buffers and ties, as the size check counts them; 76,978 in all"
   T40, Cell estimate, "about 32,000", design, 2026-12-23, release-1-3, listed, "76,978 synthesized; each channel carries about 8,400 cells of state that the processing rules need, and the plan's estimate was corrected to 81,000 at RTL freeze"
   T41, Decoder slots ``N_SLOTS``, "4 to 6, no detection lost", design, 2026-12-20, slots-and-size, closed, "4, with 0 detections lost in the workload"
   T42, Samples dropped on the dense-garble workload (goal), "0, at 40 MSPS on every channel", verification, 2026-12-23, release-1-3, closed, 0
   T43, Re-decode of an overlapped reply (goal), at most 700 cycles, verification, 2026-12-23, release-1-3, closed, 374 cycles (worst over the workload)
   T44, Detections lost for want of a slot, 0, verification, 2026-12-23, release-1-3, closed, 0
   T45, Line coverage, at least 90%, verification, 2026-12-23, release-1-3, closed, 99.4%
   T46, Branch coverage, at least 90%, verification, 2026-12-23, release-1-3, closed, 98.4%
   T47, Mutants caught over all modules, at least 85% of 30, verification, 2026-12-23, release-1-3, closed, "87% (26 of 30), with two tests added for survivors that the ports can show (run fault-mends); the four survivors left change nothing that the ports can show"
   T48, Mutants caught in control logic, at least 70% of 20, verification, 2026-12-23, release-1-3, closed, 80% (16 of 20)
   T49, RTL match of the final netlist, "proof, and at least 20,000 random cycles where it is incomplete", verification, 2026-12-23, release-1-3, listed, "191 of 44,719 compare points (the ADC capture registers) rest on 64 random runs of 20,000 cycles, not on proof"
   T50, Each reset alone in mid-traffic and an access in the first cycle after it, every run passes, verification, 2026-12-23, release-1-3, closed, bench 20 of 20
   T51, Memory BIST at speed over SPI, "every run passes, bist mode timed", verification, 2026-12-23, release-1-3, closed, "bench bist run passes, bist mode met at every corner"
   T52, Sticky queue-overflow status bit, ECO on spare cells and metal only, design, 2026-12-23, release-1-3, closed, "10 spare cells of spare_82 and spare_83 reconnected, 0 cells added, removed, resized or moved, STATUS[11] in scan chain 6; frozen 11 of 11 and equiv 6 of 6 in the ECO's whole sign-off"
   T53, The ECO's GDS, passes every line above, physical design, 2026-12-23, release-1-3, closed, "whole sign-off with the release bars SIGNOFF PASS: 30 checks pass, frozen 11 of 11 and equiv 6 of 6 among them; drc with the whole deck passes (make eco-drc); new paths +3.172 ns setup and +0.097 ns hold (make eco-timing, run base-1-3, on the same DEF)"
   T54, Release checklist, "every line with owner, date, run and state; extraction and antenna newer than the last routing edit", design, 2026-12-23, release-1-3, closed, "every line has its owner, date, run and state; in the release run each layout's whole sign-off (extraction and antenna) follows its route in the run record, and make checklist passes"
   T55, "Hand-off of the final GDS, netlist and checklist", complete, physical design, 2026-12-23, release-1-3, closed, "14 views built from build/eco by make handoff, manifest passes; base and ECO signed off (SIGNOFF PASS)"
   T56, Slits in metal wider than 30 um (the kit's Slt.c), a slit in every wider shape, physical design, 2026-12-23, release-1-3, closed, "the feeds are fingers of at most 25 um (R17), and Slt.c finds nothing on the base's GDS or the ECO's (T32); release 1.1 had 12 wide feeds (run extra-deck-1-1, design review PG-1)"
   T57, TopMetal2 density in 200 um windows, "25%, the technology LEF's window minimum", physical design, 2026-12-21, grid, listed, "110 of 484 windows over the core hold 24.0%, since fill does not fit the 14.1 um gaps between TopMetal2 straps (design review PG-3); the kit's global rule passes at 34.2%"

Sign-off checks
---------------

Each check of the sign-off command, as ``signoff/mlat_chip.toml`` runs it on the rebuilt base
layout of run ``release-1-3``. The ECO's own configuration has its line under release work.

.. csv-table:: Sign-off checks
   :header-rows: 1

   ID, Line, Limit, Owner, Date, Run, State, Evidence
   S-lock, lock, the locked limits are included unchanged, design, 2026-12-22, base-1-3, closed, "2 of 2 in the work tree (run base-1-3); a clean clone outside the project's own folder, as in run release-1-3, has nothing to compare and reports not applicable"
   S-design, design, design.json is true of the sources, design, 2026-12-23, release-1-3, closed, 14 of 14
   S-bench, bench, every bench run passes on the RTL, verification, 2026-12-23, release-1-3, closed, 20 of 20
   S-coverage, coverage, 90% of lines and branches, verification, 2026-12-23, release-1-3, closed, 3 of 3
   S-mutants, mutants, "85% of 30, 70% of 20 in control logic", verification, 2026-12-23, release-1-3, closed, "2 of 2 items; 87% overall (26 of 30), 80% in control logic (see T47)"
   S-gatesim, gatesim, the bench passes on the synthesized and final netlists, verification, 2026-12-23, release-1-3, closed, 24 of 24
   S-size, size, "mapped, at most 1.5 times the planned cells", design, 2026-12-23, release-1-3, closed, 2 of 2
   S-equiv, equiv, final netlist proved equal to the synthesized one, verification, 2026-12-23, release-1-3, closed, "6 of 6, with scan_en at 0 and the scan outputs left out"
   S-rtl, rtl, final netlist matches the RTL, verification, 2026-12-23, release-1-3, closed, 7 of 7 (see T49)
   S-structure, structure, "no latch, loop, constant output or bad net but those listed", design, 2026-12-23, release-1-3, closed, 7 of 7 (8 listed lockup latches)
   S-crossings, crossings, every crossing has a listed scheme and its structure, design, 2026-12-23, release-1-3, closed, 18 of 18; four schemes of kind other rest on their written reasons
   S-frozen, frozen, what [frozen] names is unchanged, physical design, 2026-12-23, release-1-3, closed, "not applicable: the base configuration freezes nothing, and the ECO's configuration uses it (R5)"
   S-placement, placement, every instance placed legally, physical design, 2026-12-23, release-1-3, closed, 3 of 3
   S-macros, macros, "inside the die, no overlap, on the grid, views agree", physical design, 2026-12-23, release-1-3, closed, 11 of 11
   S-grid, grid, every supply pin on a supply net in one piece, physical design, 2026-12-23, release-1-3, closed, 11 of 11
   S-routing, routing, "LEF rules hold, no open or short", physical design, 2026-12-23, release-1-3, closed, 6 of 6
   S-antenna, antenna, no violation on the routed wires, physical design, 2026-12-23, release-1-3, closed, 1 of 1
   S-power, power, power on the workload with parasitics, physical design, 2026-12-23, release-1-3, closed, 8 of 8
   S-ir, ir, static drop within 1.6% per rail, physical design, 2026-12-23, release-1-3, closed, 2 of 2
   S-drc, drc, the kit's deck finds nothing in the database's GDS, physical design, 2026-12-23, release-1-3, closed, "3 of 3 on the base's GDS with the whole deck (863 rules and density), 5,716 s; for the ECO's GDS see T32"
   S-lvs, lvs, every pin and port on its net, physical design, 2026-12-23, release-1-3, closed, 25 of 25
   S-corners, corners, every mode at a slow and a fast corner, physical design, 2026-12-23, release-1-3, closed, 18 of 18; maximum and minimum RC are the nominal rules times 1.12 and 0.88
   S-parasitics, parasitics, every loaded net extracted from the final layout, physical design, 2026-12-23, release-1-3, closed, 3 of 3
   S-slack, slack, "setup, hold, recovery, removal, gating and pulse width not negative", physical design, 2026-12-23, release-1-3, closed, 84 of 84
   S-clocks, clocks, "propagated, sharp edges, balanced at the port registers", physical design, 2026-12-23, release-1-3, closed, 50 of 50
   S-electrical, electrical, "slew, capacitance and fanout within their limits", physical design, 2026-12-23, release-1-3, closed, 37 of 37; 20 pad pins face the assumed 5 pF board load
   S-sdc, sdc, no easier than the specification, design, 2026-12-23, release-1-3, closed, 47 of 47
   S-constrained, constrained, "nothing unconstrained, every crossing bounded", design, 2026-12-23, release-1-3, closed, 33 of 33
   S-exceptions, exceptions, every exception has a reason and matches real paths, design, 2026-12-23, release-1-3, closed, 3 of 3; the record port's multicycle rests on the bench's check that the port changes only with rec_clk rising
   S-rebuilt, rebuilt, committed views equal rebuilt ones, physical design, 2026-12-23, release-1-3, closed, not applicable: no view is committed
   S-levels, levels, each hardened block passed at its own level, physical design, 2026-12-23, release-1-3, closed, not applicable: one flat level
   S-goals, goals, each goal within its bounds, verification, 2026-12-23, release-1-3, closed, 3 of 3
   S-faults, faults, each planted fault is caught, verification, 2026-12-23, release-1-3, closed, not applicable: no fault is listed
   S-record, record, main figures within 2% of runs/signoff.csv, physical design, 2026-12-23, release-1-3, closed, "19 of 19: every figure within 2% of runs/signoff.csv as recorded at run base-1-3 (setup +1.249 against +1.249 ns, hold +0.098 against +0.098 ns, 77.92 against 77.92 mW)"

Project checks
--------------

The layout checks run on the routed layout with ``make layout-check-routed``, and the scan shift
and reset checks with ``make dft``. Each was seen to fail on its bad input in ``tests/cases/``.

.. csv-table:: Project checks
   :header-rows: 1

   ID, Line, Limit, Owner, Date, Run, State, Evidence
   P1, Layout check: utilization, "53%, at most 1 point over", physical design, 2026-12-23, release-1-3, closed, 52.5%
   P2, Layout check: placed, every instance placed, physical design, 2026-12-23, release-1-3, closed, no unplaced instance
   P3, Layout check: keep-out empty, no cell in the 300 um northeast corner, physical design, 2026-12-23, release-1-3, closed, empty
   P4, Layout check: keep-out placement blockage, a hard blockage over the corner, physical design, 2026-12-23, release-1-3, closed, present
   P5, Layout check: keep-out routing blockages, Metal1 to Metal5 blocked over the corner, physical design, 2026-12-23, release-1-3, closed, present
   P6, Layout check: signal pad sides, every signal pad on its side, physical design, 2026-12-23, release-1-3, closed, as specified
   P7, Layout check: supply pad sides, 6 VDD and 6 VSS off the north side with the I/O supplies as specified, physical design, 2026-12-23, release-1-3, closed, as specified
   P8, Layout check: macros, "10 SRAMs, orientation, halos and channel widths", physical design, 2026-12-23, release-1-3, closed, as specified
   P9, Layout check: scan flops, every flop a scan flop, test, 2026-12-23, release-1-3, closed, "no plain flop; after the ECO 13,935 flops, one through a scan mux"
   P10, Layout check: scan chains, "8 balanced chains, no chain ending on a synchronizer's first stage", test, 2026-12-23, release-1-3, closed, "8 chains of 1,741 to 1,742 flops, also after the ECO"
   P11, Layout check: scan enable, ``scan_en`` reaches every scan flop through a buffer tree, test, 2026-12-23, release-1-3, closed, as specified
   P12, Layout check: routing layers, signals on Metal1 to Metal5, physical design, 2026-12-23, release-1-3, closed, signals on Metal1 to Metal5
   P13, Layout check: spare groups, a whole group within 200 um of every flop, physical design, 2026-12-23, release-1-3, closed, farthest flop 183 um
   P14, Layout check: spare reserve, a whole group left near every flop once the ECO has used its groups, physical design, 2026-12-23, release-1-3, closed, "farthest flop 183 um with spare_82 and spare_83 taken; after the ECO took them, 183 um with 84 whole groups left"
   P15, Layout check: decap coverage, decap in every gap that takes it, physical design, 2026-12-23, release-1-3, closed, 96.5% of the filler area
   P16, Floorplan check rejects its bad layouts, every named check fails, physical design, 2026-12-20, place-ci, closed, run in CI
   P17, Scan shift simulation through every chain of the routed netlist, each bit out after exactly the traced length, test, 2026-12-23, release-1-3, closed, "8 of 8 chains; after the ECO 8 of 8, chain 6 shifting 1,742 cycles"
   P18, Scan shift with timing, shift at 25 MHz with cell delays, test, 2026-12-23, release-1-3, listed, the routed netlist shifts on the cell models without delays; shift and capture are timed by sign-off instead
   P19, Four-state reset simulation, no control output unknown after reset, verification, 2026-12-23, release-1-3, closed, every control output known for 400 cycles
   P20, Scan and reset checks reject their bad inputs, "a tied scan input, a tied scan enable and a flop without reset all fail", test, 2026-12-20, scan-and-reset, closed, all three rejected
   P21, Equivalence of the placed netlist with the RTL in CI, proved, verification, 2026-12-20, place-ci, closed, proved with scan_en at 0
   P22, Early constraint check on the placed layout in CI, passes, design, 2026-12-20, place-ci, closed, passes
   P23, Flat timing across levels, every path timed flat, physical design, 2026-12-23, release-1-3, closed, "one flat level, so sign-off's timing is flat"
   P24, "IR bound at full resolver duty, every front end and the back end busy all the time", "1.8% per rail at 1.25 times that power (2% less a tenth held), and the DC current limits in the ring and feeds", physical design, 2026-12-23, release-1-3, closed, "VDD 0.66%, VSS 0.58% at 1.25 times 131.9 mW; worst current density in the ring and feeds 0.46 mA/um on Metal5 (limit 2), 2.08 on TopMetal1 (limit 15), 2.57 on TopMetal2 (limit 16) and 1.10 mA per TopVia2 cut (limit 10); release 1.2's grid gave 0.68% and 0.59%, release 1.0's 1.78% and 2.00%"
   P25, Layout review report, every finding with its cover, design, 2026-12-23, release-1-3, closed, "density, clocks and worst paths of the release 1.3 base reviewed: peak 86.1% in one 50 um bin at (1437, 690) um, none over 90% (release 1.2: 91.6% in one bin), 18 bins over 80%; the layout routed with 0 router markers and met timing, so no finding calls for a change of PLACE_DENSITY"
   P26, Hand-off manifest, every hand-off file with its hash, physical design, 2026-12-23, release-1-3, closed, MANIFEST.txt gives the size and SHA-256 of each of the 14 views

Release work
------------

.. csv-table:: Release work
   :header-rows: 1

   ID, Line, Limit, Owner, Date, Run, State, Evidence
   R1, Rebuild of the base layout with the wider grid, "routed, then signed off again with extraction and antenna after its route", physical design, 2026-12-21, grid, closed, "global route without overflow, 0 router markers; whole sign-off after the route passed 28 checks, parasitics and antenna among them, with only the mutant bar open (listed, T47)"
   R2, "Output hold in ``CONTROL``, set by ``rst_n``", every run passes with the hold, design, 2026-12-21, grid, closed, "bench 12 of 12 runs, 20 of 20 items, with the hold"
   R3, "ECO patch in eco/, RTL and bench", applied to a copy by make, design, 2026-12-21, grid-eco, closed, "make eco-src patches a copy in build/eco/src; the bench passes 20 of 20 items on it, and the patched bench fails on the base RTL as it must"
   R4, ECO layout stage on the signed-off database, spare cells and new metal only, physical design, 2026-12-21, grid-eco, closed, "10 spare cells reconnected, 0 cells added, removed or moved, 0 router markers, 23 nets routed again (30 by the frozen check's count); the base is grid, whose sign-off is open only on the mutant bar (listed)"
   R5, "ECO sign-off configuration, with the same limits, [frozen] and its own targets", SIGNOFF PASS on the ECO's GDS, physical design, 2026-12-23, release-1-3, closed, "SIGNOFF PASS with the release bars, 30 checks passed, goals 6 of 6 (cells added, removed and moved 0) and record 19 of 19; the patched copy is synthesized like the base, so equiv proves every register (run eco-like)"
   R6, Extraction and antenna of the ECO layout, newer than its last routing edit, physical design, 2026-12-23, release-1-3, closed, "the ECO's whole sign-off extracted the ECO layout and checked its antennas after its route, as the run record shows"
   R7, "make signoff from a clean checkout, ECO included", the same result as the run it repeats, physical design, 2026-12-23, release-1-3, closed, "the clean clone of 298a0eb rebuilt the base and ECO DEFs with the same SHA-256 as run base-1-3; base SIGNOFF PASS, ECO with the release bars SIGNOFF PASS, ECO drc with the whole deck PASS; project checks, sweep, IR bound, hand-off and checklist pass"
   R8, "Hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC", built by make, physical design, 2026-12-23, release-1-3, closed, "14 views written from build/eco by make handoff, each present and not empty"
   R9, Release 1.0, every line closed or listed, design, 2026-12-20, release, listed, "released from the ECO's routed database, not signed off: the mutant bar (25 of 30 against 26) stands in signoff/pending, so the release run gives SIGNOFF FAIL"
   R10, Resolver duty in the dense-garble workload, the resolver busy all the time, design, 2026-12-20, ir-full-duty, listed, "each front end is busy 1.8% to 2.4% of the workload and the back end 0.7%, so the workload's power is below a resolver that never rests (P24 bounds it)"
   R11, Length decision of an overlapped reply, no wrong length, design, 2026-12-23, release-1-3, closed, "the RTL counts each chip's samples in the earlier reply's reference band (LR-1 to LR-20); the sweep of every first-bit offset from o+201 to o+399 finds 0 wrong lengths in 1,990 pairs in the release run (195 on release 1.2's RTL)"
   R12, PPS already high when a channel leaves a capture reset, a run that checks it, verification, 2026-12-21, grid, closed, "the bench's pps run passes (12 of 12 runs), with the armed PPS edge detector of commit 26141fe"
   R13, Power grid sized for the full-duty bound, "derived in the specification, with a tenth of the budget held", physical design, 2026-12-21, grid, closed, "TopMetal1 straps 10 um and TopMetal2 straps 4.8 um at 75.6 and 37.8 um, a 4.8 um ring, VSS feeds on a top metal; rail stacks kept at five via columns, so Metal2 to Metal4 keep their tracks and Metal5 loses 1.1%"
   R14, Pads of release 1.0 kept, "88 pads, their order, sides and signals unchanged", physical design, 2026-12-23, release-1-3, closed, "make handoff-pads on the ECO layout gives the same 88 pads, order, sides, signals and centres as release 1.0's table (commit 4ad9629), apart from the run name"
   R15, Review of the release 1.1 power grid, every finding entered with its cover, design, 2026-12-21, grid, closed, "no fault in feed current, strap spacing, ring fit, VSS feed clearance, rail stacks or SRAM sub-grids; PG-1 to PG-3 entered in doc/design_review.rst, PG-1 and PG-3 listed (T56, T57)"
   R16, Release 1.1, every line closed or listed, design, 2026-12-21, release-1-1, listed, "released from the ECO's routed database at commit 85e4b62, not signed off: the mutant bar (25 of 30 against 26) stands in signoff/pending, so the release run gives SIGNOFF FAIL; the supply slit miss was listed (T56, closed in release 1.2)"
   R17, Pad feeds drawn to the kit's slit rule, "no feed wider than 30 um without a slit, the full-duty bound kept within 1.8% and the current limits", physical design, 2026-12-21, feeds, closed, "every feed but the south and north VDD ones is fingers of at most 25 um, 3 um apart on Metal5 and TopMetal1 and 5 um on TopMetal2, with a bar over the ring; VDD 0.68% and VSS 0.59% at the bound, at most 0.46 mA/um on Metal5 (limit 2); pads, keep-out and SRAM sub-grids unchanged (layout check, grid 11 of 11)"
   R18, Fill spacing, "no two fill shapes closer than the kit's filler space", physical design, 2026-12-21, feeds, closed, "the GDS script removes both shapes of each pair closer than its own space: 906, 130, 116 and 6 on Metal2 to Metal5; M1Fil.b to TM2Fil.b find nothing on the base's GDS"
   R19, Release 1.2, every line closed or listed, design, 2026-12-21, release-1-2, listed, "released from the ECO's routed database at commit d29dee2 (run release-1-2), not signed off: the mutant bar (25 of 30 against 26) stands in signoff/pending, so the ECO's release run gives SIGNOFF FAIL; every other check passes, the kit's whole deck on both GDS among them"
   R20, "Faults of release 1.2 mended in one layout: the record offer under a capture reset, the raised threshold on a reply's last sample, repair candidates, the SPI frame under ``rst_n``", "a bench case that fails before each mend, then the mend, laid out and signed off", design, 2026-12-23, release-1-3, closed, "runs fault-offer, fault-last, fault-repair and fault-spi each failed on the RTL before the mend and pass after it; the new base and its ECO pass their whole sign-offs in the release run"
   R21, Equivalence of the ECO layout with its patched RTL's synthesis, every register proved, verification, 2026-12-23, release-1-3, closed, "the patched copy is synthesized like the base (380 of 392 operators as the base's, run eco-like); equiv 6 of 6 in the ECO's release run, 13,935 of 13,935 registers"
   R22, Release 1.3, every line closed or listed, design, 2026-12-23, release-1-3, closed, "released from the ECO's routed database at commit 298a0eb (run release-1-3): base SIGNOFF PASS, ECO with the release bars SIGNOFF PASS, make eco-drc with the whole deck PASS; the lines still listed are weaknesses kept with their reasons"
