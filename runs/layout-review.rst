Layout review of the frozen pass
================================

The picture of the frozen layout shows the standard cells in one mass around the centre, with
empty rows along the north edge, in the northwest, around the west SRAM strips and in the
southeast. This review measures that mass, the clock trees and the worst paths, so that you can
judge the placement density from figures and not from the picture. It read the routed layout of
run ``freeze`` (``build/layout-freeze``, the DEF and netlist that sign-off judged) and the whole
sign-off run of that layout (``build/signoff-freeze/mlat_chip``)::

    make layout-review RESULTS_DIR=build/layout-freeze SIGNOFF_DIR=build/signoff-freeze/mlat_chip

By default the target reads ``build/layout`` and ``build/signoff/mlat_chip``. It writes its
reports to ``build/layout-review`` in about a minute, with up to three timing sessions side by side
under ``make -j3``. Every report is made again on each call, and the target never starts a layout
step. ``make layout-review-bad`` shows the path summary stopping on a timing report whose path has
lost its slack line (``tests/cases/review_path_no_slack.rpt``).

Cell density
------------

The core is cut into bins of 50 um from its lower left corner. A bin's free area is the row area
in it, less the macros and the hard placement blockages (the SRAM halos and the northeast
keep-out). A bin with less than a quarter of its area free is left out of the peak and the
distribution, because a sliver of row makes its ratio meaningless. The cell area counts every
standard cell but fill, decap and spare cells (the kit has no tap cell). Pins are the input and
output pins of those cells that are on a net, each counted in the bin of its cell's centre. The
central mass is the set of judged bins whose cell density is above 30%.

.. list-table:: Density of the routed layout of ``freeze``
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells counted, over the free rows
     - 1.634 mm2 over 4.032 mm2 (40.5%)
   * - Left out
     - decap 2.296 mm2, fill 0.089 mm2, spare cells 0.013 mm2
   * - Judged bins
     - 1,681
   * - Peak bin
     - 85.4%, at (1137, 2340) um
   * - Median bin
     - 51.1%
   * - Bins over 70%, 80%, 90%
     - 403, 14, 0
   * - Central mass
     - 1,052 bins, 2.480 mm2 of free rows (61.5%), holding 96.3% of the cell area at 63.5%
   * - Outside the mass
     - 629 bins, 1.538 mm2 of free rows at 3.7%
   * - Pin peak
     - 35.6 per 100 um2, at (2187, 2390) um, in a bin at 80.2%
   * - Pins, mass and whole core
     - 13.3 and 8.4 per 100 um2
   * - Bins over 20 and 25 pins per 100 um2
     - 101 and 18

.. figure:: layout-review/density.png
   :width: 420

   Cell density of each 50 um bin, from 0 (blue) to 100% (red). Dark grey bins hold no free row,
   light grey ones less than a quarter.

The empty bands are rows that the logic does not need. Four judged bins in five hold either 50 to
80% (841 bins) or less than 10% (526), and only 103 lie between 10 and 30%. No bin exceeds 90%, and
the 14 bins over 80% are scattered from x = 387 to 2,387 um and y = 490 to 2,390 um, one of them in
the channel between the west strips. Cell and pin density go together (correlation 0.91 over the
judged bins), and the pin peaks are bins of small gates (the peak bin holds mostly ``a21oi_1``,
``o21ai_1`` and ``nand2_1``).

Clocks
------

Each corner was timed in one session in mode ``func``, where every clock is defined, with the
corner's Liberty views and parasitics as sign-off reads them and without the OCV derate, so that
the figures are the trees' own delays. A latency is the arrival at a register's clock pin after
the clock's edge at its port, pad included. Registers are grouped by the port edge that clocks
them: the five low-half capture flops of each ADC channel sit behind an inverter and take the
falling edge. The SRAM clock pins are listed apart, because they are clocked ahead of the flops on
purpose. The eight scan lockup latches are left out. Skew is the latest minus the earliest latency
of a group.

