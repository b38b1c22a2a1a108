Functional ECO stage on a development change
============================================

Run ``eco-logic-dev`` tried the functional ECO stage (``flow/eco_netlist.py``,
``flow/eco_logic.tcl``) on a change whose result is known: the queue-overflow bit, synthesized from
its patched RTL and laid as new cells on release 1.2's routed base layout instead of on spare
cells. The stage of commits 74daac1 and adb2d1c ran with four threads.

The plan paired 74.3% of the new netlist's gate outputs with start nets, by structure and by
proof, and found 1 register added (``queue_overflow``), 1 changed (``reg_rdata[11]``) and none
removed. The stage's summary::

   cells_added            15
   cells_removed          12
   start_cells_moved      0
   fill_removed           27
   fill_added             39
   nets_rerouted          68
   route_markers          0

The new flop joined scan chain 3 with 26.6 um of scan wire, and chain boundaries moved so that the
chains hold 1,758 and 1,759 flops. The final netlist was proved equal to the patched RTL with
``scan_en`` held at 0 (``tools/logs/eco-logic-dev.txt``). The routed layout check failed no check,
with 86 whole spare groups and the farthest flop 185 um from one, and the scan shift passed through
all 8 chains. The new paths had +2.325 ns of setup and +0.389 ns of hold at the slow corner, and
+0.143 ns of hold at the fast one, in mode ``func``.

Not run: any sign-off check, DRC and LVS of the GDS, and gate-level simulation. The stage then had
no timing repair and no way to pair a register that the start database holds under another name,
such as the spare-built overflow bit of the queue-overflow ECO.
