Placement on the 53% outline
============================

This run placed the same synthesized netlist as the first placement (77,432 cells, 13,753 flops)
on a core sized for 53% utilization instead of the smallest die that the pad ring allows. The
excerpts in ``place-53pct/`` come from ``make floorplan pdn place layout-reports layout-check
layout-image`` and the early sign-off run on ``build/layout/3_place.def``.

Floorplan
---------

The core side is computed in the flow settings from the standard-cell area of the first placement
after repair and scan swap (1.59 mm2) and the macro area (1.502 mm2), over 53% plus the 0.09 mm2
keep-out. That gives a core of 2,434 um and a die of 3,108 um, so the die now follows the core and
the pad ring no longer sets it. Each side's pads are spread evenly in table order, with I/O fillers
between them. The west arm is centred on its twelve ADC pads, which leaves a 216 um band below it
at the southwest corner. The south arm is centred on its ADC pads at x = 1,150 um, right of the
1,044 um that the corner band needs. The record queue lies flush with the east edge at
y = 1,161 um, centred on the record pads and below the keep-out.

Each SRAM's read-data registers (576 in all) are put in the nearest free sites outside the halo
facing their DOUT pins, after the first global placement, and fixed there before the
timing-driven placement and the repairs. The farthest of them is 39 um from its pin.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement (2.80 mm die)
     - This run (3.108 mm die)
   * - core, utilization
     - 2,125 um, 70.0%
     - 2,433 x 2,431 um, 52.4% (cells 1.551 mm2)
   * - setup WNS / TNS, func and bist, slow corner
     - -3.751 / -93.69 ns
     - +0.722 / 0 ns
   * - hold WNS / TNS, slow corner (ideal clocks)
     - -0.591 ns
     - -0.625 / -32.09 ns, worst at SRAM data pins
   * - hold WNS / TNS, fast corner (ideal clocks)
     - -0.247 ns
     - -0.261 / -13.38 ns, worst at SRAM data pins
   * - 1P SRAM read path
     - -0.324 ns
     - +1.161 ns
   * - 2P SRAM read path
     - not reported
     - +1.014 ns
   * - routing estimate
     - 27% of the die over capacity, peak 775%
     - 4.5% of the die over capacity, peak 151%, overflow 109,533 tracks
   * - legality, floorplan check
     - legal, check passed
     - legal, 12 of 12 checks passed

Setup is reported with placement parasitics, 5% OCV and 250 ps of uncertainty. Before setup repair
116 endpoints failed, the worst by 0.667 ns, and the repair ended at +0.819 ns with 0.6% less cell
area than it started with. The worst remaining
path runs from one decoder slot's ``busy`` flag to another slot's ``first_sum``, and ends in an
o21ai_1 that drives 0.07 pF with a 1.13 ns slew, a long wire that repair after the clock tree
should buffer::

     1    0.07    1.13    0.97    6.91 ^ _127783_/Y (sg13g2_o21ai_1)
                  1.13    0.03    6.95 ^ u_core.u_slot_pool.g_slot[3].u_slot.first_sum[4]$_DFFE_PN0P_/D
                                  0.72   slack (MET)

Hold was left for the clock tree, which is to clock each SRAM ahead of the flops that drive it.
The worst case is a write-data register straight into ``A_DIN``, whose library hold time is
0.90 ns at the slow corner against 0.33 ns of clock-to-output.

The flow now reads the committed constraints unchanged. The endpoints behind ``pps`` are counted as
constrained because their path from that input ends at its ``set_max_delay``. A copy of the
constraints without that line fails the stage on the same five synchronizer first stages
(``place-53pct/constraints.txt``).

Congestion
----------

The overflow lies at the east end of the west arm's upper strip, at the queue's west edge and at
the top of channel 2's mouth, where the read and address wires leave the strips. The placement
density was then changed from 0.6 to 0.7, because at 38% of the free area the placer at 0.6 spread
the logic into the channel mouths and around the strip ends, which lengthened the wires that must
leave there. Each setting was placed once:

.. list-table::
   :header-rows: 1

   * - Setting
     - Die over capacity
     - Peak
     - Overflow (tracks)
     - Wire length
     - Setup WNS
   * - density 0.5
     - 11%
     - 304%
     - not measured
     - not measured
     - +0.438 ns
   * - density 0.6
     - 6.4%
     - 146%
     - 148,750
     - 14.20 m
     - +0.874 ns
   * - density 0.6, halos 30 um
     - 9%
     - 200%
     - not measured
     - not measured
     - +0.734 ns
   * - density 0.7 (adopted)
     - 4.5%
     - 151%
     - 109,533
     - 12.62 m
     - +0.722 ns

The peak stays at the northeast corner of the west arm (die 1,152 to 1,181 um in x, 1,555 to
1,584 um in y), where the arm's channel logic meets the wires that pass around the arm. It was not
cured here.

Not checked
-----------

No clock tree, global route repair or detailed route was run, so the hold figures are with ideal
clocks and the congestion is an estimate. The SRAM timing rests on the kit's Liberty views. The
grid step still warns that the SRAM supply pins form a part cut off from the rails until the pad
feeds are added, after which the grid check passes. Legalization moved one cell by 236 um, which was
not traced. The router's own messages behind the congestion figures are kept with the other tool
logs. The early sign-off run gave its best verdict, SIGNOFF PARTIAL, with lock, exceptions, sdc and
constrained passing.