.. list-table:: Clock latency, min to max, and skew in ns
   :header-rows: 1

   * - Clock, registers
     - Pins
     - slow 1.08 V 125 C
     - typ 1.20 V 25 C
     - fast 1.32 V -40 C
   * - ``clk``, flops
     - 13,574
     - 2.67 to 3.14, 0.466
     - 1.69 to 1.96, 0.266
     - 1.15 to 1.30, 0.149
   * - ``clk``, SRAM clock pins
     - 12
     - 1.49 to 1.73, 0.245
     - 0.95 to 1.10, 0.147
     - 0.65 to 0.74, 0.089
   * - ``adc0_clk``, rising
     - 116
     - 1.37 to 1.45, 0.086
     - 0.84 to 0.90, 0.054
     - 0.55 to 0.58, 0.033
   * - ``adc0_clk``, falling
     - 5
     - 2.05 to 2.15, 0.100
     - 1.31 to 1.36, 0.058
     - 0.85 to 0.89, 0.033
   * - ``adc1_clk``, rising
     - 116
     - 1.38 to 1.44, 0.064
     - 0.86 to 0.90, 0.042
     - 0.57 to 0.59, 0.027
   * - ``adc1_clk``, falling
     - 5
     - 2.11, 0.000
     - 1.35, 0.000
     - 0.89, 0.000
   * - ``adc2_clk``, rising
     - 116
     - 1.21 to 1.30, 0.098
     - 0.76 to 0.81, 0.054
     - 0.50 to 0.53, 0.030
   * - ``adc2_clk``, falling
     - 5
     - 1.91, 0.000
     - 1.22, 0.000
     - 0.80, 0.000
   * - ``adc3_clk``, rising
     - 116
     - 1.37 to 1.38, 0.011
     - 0.86 to 0.87, 0.007
     - 0.57 to 0.58, 0.005
   * - ``adc3_clk``, falling
     - 5
     - 2.06, 0.006
     - 1.32 to 1.33, 0.004
     - 0.87, 0.003
   * - ``spi_sclk``
     - 103
     - 1.37 to 1.39, 0.028
     - 0.86 to 0.88, 0.017
     - 0.57 to 0.58, 0.011
   * - ``rec_clk``, at its port
     - none
     - 6.88
     - 4.21
     - 2.90

At every corner the earliest ``clk`` flop is one of the record queue's read-data registers and the
latest one is in the register file. Every SRAM clock pin arrives at least 0.94 ns (slow) and 0.41 ns (fast) before the
earliest flop of ``clk``. The timer's own ``report_clock_skew`` gave 0.87 ns for ``clk`` at the
fast corner, because it takes an SRAM clock pin as the capture and adds the 0.25 ns uncertainty,
and 0.53 to 0.57 ns for the ADC clocks, because it pairs the falling-edge flops with the rising
ones. Those figures are not skews of the trees.

Worst paths
-----------

The paths are those of the sign-off run's own reports at the slow corner (setup, with recovery and
the bounded paths) and the fast corner (hold), with parasitics and 5% OCV. Each mode's worst slack
in the report was checked against the worst slack that the run recorded for it. Latencies, cell
delays and check times are in ns.

