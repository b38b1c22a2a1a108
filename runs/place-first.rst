First placement on the 2.80 mm die
==================================

The first placement put the synthesized netlist (77,432 cells) on the smallest die that the pad
ring allows, 2.80 mm with a core of 2,125 um, with the SRAM arms, the southwest band, the record
queue and the northeast keep-out as the floorplan section of the specification gives them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - utilization
     - 70.0% (cells 1.588 mm2 after scan swap and repair, macros 1.502 mm2, core less keep-out 4.416 mm2)
   * - routing estimate
     - 27% of the die over capacity, peak over the upper record-queue SRAM, worst at the east mouth of channel 0's channel
   * - setup WNS / TNS, func and bist, slow corner
     - -3.751 ns / -93.69 ns (151 endpoints)
   * - hold WNS, slow / fast (ideal clocks)
     - -0.591 ns / -0.247 ns, worst at SRAM data pins
   * - 1P SRAM read path
     - -0.324 ns, one read-data register placed away from its pins

.. code-block:: text

   Startpoint: u_core.g_channel[3].u_channel.u_detect.holdoff[1]
   Endpoint:   u_core.g_channel[3].u_channel.u_detect.holdoff[6]
     3    0.10    1.48    1.32    4.65 v _064797_/Y (sg13g2_nand3_1)
     6    0.11    0.69    0.65    7.90 ^ _077091_/X (sg13g2_buf_1)
                                 -3.75   slack (VIOLATED)

Cause. The design is about 2.4 times the plan's estimate, so the core that the pad ring allows is
70% full before the clock tree, and the placer spreads high-fanout enables (the preamble match
enable loads about 120 snapshot flops) over long wires that no timing repair had yet buffered.

Fix. The die is set by the larger of the pad ring and the 53% outline, as the specification's
floorplan section allows, and the flow repairs timing after global placement and keeps each SRAM's
read-data registers at its pins. The next placement record gives the result.
