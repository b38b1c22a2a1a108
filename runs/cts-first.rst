First clock tree
================

This run took the 53% placement through the new scan order, the spare-cell
groups and the clock tree stage (``make cts``), on the synthesized netlist
from before the slot-pool change. The settings differ from the committed ones
in one point: it ran on 5 threads in ``build/layout-cts35``. The committed
flow then takes its skew limit of 0.35 ns from it.

Scan order
----------

Each chain now starts with its falling-edge flops (the 20 DDR low-half flops,
all in chain 0), and a lockup latch (``sg13g2_dllrq_1``, reset tied high,
opened by the leaving flop's clock) stands wherever a chain passes between
clock domains on the same edge. Chain 0 got 7 latches and chain 7 one
(``scan_order.txt``). The scan shift check passed chains 0, 4, 6 and 7. Chains
1, 2, 3 and 5 failed as they did before this change, on the read-side reset
synchronizers that ``capture_reset_q`` resets during shift. The RTL fix for
that is newer than the netlist, so the check must be run again after the next
synthesis (``scan_shift.txt``).

Clock tree
----------

The SRAM clock pins (24 on 10 macros) are taken off the core clock before the
tree is built. Afterwards each SRAM gets a buffer beside its clock pins, fed
from the nearest tree buffer that arrives early enough, and the choice moves
up the tree until the advance over the SRAM's own input flops holds at both
corners (``sram_clock.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
   * - setup WNS / TNS, func and bist, slow
     - +0.722 / 0 ns
     - -1.933 / -12.35 ns (7 ``scan_out`` ports only)
   * - hold WNS, slow / fast
     - -0.625 / -0.261 ns (ideal clocks)
     - +0.213 / +0.100 ns
   * - hold into SRAM pins
     - -0.625 ns
     - +0.174 ns
   * - SRAM read path
     - +1.014 ns
     - +1.908 ns
   * - SRAM clock advance, slow / fast
     - none
     - 0.997 to 1.485 / 0.361 to 0.570 ns
   * - flop clock latency, slow
     - ideal
     - 2.96 to 3.80 ns (tree builder, before repair)
   * - hold buffers
     - none
     - 782
   * - spare groups
     - none
     - 82 groups of 8 cells, every flop within 200 um

Open points
-----------

The ``scan_out`` ports miss setup by up to 1.93 ns in func and bist. Their
output delay counts from the clock at the pad, and the path carries the whole
tree latency of about 3.1 ns plus the output pad. Port budgets must count from
the mean clock arrival at the registers for these ports to close.

Hold repair started from -2.99 ns at ``rec_data`` and ``rec_valid``. That
figure mixes the slow clock of ``rec_clk`` with fast data in one session with
both corners loaded, so the buffers that repair put on those outputs must be
checked with one corner at a time.

The register skew is not yet measured apart from the SRAMs, whose advance
the skew reports count in. Routing, extraction and sign-off have not been run
on this tree.
