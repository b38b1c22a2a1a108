Decoder slot count and first synthesis
======================================

The first synthesis of the full RTL, with five decoder slots, gave 79,840 cells, of which 14,100
are flops, against the plan's estimate of 32,000. Each receive channel alone comes to about 8,400
cells against the 3,800 of the plan. Most of the difference is state that the processing rules
need in every channel: the 21-cell CFAR history (273 flops), the 200-sample above-threshold
history of the preamble match (201), the 20-sample chip-sum window (160) and the 24-sample edge
window (192). The synthesized netlist is within the specification's size bound of 1.5 times
64,000 cells.

``N_SLOTS`` is the value from 4 to 6 nearest 32,000 cells among those that lose no detection in
the dense-garble workload. Every value is above 32,000, so the choice is the smallest value whose
workload run shows no slot drop. The workload run was repeated with each value.

.. list-table::
   :header-rows: 1

   * - ``N_SLOTS``
     - ``slot_drops``
     - ``redecode_cycles``
     - Cells after synthesis
   * - 4
     - 0
     - 374
     - 77,432
   * - 5
     - 0
     - 374
     - 79,840
   * - 6
     - 0
     - 374
     - not synthesized

Four slots suffice because an overlapping reply takes its channel's job entry, not a slot, so
each channel holds at most one slot at a time except for the 64 samples in which a finished slot
waits for a late overlap. ``N_SLOTS`` is 4 from commit 71b7c0e on.

.. code-block:: text

   cells     area (um2)   (synthesis, N_SLOTS = 4, slow corner)
   77432     4029746.5    all
   72705     3983885.7    without buffers and ties
   13753      673817.4    flops
   10         1502119.5   macros
   88         1267200.0   pads
   setup WNS -0.148 ns, TNS -0.213 ns
