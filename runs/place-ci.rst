Placement of the current netlist from a clean checkout
======================================================

This run is the continuous-integration path (``make ci-layout ci-early ci-check-bad``) on a clean
clone at commit c0f51dd, with an empty home folder: synthesis, floorplan, power grid, scan and
placement, the placed timing reports, the floorplan check, equivalence of the placed netlist with
the RTL, and the early constraint check on the placed DEF. The netlist includes the reply-length
fix of DR-20, which added about 300 flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-53pct`` (commit aa2d08c)
     - This run
   * - cells after synthesis
     - 77,432
     - 80,834 (14,065 flops)
   * - utilization
     - 52.4%
     - 53.5% (cells 1.612 mm2, macros 1.502 mm2, core less keep-out 5.824 mm2)
   * - setup WNS / TNS, func and bist, slow corner
     - +0.722 / 0 ns
     - +0.944 / 0 ns
   * - hold WNS, slow / fast (ideal clocks)
     - -0.625 / -0.261 ns
     - -0.656 / -0.273 ns, at SRAM data pins, left for the clock tree
   * - SRAM read path
     - +1.161 ns
     - +1.014 ns
   * - scan chains
     - 8 of 1,719 to 1,720
     - 8 of 1,758 to 1,759, with lockup latches at domain changes
   * - floorplan check
     - 12 of 12
     - 12 of 12

The first attempt stopped at the flow's unconstrained-endpoint check on the eight chains' first
flops, which scan_in reaches in every mode once the chains are stitched; scan_in now keeps the
tester's share of the core period in func and bist. The equivalence check first reported a
difference everywhere, because the scan enable's input pad is a box, so the held port value never
reached the scan flops; the check's copies now replace that pad and the lockup latches by wires,
and the placed netlist proves equal to the RTL with scan_en held at 0.

Excerpts: ``place-ci/timing.txt``, ``place-ci/check.txt``, ``place-ci/synthesis.txt``.

The same path at commit 940a133, after the scan chains were ordered band by band and the west
strips moved one halo in, gave setup +1.014 ns (func and bist), hold -0.670 ns with ideal clocks,
52.7% utilization, 8 chains of 1,758 to 1,759 flops, 12 of 12 floorplan checks, an equivalent
placed netlist, and the early constraint check passing sdc (47 items), constrained (33) and
exceptions (3). The scan shift check passed on all eight chains of that netlist.
