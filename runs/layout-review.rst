Layout review of the closure pass
=================================

The picture of the layout shows the standard cells in one mass around the centre, with empty
rows along the north edge, in the northwest, around the west SRAM strips and in the southeast.
This review measures that mass, the clock trees and the worst paths, so that you can judge the
placement density from figures and not from the picture. It read the routed layout of run
``closure`` (``build/layout``, rebuilt after the output-hold and PPS changes from the RTL of
commit 26141fe; its DEF is the one that sign-off judged) and the sign-off run of that layout
(``build/signoff-closure2``, with its ``report.json``)::

    make layout-review SIGNOFF_DIR=build/signoff-closure2

By default the target reads ``build/layout`` and ``build/signoff/mlat_chip``. It writes its
reports to ``build/layout-review`` in about a minute, with up to three timing sessions side by side
under ``make -j3``. Every report is made again on each call, and the target never starts a layout
step. ``make layout-review-bad`` shows the path summary stopping on a timing report whose path has
lost its slack line (``tests/cases/review_path_no_slack.rpt``).

Against the frozen pass
-----------------------

The ``freeze`` figures are those of the earlier review of run ``freeze`` (``build/layout-freeze``,
sign-off run ``build/signoff-freeze/mlat_chip``). The ``closure`` figures are explained in the
sections below.

.. list-table:: ``freeze`` and ``closure``
   :header-rows: 1

   * - Figure
     - ``freeze``
     - ``closure``
   * - Standard cells over the free rows
     - 1.634 mm2 (40.5%)
     - 1.637 mm2 (40.6%)
   * - Peak bin, median bin
     - 85.4%, 51.1%
     - 88.7%, 50.9%
   * - Bins over 70%, 80%, 90%
     - 403, 14, 0
     - 395, 14, 0
   * - Central mass, share of the free rows
     - 1,052 bins, 61.5%
     - 1,064 bins, 62.4%
   * - Central mass, cell density and share of the cell area
     - 63.5%, 96.3%
     - 63.2%, 97.2%
   * - Pin peak, per 100 um2
     - 35.6
     - 29.5
   * - Bins over 20 and 25 pins per 100 um2
     - 101 and 18
     - 103 and 24
   * - ``clk`` flop skew, slow, typ, fast (ns)
     - 0.466, 0.266, 0.149
     - 0.371, 0.212, 0.133
   * - Worst setup slack, ``func`` and ``bist`` (ns)
     - 1.536
     - 1.850
   * - Worst setup slack, ``shift`` and ``capture`` (ns)
     - 3.203
     - 3.085
   * - Worst hold slack (ns)
     - 0.113
     - 0.108
   * - Global route, tracks over, on gcell edges
     - 11, on 11
     - 6, on 6
   * - Worst static drop, VDD and VSS
     - 1.05% and 1.10%
     - 1.04% and 1.10%

Cell density
------------

The core is cut into bins of 50 um from its lower left corner. A bin's free area is the row area
in it, less the macros and the hard placement blockages (the SRAM halos and the northeast
keep-out). A bin with less than a quarter of its area free is left out of the peak and the
distribution, because a sliver of row makes its ratio meaningless. The cell area counts every
standard cell but fill, decap and spare cells (the kit has no tap cell). Pins are the input and
output pins of those cells that are on a net, each counted in the bin of its cell's centre. The
central mass is the set of judged bins whose cell density is above 30%.

.. list-table:: Density of the routed layout of ``closure``
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells counted, over the free rows
     - 1.637 mm2 over 4.032 mm2 (40.6%)
   * - Left out
     - decap 2.296 mm2, fill 0.089 mm2, spare cells 0.010 mm2
   * - Judged bins
     - 1,681
   * - Peak bin
     - 88.7%, at (1087, 740) um, a bin with 765 um2 of free rows
   * - Median bin
     - 50.9%
   * - Bins over 70%, 80%, 90%
     - 395, 14, 0
   * - Central mass
     - 1,064 bins, 2.517 mm2 of free rows (62.4%), holding 97.2% of the cell area at 63.2%
   * - Outside the mass
     - 617 bins, 1.501 mm2 of free rows at 2.9%
   * - Pin peak
     - 29.5 per 100 um2, at (1437, 2190) um, in a bin at 74.5%
   * - Pins, mass and whole core
     - 13.2 and 8.4 per 100 um2
   * - Bins over 20 and 25 pins per 100 um2
     - 103 and 24

