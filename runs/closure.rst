Closure of the base chip
========================

Run ``closure`` rebuilt ``mlat_chip`` from synthesis on the frozen outline (die 3,128 um, core
2,453.28 x 2,449.44 um) after the two RTL changes that followed RTL freeze: the output hold in
``CONTROL[1]`` (commit 13e711e), which makes the record queue's full rule reachable, and the
channel's armed PPS edge detector (commit 26141fe), which the new ``pps`` run asked for. The
floorplan gained one spare group at the flops of the register file and one at the record queue,
which the queue-overflow ECO takes, so that every flop keeps a whole group within 200 um after
the ECO. Synthesis gave 80,781 cells (75,859 without buffers and ties) and 14,070 flops.

The layout routed with no overflow and no router marker, and every project check passed on it
(``make layout-check-routed``, the scan shift through all eight chains and the four-state reset
check on ``6_final.v``):

.. code-block:: text

   check_layout: PASS utilization: 53.2% (cells 1.647 mm2, macros 1.502 mm2, over 5.919 mm2), target 53%
   check_layout: PASS scan chains: 8 chains of 1758 to 1759 flops
   check_layout: PASS spare groups: 76 whole groups of 8 cells, 14070 flops, farthest 183 um
   check_layout: PASS spare reserve: with spare_68 for u_core.u_reg_file, spare_69 for u_core.u_record_queue used, farthest 183 um
   check_layout: PASS decap coverage: decap 2.296 mm2 (96.3% of filler area), plain fill 0.089 mm2
   PASS scan chain trace: 8 chains hold all 14070 scan flops
   PASS scan shift: 8 chains
   PASS reset: every control output known for 400 cycles after reset

The whole sign-off of that layout (``build/signoff-closure2``, from a clone at commit d874303)
passed 27 checks and failed two (``runs/closure/signoff.txt``):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2982 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2988 s
   FAIL  record       17 of 19 items passed, 0 s
           fail excepted_endpoints: 58904, recorded as 58880 (within 0.02)
           fail setup_slack_ns: 1.8504, recorded as 1.5355 (within 0.17)

The record moved because the layout changed: setup slack is 0.31 ns better and the four new
flops add 24 excepted endpoints. The figures were recorded again (``--only
parasitics,slack,exceptions,record --record``, commit 9c73a44).
The PPS fix moved the mutant draw. Its new survivor, ``pps_armed`` without its reset, can't be
reached by any input, because the reset synchronizer holds the reset for two ADC edges in which
the flop loads ``primed``'s 0, so the overall bar stays missed by one mutant and stands in
``signoff/pending`` (``runs/function-survivors.rst``).

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - ``freeze`` (52a59c1)
     - ``closure``
   * - setup, slow corner, func and bist
     - +1.536 ns
     - +1.850 ns
   * - setup, slow corner, shift and capture
     - +3.203 ns
     - +3.085 ns
   * - hold, fast corner, every mode
     - +0.113 ns
     - +0.108 ns
   * - static drop at the workload's power (VSS, the worse)
     - 1.10%
     - 1.10%
   * - core power, workload
     - 79.3 mW
     - 80.2 mW
   * - wire length
     - 5.119 m
     - 5.081 m
   * - standard-cell area, utilization
     - 1.647 mm2, 53.2%
     - 1.647 mm2, 53.2%
   * - mutants, all and control
     - 25 of 30, 16 of 20
     - 25 of 30, 16 of 20
   * - bench runs
     - 12
     - 12 (``queue`` and ``pps`` in, ``reset`` and ``core_reset`` folded into ``queue``)

The project's IR bound at full resolver duty (``runs/ir-full-duty.rst``) gives 1.78% on VDD and
2.00% on VSS at 1.25 times the 133.5 mW of that case, against 2%, so it passes with no margin.
Its drop lies in the pad feeds, the ring and the TopMetal straps. Widening the core straps and
the ring is the fix if a later change adds power; it was not made here, since the bound holds and
the change would need the whole flow and both sign-offs again.

Not checked in this run: the kit's extra DRC rules (``decks.extra_rules = false``), scan shift
with timing, and the lock, which a clone outside the project's own folder can't compare (the
work tree's runs compare it and pass).