.. list-table:: Worst setup paths, slow corner
   :header-rows: 1

   * - Modes
     - Slack
     - From, to
     - Main stages
   * - ``func``, ``bist``
     - 1.536
     - ``u_slot_pool.detect_origin[18]`` to ``u_slot_pool.class_claim[1]``
     - launch ``clk`` 3.16; 32 cells in 6.21, the largest an ``inv_1`` of 0.36; heaviest net 53 fF; capture ``clk`` 2.85; setup 0.34
   * - ``func``, ``bist``
     - 1.540
     - ``u_slot_pool.detect_origin[18]`` to ``u_slot_pool.class_lost[1]``
     - as above, 6.20
   * - ``func``, ``bist``
     - 1.717
     - ``g_channel[3]...u_buffer.committed_sn[4]`` to ``u_slot_pool.record_selected``
     - launch ``clk`` 3.17; 29 cells in 5.79, the largest a ``buf_1`` of 0.54; heaviest net 84 fF; capture ``clk`` 2.63; setup 0.34
   * - ``shift``, ``capture``
     - 3.203
     - ``u_reg_file.irq`` to port ``irq``
     - bounded to 8.5 ns without clock latency; flop 0.81, output pad into 5 pF 3.84
   * - ``shift``, ``capture``
     - 3.766
     - port ``rst_n`` to ``g_channel[0]...u_buffer.bank1_q[26]``, reset pin
     - bounded to 8.5 ns; 20 cells of the reset tree in 4.46, the largest a ``buf_1`` of 0.43; recovery 0.27
   * - ``shift``, ``capture``
     - 3.766
     - port ``rst_n`` to ``g_channel[0]...u_buffer.bank1_q[27]``, reset pin
     - as above

.. list-table:: Worst hold paths, fast corner, the same in all four modes
   :header-rows: 1

   * - Slack
     - From, to
     - Main stages
   * - 0.113
     - ``u_slot_pool.g_channel[2].u_entry.second_stamp[14]`` to ``u_slot_pool.g_channel[0].u_entry.first_stamp[15]``, scan input
     - launch ``clk`` 1.14; clock to output 0.15; capture ``clk`` 1.30; hold -0.10
   * - 0.114
     - ``u_reg_file.compand_base[44]`` to ``u_reg_file.compand_slope[32]``, scan input
     - launch ``clk`` 1.16; clock to output 0.14; capture ``clk`` 1.33; hold -0.09
   * - 0.114
     - ``g_channel[1]...u_cfar.history[44]`` to ``g_channel[0]...u_cfar.window[123]``, scan input
     - launch ``clk`` 1.12; clock to output 0.13; capture ``clk`` 1.26; hold -0.09

Instance names are shortened by their common ``u_core.`` prefix and, where marked, the channel's
``u_channel`` level. The ``func`` and ``bist`` lists are the same, and so are those of ``shift``
and ``capture``, whose ``clk`` paths have at least 7.99 ns. Every hold path is a scan connection
from one flop's output to the next flop's scan input, met by the 0.1 ns hold margin of the route
stage. Wire delay is under 0.01 ns on every path above. The worst setup paths are deep logic in the
slot pool with short nets, so they would gain nothing from a different spread of the cells.

Placement density
-----------------

``PLACE_DENSITY`` is 0.7, chosen over 0.5 and 0.6 in run ``place-53pct``.
These results give no reason to change it:

- Congestion. The global route of this layout ended with 11 tracks over on 11 gcell edges, all
  with free tracks, and Metal2 27% used. Its tightest area, (1224, 1483) to (1253, 1512) um at the
  northeast corner of the west arm, spans four bins of 69 to 80% cells and 18 to 22 pins per
  100 um2, above the mass's 63.5% and 13.3. There the wires round the arm meet the arm's own
  channel logic. A lower density spreads the whole mass, and at 0.6 the placer pushed logic into
  the channel mouths, which raised the placement's overflow estimate from 109,533 to 148,750
  tracks. Should a new layout overflow there, a partial blockage at the arm's corner is the
  remedy, not a lower density.
- Timing. The worst setup slack is +1.536 ns on logic depth, not on wires.
- IR drop. The worst static drop, 1.05% on VDD at (2005, 1962) um and 1.10% on VSS at (2082,
  1950) um, lies in bins of 73% and 66%, against a limit of 1.6% at the workload's power.

Not checked
-----------

- The clock table is of mode ``func`` only. In ``shift`` and ``capture`` every domain is switched
  to ``clk``, and those trees were not measured apart.
- The pin density counts each pin at its cell's centre, so a bin edge can move a pin by one bin.
- The routing congestion was read from the route log and report of the layout run and not
  measured again on the routed wires.
