Whole sign-off on the frozen outline
====================================

The floorplan was laid out on the outline of ``first-full-pass`` (core 2,454 um, die 3,128 um,
die area 9,784,384 um2) and the flow rebuilt from it with
``make NUM_CORES=8 -o build/synth/mlat_chip.v gds``. Two whole sign-off runs were made on it
(``signoff run signoff/mlat_chip.toml -j 8 --record``). The first found the faults below; the
second ran on the layout with their fixes. The lines of both runs are in ``freeze/``.

First run
---------

At commit 418380d the verdict was FAIL on antenna and drc, with mutants open (the pending row)::

    FAIL  antenna      0 of 1 items passed, 151 s
            fail nets: 1 nets break an antenna rule: net4153 on Metal3 at u_core.g_channel[3].u_channel.u_buffer.u_bank1.u_macro/A_ADDR[2] (ratio 224.13, at most 200.00)
    FAIL  drc          3 of 10 items passed, 3354 s
            fail rule/M1.e: 1 of '5.16. M1.e Min. space of Metal1 lines if, at least one line is wider than 0.15 µm and the parallel run is more than 1.0 µm is 0.22 um' at (2112.16, 1841.88) in mlat_chip
            fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1564.00, 1564.00) in mlat_chip
            fail rule/M2Fil.h: 17 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...
            fail rule/TM2.bR: 2 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least one line is wider than 2.5 µm and the parallel run is more than 50.0 µm is 5.0 um' at (1050.00, 333.20) in mlat_chip, (537.00, 333.20) in mlat_chip
    SIGNOFF FAIL mlat_chip (not signed off): 26 passed; failed: antenna, drc; open: mutants

LVS, routing, rtl, gatesim, ir, power and every timing check passed. The first route of this
layout had ended with one Metal2 spacing marker near the south SRAMs, which a second call of the
router from the same wires closed; the route stage now does that itself.

Causes and fixes
----------------

- Antenna. Sign-off counts the partial metal area that the SRAM view gives each pin on Metal2
  (a ratio of 154 before any wire) and the router's repair does not, so an address net that
  passed the flow failed sign-off at 224. Before global routing the route stage now puts a
  diode on each of the 1,468 SRAM inputs that logic drives.
- TM2.bR. Each south VDD feed, 65 um wide on TopMetal2, merged with the outer ring and made wide
  metal 2 um from the inner VSS ring, where wide TopMetal2 needs 5 um. The feed is now eleven
  fingers of 4 um, each below the wide-metal width.
- M1.e. A router wire ran 0.19 um below the record-queue SRAM, whose edge Metal1 is wide and
  needs 0.22 um. Metal1 obstructions 1 um round every macro keep such wires away.
- Density. Fill in one grid of 5 x 2 um shapes kept 1 um off every wire, which left the core
  centre's windows with 14.6% of Metal2 and the die with 29.6%. Fill on Metal2 to Metal5 is now
  1 um strips along the layer's direction, placed from several origins and then in shorter
  pieces, 0.5 um off metal and apart (the rules ask 0.42), and it starts 45 um in from the die
  edge, past the seal ring, in place of 80 um. Measured on the new GDS with 800 um windows at a
  400 um step, the lowest Metal2 window holds 26.5% and the die 36.6%; Metal5, the fullest,
  holds 57.4% of the die and at most 63.3% of a window, under the 60% and 75% limits.

These changes moved the floorplan, the grid and the route, so the layout was built again from
the floorplan (``build/layout``), and ``make layout-check-routed`` and the scan shift and reset
checks passed on it before the second run.

Second run
----------

At commit 3b2857d every check passed but drc, and mutants stayed open on its pending row
(``freeze/signoff-second.txt``)::

    FAIL  drc          3 of 4 items passed, 3176 s
            fail rule/metal1_filler_Offgrid: 223288 of '3.1 metal1_filler_Offgrid: metal1_filler layer is Offgrid (All features are on a drawing grid of 5 nm)' ...
    SIGNOFF FAIL mlat_chip (not signed off): 27 passed; failed: drc; open: mutants

The density rules and every spacing rule passed. The Metal1 fill, the only layer still laid from
a single grid, stood off the 5 nm drawing grid: the GDS script truncated 2.8 um to 2,799 nm for
the grid's pitch, and centred the grid in its region. It now rounds every size to database units
and anchors a single grid at the origin. Only the GDS changed.

Setup slack at the slow corner was +1.536 ns in func and bist and +3.203 ns in shift and
capture, and hold slack +0.113 ns at the fast corner in every mode. The static drop was 1.05% on
VDD and 1.10% on VSS at the workload's 74.6 mW of core power, against 1.6%; at 1.25 times that
power it is 1.31% and 1.38%, against 2%. LVS, antenna, routing (no marker), rtl, equiv and
gatesim passed.

``make signoff`` from a clean clone at this commit rebuilt the layout to the same DEF and netlist
(byte for byte, dates aside) and a GDS of the same size in about 19 minutes, and its layout, scan
shift and reset checks passed. Its sign-off step was stopped after the first checks, because with
this run alongside the machine's memory was nearly full; this run is the sign-off of that
layout.

Third run
---------

At commit 52a59c1, on the same DEF and netlist with the fill on the grid, every check passed but
the mutant check, which stays open on its pending row (``freeze/signoff.txt``)::

    PASS  lvs          25 of 25 items passed, 3085 s
    PASS  drc          3 of 3 items passed, 3118 s
    PASS  routing      6 of 6 items passed, 3151 s
    SIGNOFF OPEN mlat_chip (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``. The kit's extra deck rules were left out, as the
release run leaves them out above 10,000 cells, and the configuration says so.

Not checked
-----------

- The clean clone's own sign-off step (see the second run).
- The kit's extra deck rules.
- Scan shift with timing; the routed netlist's shift runs on the cell models without delays.
