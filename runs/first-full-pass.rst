First full pass to GDS
======================

This run rebuilt every result on a new machine from commit ed49a3b plus the fixes below, with
``make synth`` and then ``make NUM_CORES=8 -o build/synth/mlat_chip.v gds``, on the 2,434 um core
of ``place-ci``. Synthesis gave the same 80,834 cells. The whole flow, placement to GDS, took
about 15 minutes. A copy of the layout was judged by the whole sign-off run
(``signoff run signoff/mlat_chip.toml -D layout=build/layout-pass1``), which was stopped after
its deck checks had shown that the GDS itself was wrong. The lines that it printed are in
``first-full-pass/signoff.txt``.

Fixes carried in
----------------

- The pad feeds of the power grid no longer cross rails of the other supply. The router's checker
  found none of the 490 supply markers of ``route-modes``, and the route ended clean, so the
  router ran its own antenna pass and left no antenna violation.
- Scan stitching keeps a synchronizer's first stage off the end of every run of one domain and
  edge, not only off the chain's end. In chain 0 the pointer synchronizer's first stage gave its
  place to ``drop_toggle`` of the same domain::

      chain 0 run end u_core.g_channel\[0\].u_channel.u_capture.drop_toggle$_DFFE_PN0P_ in place of first stage u_core.g_channel\[0\].u_channel.u_capture.u_read_pointer_sync.stage1\[0\]$_DFF_PN0_

Sign-off
--------

Of the checks that finished, lock, design, size, bench, coverage, placement, structure, equiv,
electrical, grid, slack (84 of 84), corners, macros, exceptions, clocks, constrained, sdc and
power passed. Antenna, crossings and parasitics passed too, and failed only on their stale pending
rows, which were removed. The static drop on VDD was 1.03% at the workload's 74.5 mW, against
1.6%. Sign-off's worst setup slack at the slow corner was +2.076 ns in func and bist and +2.670 ns
in shift and capture, and its worst hold slack +0.107 ns at the fast corner.

LVS failed before comparing anything::

    FAIL  lvs          1 of 3 items passed, 488 s
            fail gds/cells: 376 cells differ between the GDS and the database: sg13g2_Corner has no layout in the GDS, sg13g2_Filler200 has no layout in the GDS, ...

The GDS script deleted every unused top cell of each library together with its subcells. The I/O
library has such cells that hold the pads, corners and fillers that the design uses, so all of
those went with them, and the script's own check saw only that no placed cell was empty. The
script now prunes unused cells, which keeps shared subcells, and fails when a placed master is
missing from the top cell.

The deck run, on this GDS without pads, reported fill spacing markers on Metal2 to TopMetal2
(M3Fil.c to TM2Fil.c, about 4,000 each) and the bond pad markers that sign-off notes and does not
count. The fill markers were not traced on this GDS, because its pad areas were empty when the
fill was drawn; the next pass shows whether they remain.

Outline at freeze
-----------------

The routed layout holds 1.640 mm2 of standard cells without fill and decap (53.9% with the
macros), against 1.59 mm2 after the first placement, because of the clock tree, hold buffers and
the repairs after it. With the macros' 1.502 mm2, the 53% target gives a core of
sqrt((1.640 + 1.502) / 0.53 + 0.3^2) = 2.454 mm and a die of 3.128 mm, above the 2.80 mm that
the north pad row needs and the 2.07 mm core that the macro arms need. ``flow/flow.mk`` now
carries these figures, and the next run (``freeze``) lays the floorplan out on them.

Project checks
--------------

``make layout-check-routed`` on this layout found two faults of its own. The macro channel check
counted fill and decap as logic, and now leaves them out. The farthest flop was 201 um from the
farthest cell of its nearest spare group, because legalization spreads a group over up to 14 um
from its centre. The groups are now laid out for the reach less 25 um. Decap stood in every gap of
1.92 um or more (96.2% of the filler area). The scan shift check passed on the routed netlist once
its tracer followed the hold delay cells.

Not checked
-----------

The routing, drc, ir (VSS), gatesim, rtl and mutants checks did not finish on this layout.
