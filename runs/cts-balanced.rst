Balanced clock tree and forwarded record port
=============================================

This run rebuilt the floorplan, placement and clock tree in ``build/layout`` with ``make -o
build/synth/mlat_chip.v cts NUM_CORES=7``, on the netlist synthesized after the slot-pool change and
the constraints that bound the scan output pads in func and bist. Routing was not started, because
global routing of the new tree overflows at every layer adjustment that was tried.

Register skew
-------------

With a skew limit of 0.35 ns the tree and the timing repair after it spent skew on purpose up to
that limit, and the flops of ``clk`` ended 0.52 ns apart at the slow corner. ``CTS_MAX_SKEW`` is now
0, which keeps the tree balanced and stops the repairs from moving it. The spread below is of the
rising-edge register clock pins of each domain, SRAMs left out, with 5% OCV, after all repairs of
the stage (``cts-balanced/register_arrivals.txt``).

SRAM clocks
-----------

The fast-corner goal for the SRAM clock advance was raised from 0.35 to 0.4 ns. The tap search
diverged on channel 1 at that goal, since each miss asked for an earlier tap further away whose
wire lost more than it gained, and the stage stopped. The search now times the three nearest taps
at each of four growing guesses and keeps the first that holds, or the best one. Both channel 1
banks still miss the fast goal (0.388 and 0.339 ns), so hold repair pads their inputs instead
(``cts-balanced/sram_clock.txt``).

Forwarded record port
---------------------

The first tree stacked nine delay cells on each of ``rec_data`` and ``rec_valid``, because hold
repair with both corners loaded compared the slow ``rec_clk`` with fast data. Timed one corner at a
time, the synthesized netlist also puts the forwarded edge about 2.5 ns late at the slow corner,
since the ``rec_clk`` pad was driven through two ``inv_1`` and a ``buf_2`` that also feed the
output port's logic. The clock tree stage now drives the pad from the divider register by a
``buf_8`` of its own, then adds delay cells before each data pad until the data lags the forwarded
rising edge by 0.15 ns at both corners, using the arrivals of each corner alone. Those ports are
then kept out of hold repair, here and in the routing stage. The fast corner binds, because the
pad rises about 0.5 ns slower than it falls and OCV on the 1.7 ns pad path is not shared
(``cts-balanced/forwarded.txt``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree (``cts-first``)
     - This run
   * - flop clock arrival spread, slow / fast
     - 0.523 / 0.277 ns
     - 0.286 / 0.214 ns
   * - port registers of ``clk``, spread slow / fast
     - 0.216 / 0.154 ns
     - 0.178 / 0.128 ns
   * - ADC and SPI registers, largest spread
     - 0.089 ns
     - 0.112 ns (``spi_sclk``, slow)
   * - SRAM clock advance, slow / fast
     - 0.997 to 1.485 / 0.361 to 0.570 ns
     - 1.106 to 1.920 / 0.339 to 0.737 ns
   * - setup WNS after repair, placement parasitics
     - -1.933 ns (``scan_out``)
     - +1.231 ns
   * - hold WNS after repair, both corners
     - +0.100 ns
     - +0.100 ns (record port excluded)
   * - record port lag behind ``rec_clk``, slow / fast
     - +2.32 / +0.68 ns hold, 9 delay cells a port
     - 1.19 to 1.82 / 0.17 to 0.39 ns, 4 or 5 delay cells a port
   * - hold buffers
     - 782
     - 761 and 40 record delay cells

Hold repair began at -2.814 ns on the scan input of
``u_core.u_slot_pool.g_slot[0].u_slot.u_collector.entry_index[2][6]`` in func, which was not traced.

Global routing
--------------

The placement on the new netlist still reports 7% of the die over what detailed routing can fill,
with the peak at the northeast corner of the west arm (die 1,152 to 1,181 um in x, 1,555 to
1,598 um in y). Global routing of the tree with 100 rounds left overflow at every adjustment tried:

.. list-table::
   :header-rows: 1

   * - Adjustments, Metal1 to Metal5
     - Overflow (tracks)
     - Peak
   * - 0.8, 0.65, 0.5, 0.15, 0.15 (committed)
     - 147,587
     - 147%
   * - 0.8, 0.45, 0.35, 0.15, 0.15
     - 79,234
     - 147%
   * - 0.8, 0.3, 0.25, 0.1, 0.1
     - 31,599
     - 144%
   * - 0.6, 0.3, 0.25, 0.1, 0.1, channels 0.6, 0.5, 0.3
     - 27,494
     - 146%

The peak does not move with capacity. It lies where vertical wires must pass round the west arm,
whose strips block Metal2 and Metal4, beside the channel logic east of the strips. Cell density in
the 50 um bins there is 0.55 to 0.68, against up to 0.97 elsewhere, so the cause is through
traffic and not packing alone. A placement change (a partial blockage at the arm's corners, or less
logic pulled there) is needed before routing.

Not checked
-----------

No routing, extraction or sign-off was run. The record port lags are from placement parasitics.
The scan shift check was not run on the new netlist.