.. figure:: layout-review/density.png
   :width: 420

   Cell density of each 50 um bin, from 0 (blue) to 100% (red). Dark grey bins hold no free row,
   light grey ones less than a quarter.

The empty bands are rows that the logic does not need. Four judged bins in five hold either 50 to
80% (844 bins) or less than 10% (537), and only 80 lie between 10 and 30%. No bin exceeds 90%, and
the 14 bins over 80% are scattered from x = 837 to 2,487 um and y = 640 to 2,290 um. Cell and pin
density go together (correlation 0.91 over the judged bins), and the pin peak is a bin of small
gates (its most common cells are ``a22oi_1``, ``inv_1`` and ``nand2_1``).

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
     - 13,555
     - 2.51 to 2.88, 0.371
     - 1.58 to 1.79, 0.212
     - 1.07 to 1.20, 0.133
   * - ``clk``, SRAM clock pins
     - 12
     - 1.37 to 1.54, 0.171
     - 0.88 to 0.98, 0.097
     - 0.61 to 0.67, 0.060
   * - ``adc0_clk``, rising
     - 117
     - 1.36 to 1.45, 0.084
     - 0.84 to 0.89, 0.050
     - 0.55 to 0.58, 0.027
   * - ``adc0_clk``, falling
     - 5
     - 2.04, 0.001
     - 1.30, 0.001
     - 0.84 to 0.85, 0.001
   * - ``adc1_clk``, rising
     - 117
     - 1.78 to 1.95, 0.172
     - 1.10 to 1.21, 0.102
     - 0.72 to 0.79, 0.064
   * - ``adc1_clk``, falling
     - 5
     - 2.52, 0.001
     - 1.60, 0.003
     - 1.04 to 1.05, 0.004
   * - ``adc2_clk``, rising
     - 117
     - 1.40 to 1.49, 0.090
     - 0.87 to 0.93, 0.058
     - 0.57 to 0.61, 0.038
   * - ``adc2_clk``, falling
     - 5
     - 2.12, 0.001
     - 1.36, 0.001
     - 0.89, 0.001
   * - ``adc3_clk``, rising
     - 117
     - 1.51 to 1.54, 0.036
     - 0.94 to 0.97, 0.029
     - 0.63 to 0.65, 0.023
   * - ``adc3_clk``, falling
     - 5
     - 2.25, 0.006
     - 1.45, 0.003
     - 0.95, 0.003
   * - ``spi_sclk``
     - 103
     - 1.44 to 1.47, 0.026
     - 0.90 to 0.92, 0.020
     - 0.59 to 0.61, 0.015
   * - ``rec_clk``, at its port
     - none
     - 6.76
     - 4.15
     - 2.86

Each ADC domain has 117 rising-edge flops, against 116 in ``freeze``, and ``clk`` has 13,555 flops,
against 13,574. At the slow and typical corners the earliest ``clk`` flop is the ``started``
register of the garble resolver's second front end and the latest one is in the sample buffer of
channel 1; at the fast corner the earliest is in the preamble detector of channel 2 and the latest
in the CFAR window of channel 3. Every SRAM clock pin arrives at least 0.96 ns (slow) and 0.40 ns
(fast) before the earliest flop of ``clk``. The tree of ``adc1_clk`` is now the latest and widest of
the four ADC trees: 1.78 to 1.95 ns at the slow corner, against 1.38 to 1.44 ns in ``freeze``.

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
     - 1.850
     - ``u_record_queue.read_pointer[0]`` to the SRAM ``u_record_queue.u_bank_high.u_macro``
     - launch ``clk`` 2.84; 23 cells in 4.47, the largest the launching ``sdfrbpq_1`` of 0.48 and a ``nand3b_1`` of 0.36; heaviest net 62 fF; capture ``clk`` at the SRAM clock pin 1.31; setup 0.56
   * - ``func``, ``bist``
     - 1.851
     - ``u_record_queue.read_pointer[0]`` to the SRAM ``u_record_queue.u_bank_low.u_macro``
     - as above
   * - ``func``, ``bist``
     - 1.950
     - ``u_slot_pool.detect_origin[49]`` to ``u_slot_pool.class_lost[3]``
     - launch ``clk`` 2.73; 30 cells in 5.85, the largest a ``sdfrbpq_1`` of 0.37 and an ``a221oi_1`` of 0.36; heaviest net 37 fF; capture ``clk`` 2.48; setup 0.34
   * - ``shift``, ``capture``
     - 3.085
     - port ``rst_n`` to ``g_channel[3]...u_buffer.packed_lanes[33]``, reset pin
     - bounded to 8.5 ns without clock latency; 29 cells in 5.09, the largest a ``buf_1`` of 0.40; heaviest net 124 fF; recovery 0.32
   * - ``shift``, ``capture``
     - 3.086
     - port ``rst_n`` to ``g_channel[3]...u_buffer.packed_lanes[38]``, reset pin
     - as above
   * - ``shift``, ``capture``
     - 3.086
     - port ``rst_n`` to ``g_channel[3]...u_buffer.write_data[36]``, reset pin
     - as above

