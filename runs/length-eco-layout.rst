Overlap-length ECO on the queue-overflow layout
===============================================

Run ``length-eco-layout`` laid the overlap-length change on release 1.2's queue-overflow layout
with the functional ECO stage of commits 1ff444c and 8ec8109 (``make length-eco-gds`` with the
start database of release 1.2's run and eight threads). The plan paired 72.3% of the new netlist's
gate outputs with start nets and found 176 registers added, 312 removed and 20 changed. The
queue-overflow bit's spare flop was paired with its register, and all 860 spare cells, with the
earlier ECO's 20 cells and nets and their wires, are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added
     - 1,793 (the plan's 1,688 and 105 repair cells)
   * - cells removed
     - 3,278 (2,957 gates and 312 registers that the change leaves driving nothing, 9 idle scan buffers)
   * - start cells moved or resized
     - 0
   * - router markers, antenna violations
     - 0, 0
   * - scan chains
     - 1,741 and 1,742 flops, none ending on a synchronizer's first stage
   * - timing rounds
     - 2 (the first repaired 6 misses)

Sign-off's checks ``frozen``, ``equiv`` and ``slack`` pass on the result (``--only``, so the verdict
reads SIGNOFF PARTIAL). The frozen check finds no change outside the stage's exceptions and no
exception without a change. The worst setup slack is +0.389 ns, on the new path from a channel's
newest sample to its band count, and the worst hold +0.095 ns at the fast corner, on an unchanged
scan connection. The routed layout check fails nothing (84 whole spare groups, farthest flop 185
um, keep-out empty), the scan shift passes through all 8 chains, the reset check passes on the
patched RTL, and the final netlist is proved equal to the patched RTL with ``scan_en`` held at 0.

Not run on this layout: the whole sign-off (drc with the kit's extra rules, lvs, power, ir,
electrical, crossings and the rest), the IR bound, gate-level simulation and the hand-off views.
The goals on cells added and removed are written by the stage from its own counts, so they hold
the result to itself; the plan alone gives 1,688 and 3,269. The router rewired nets that the stage
did not touch (sign-off counts 7,271 nets rerouted against the stage's 3,160). One start path lost
31 ps because a new flop joined its clock leaf, and start paths that change without being new are
not repaired.