.. list-table:: Worst hold paths, fast corner, the same in all four modes
   :header-rows: 1

   * - Slack
     - From, to
     - Main stages
   * - 0.108
     - ``g_channel[0]...u_cfar.window[126]`` to ``g_channel[0]...u_buffer.rd_rvalid``, scan input
     - launch ``clk`` 1.05; clock to output 0.14; capture ``clk`` 1.19; hold -0.09
   * - 0.112
     - ``g_channel[0]...u_cfar.window[39]`` to ``u_garble_resolver.g_front_end[0].u_front_end.receive_row[6]``, scan input
     - launch ``clk`` 1.06; clock to output 0.14; capture ``clk`` 1.19; hold -0.09
   * - 0.115
     - ``g_channel[0]...u_cfar.window[58]`` to ``u_garble_resolver.g_front_end[0].u_front_end.receive_row[7]``, scan input
     - launch ``clk`` 1.06; clock to output 0.14; capture ``clk`` 1.19; hold -0.09

Instance names are shortened by their common ``u_core.`` prefix and, where marked, the channel's
``u_channel`` level. The ``func`` and ``bist`` lists are the same, and so are those of ``shift``
and ``capture``, whose ``clk`` paths have at least 7.71 ns. The path from ``u_reg_file.irq`` to
port ``irq``, which led the ``shift`` and ``capture`` list of ``freeze`` at 3.203 ns, is no longer
among the three worst. Every hold path is a scan connection from one flop's output to the next
flop's scan input, met by the 0.1 ns hold margin of the route stage. Wire delay is under 0.01 ns
on every path above. The two worst setup paths are deep logic from the record queue's read pointer
to the enable pin of its SRAMs, captured at an SRAM clock pin that arrives 1.53 ns before the
launch; the third is deep logic in the slot pool. All have short nets, so they would gain nothing
from a different spread of the cells.

Placement density
-----------------

``PLACE_DENSITY`` is 0.7, chosen over 0.5 and 0.6 in run ``place-53pct``.
These results give no reason to change it:

- Congestion. The global route of this layout ended with 6 tracks over on 6 gcell edges, all
  with free tracks, and Metal2 27% used. Its tightest area, (2174, 2376) to (2203, 2405) um,
  spans four bins of 60 to 75% cells and 19 to 27 pins per 100 um2, against the mass's 63.2% and
  13.2. A lower density spreads the whole mass, and at 0.6 the placer pushed logic into the
  channel mouths, which raised the placement's overflow estimate from 109,533 to 148,750 tracks.
  Should a new layout overflow in one place, a partial blockage there is the remedy, not a lower
  density.
- Timing. The worst setup slack is +1.850 ns on logic depth, not on wires.
- IR drop. The worst static drop, 1.04% on VDD at (1924, 1962) um and 1.10% on VSS at (2079,
  1951) um, lies in bins of 60% and 78%, against a limit of 1.6% at the workload's power.

Not checked
-----------

- The clock table is of mode ``func`` only. In ``shift`` and ``capture`` every domain is switched
  to ``clk``, and those trees were not measured apart.
- The timer's own ``report_clock_skew`` was not run on this layout. On ``freeze`` its figures were
  not skews of the trees, because it takes an SRAM clock pin as the capture, adds the 0.25 ns
  uncertainty and pairs the falling-edge ADC flops with the rising ones.
- The pin density counts each pin at its cell's centre, so a bin edge can move a pin by one bin.
- The routing congestion was read from the route log and report of the layout run and not
  measured again on the routed wires.
