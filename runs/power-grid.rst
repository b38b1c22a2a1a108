Power grid for the full-duty bound
==================================

Release 1.0 passed the IR bound at full resolver duty with no margin: at 1.25 times the 133.5 mW
of that case, VSS dropped 24.0 mV of its 24 mV budget and VDD 21.4 mV (``runs/ir-full-duty.rst``).
The drop lay in the pad feeds, the ring and the long TopMetal straps, and the VSS feeds cost 2 to
3 mV more than VDD's. The specification now holds a tenth of the budget for the pads' own current
and the corners other than typical, so the bound must stay within 1.8% (21.6 mV). The grid was
designed again from the current it carries (``doc/specification.rst``, Power grid), tried on
release 1.0's routed placement, and the base and the queue-overflow ECO were rebuilt with it (runs
``grid`` and ``grid-eco``). The RTL, the testbench and the pads are those of release 1.0.

Trials
------

``make ir-grid-trial`` removes the grid from a routed layout, builds it again from the ``PDN_*``
settings given to it, and solves both rails with the activity that ``make ir-bound`` wrote for
that layout. Each trial below ran on release 1.0's routed base (``6_final.def`` of run
``closure``) with its full-duty activity, the last through the target itself and the others with
the same solve called by hand while the target was written. Drops are at 1.25 times 133.5 mW:

.. list-table::
   :header-rows: 1

   * - Trial
     - Ring
     - TopMetal1 straps
     - TopMetal2 straps
     - Rail stacks
     - VSS feed
     - VDD (mV)
     - VSS (mV)
   * - release 1.0's grid, built again
     - 4 um
     - 2.2 at 75.6 um
     - 2.2 at 75.6 um
     - across the strap
     - Metal5
     - 21.41
     - 24.00
   * - both straps doubled
     - 5 um
     - 4.4 at 75.6 um
     - 4.4 at 75.6 um
     - 5 columns
     - Metal5
     - 13.88
     - 16.93
   * - wide TopMetal1, dense TopMetal2
     - 5 um
     - 10 at 75.6 um
     - 5 at 37.8 um
     - 5 columns
     - Metal5
     - 8.38
     - 11.42
   * - the same, 4 um ring
     - 4 um
     - 10 at 75.6 um
     - 5 at 37.8 um
     - 5 columns
     - Metal5
     - 8.61
     - 12.21
   * - the same, stacks across the strap
     - 5 um
     - 10 at 75.6 um
     - 5 at 37.8 um
     - across the strap
     - Metal5
     - 7.66
     - 10.79
   * - the same, VSS also fed on a top metal
     - 5 um
     - 10 at 75.6 um
     - 5 at 37.8 um
     - 5 columns
     - Metal5 and top metal
     - 8.38
     - 6.79
   * - released: 4.8 um TopMetal2 and ring
     - 4.8 um
     - 10 at 75.6 um
     - 4.8 at 37.8 um
     - 5 columns
     - Metal5 and top metal
     - 8.53
     - 7.10

Release 1.0's grid built again gives the same drop as its own layout, so the trials stand for
the layout. Wider straps take most of the drop away, as the derivation says. The ring matters
only where a feed meets it (0.2 mV on VDD, 0.8 mV on VSS for 1 um). Stacks across the whole
strap would save 0.7 mV, but they block Metal2 to Metal5 under the whole 10 um strap, so the
stacks keep the five columns of a 2.2 um strap. With the top-metal feed VSS drops 4.6 mV less and
falls below VDD. The released grid keeps TopMetal2 and the ring at 4.8 um, below the 5 um past
which the kit asks 5 um of spacing along long runs.

Rebuilt base
------------

Run ``grid`` rebuilt ``mlat_chip`` from the same synthesized netlist (80,781 cells) with the
released grid settings (commit 8ebefff). Global routing ended without overflow, as release 1.0's
did, and detailed routing left no marker. The grid's cost in routing resources, as the global
router counts them on the routed layouts of the two releases:

.. list-table::
   :header-rows: 1

   * - Layer
     - Release 1.0 resources
     - Release 1.1 resources
     - Change
     - Usage after global routing (1.0, 1.1)
   * - Metal1
     - 957,927
     - 955,824
     - -0.2%
     - 3.07%, 3.16%
   * - Metal2
     - 1,579,691
     - 1,580,382
     - 0.0%
     - 26.99%, 26.95%
   * - Metal3
     - 1,879,853
     - 1,879,814
     - 0.0%
     - 21.66%, 21.87%
   * - Metal4
     - 1,587,369
     - 1,588,060
     - 0.0%
     - 17.20%, 17.19%
   * - Metal5
     - 2,214,408
     - 2,189,559
     - -1.1%
     - 8.07%, 8.14%

At global route the worst setup slack was +1.957 ns after the route's repair (release 1.0:
+2.007 ns), and hold repair reached its 0.1 ns margin in both. The congestion report's tightest
area lay at the same place, (2,174, 2,376) um, at 99% of what detailed routing can fill, and no
area was above 100%, so detailed routing started on the new grid without a change.

The wider straps cost Metal2 to Metal4 nothing, because the rail stacks keep their five columns.
Metal5 loses 1.1%: five TopVia1 columns at 0.84 um need a 4.2 um landing where the 2.2 um strap
had two. Metal5 is the least used layer, so this was accepted.

Every project check passed on the routed layout (``make layout-check-routed``, ``make dft``)::

   check_layout: PASS utilization: 53.3% (cells 1.650 mm2, macros 1.502 mm2, over 5.919 mm2), target 53%
   check_layout: PASS scan chains: 8 chains of 1758 to 1759 flops
   check_layout: PASS spare groups: 86 whole groups of 8 cells, 14070 flops, farthest 185 um
   check_layout: PASS spare reserve: with spare_68 for u_core.u_reg_file, spare_69 for u_core.u_record_queue used, farthest 185 um
   check_layout: PASS decap coverage: decap 2.293 mm2 (96.3% of filler area), plain fill 0.088 mm2
   PASS scan shift: 8 chains
   PASS reset: every control output known for 400 cycles after reset

The spare step placed 86 groups where release 1.0's placement took 76, since it places groups
until every flop has one within reach on the placement it is given.

The whole sign-off (``build/signoff-grid``, work tree at commit 8ebefff, ``--record``) passed 28
checks, with only the mutant bar open on its pending row (``runs/grid/signoff.txt``):

.. code-block:: text

   PASS  slack        84 of 84 items passed, 501 s
   PASS  drc          3 of 3 items passed, 3299 s
   PASS  ir           2 of 2 items passed, 3403 s
   OPEN  mutants      1 of 2 items passed, 3659 s
   PASS  lvs          25 of 25 items passed, 4351 s
   SIGNOFF OPEN mlat_chip (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

``make ir-bound`` on the routed layout (``build/ir-bound/layout/ir_bound.txt``)::

   Power (mW)                     workload   resolver with reads
     whole core                      74.67      80.64     133.35
   Static drop, full duty               1x      1.25x      limit
     VDD (mV)                         7.14       8.92      21.60
     VSS (mV)                         5.72       7.15      21.60
   Current density at the bound      worst      limit  where
     Metal5, ring and feeds           0.13       2.00  mA/um, VSS feed at (334, 2114) um
     TopVia1, ring and feeds          0.16       1.40  mA/cut, VSS via at (2794, 982) um
     TopMetal1, ring and feeds        2.11      15.00  mA/um, VDD ring at (326, 2636) um
     TopMetal1, straps                1.36      15.00  mA/um, VSS strap at (653, 343) um
     TopVia2, ring and feeds          1.11      10.00  mA/cut, VDD via at (1069, 328) um
     TopMetal2, ring and feeds        1.98      16.00  mA/um, VDD ring at (999, 329) um
     TopMetal2, straps                2.04      16.00  mA/um, VSS strap at (343, 2093) um
   PASS ir-bound: both nets within 1.8% at 1.25 times the full-duty power, and the top shapes within the current limits

.. image:: power-grid.png
   :width: 600
   :alt: static drop at 1.25 times the full-duty power on the release 1.1 grid, VDD and VSS

The worst cells now lie at (1,728, 956) um on VDD, above the south SRAM strips, and at (2,067,
1,837) um on VSS, still in the north-east, where release 1.0's worst cells were. The current
density is set per layer from the kit's DC limits. A wire's current is taken over the width of
the widest grid shape that holds it, and each of the solver's via resistors gets its share of its
array's cuts. The third case of ``make ir-bound-bad`` reports the same solve against limits a
hundred times lower (``tests/cases/ir_bound_low_limits.lef``), and fails on every layer. That case
was run on its own with the target's command; the whole target, whose first case solves the grid
again from one pad, was not run on this layout.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - release 1.0 (``closure``, ``ir-full-duty``)
     - release 1.1 (``grid``)
   * - full-duty bound, VDD, 1x and 1.25x
     - 1.43%, 1.78%
     - 0.60%, 0.74%
   * - full-duty bound, VSS, 1x and 1.25x
     - 1.60%, 2.00%
     - 0.48%, 0.60%
   * - workload (sign-off ``ir``), VDD, 1x and 1.25x
     - 1.04%, 1.30%
     - 0.40%, 0.50%
   * - workload (sign-off ``ir``), VSS, 1x and 1.25x
     - 1.10%, 1.38%
     - 0.34%, 0.43%
   * - setup, slow corner, func and bist
     - +1.850 ns
     - +1.954 ns
   * - setup, slow corner, shift and capture
     - +3.085 ns
     - +3.301 ns
   * - hold, fast corner, every mode
     - +0.108 ns
     - +0.105 ns
   * - core power, workload (sign-off)
     - 80.18 mW
     - 79.95 mW
   * - wire length
     - 5.081 m
     - 5.094 m
   * - standard-cell area, utilization
     - 1.647 mm2, 53.2%
     - 1.650 mm2, 53.3%
   * - spare groups, farthest flop
     - 76, 183 um
     - 86, 185 um

ECO
---

Run ``grid-eco`` laid the queue-overflow ECO on the grid base with its unchanged script
(``make eco-gds``). It took the same ten spare cells (``spare_68_0``, ``_2`` to ``_6``;
``spare_69_0``, ``_1``, ``_6``, ``_7``), added, removed and moved no cell, routed 23 nets again
with no router marker (sign-off's frozen check counts 30 rerouted nets, 31 in release 1.0), and put the ECO flop in scan chain 6, now between
``rec_bits[111]`` and ``rec_syndrome[6]`` of the resolver's back end, since the chains were
stitched again on the new placement. ``make eco-check eco-dft`` passed: 14,071 scan flops, one through the ECO's scan mux,
chains of 1,758 to 1,759, 84 whole groups left and every flop within 185 um of one. The new paths,
timed on the ECO's own extraction (``make eco-timing``), have +3.380 ns of setup at the slow
corner and +0.130 ns of hold at the fast corner (+3.273 and +0.142 ns in release 1.0).

A partial sign-off of the ECO (``runs/grid-eco/signoff-partial.txt``) passed frozen (11 of 11),
equiv, antenna, placement, grid, parasitics, slack and the timing checks, and wrote the ECO's
figures to ``runs/signoff.csv``: setup +1.954 ns and hold +0.105 ns. Its goals check could not
judge the bench's goals, which that run left out. The ECO's whole sign-off, with the release
bars, runs in the release run.

Review
------

The new grid was reviewed on this layout (``doc/design_review.rst``, Power grid of release 1.1).
Three findings stand:

- PG-1: the kit asks a slit in metal wider than 30 um (Slt.c, one of its extra rules). The new
  south VSS TopMetal1 feed pieces are up to 38.2 um wide (53.7 by 38.2 um), and feeds kept from
  release 1.0 are as wide (Metal5 VSS feeds 35.3 to 38.2 um, west and east VDD TopMetal2 feeds
  47.1 um). Sign-off leaves the extra rules out. The routed layout check now judges every supply
  wire against 30 um and fails on 12 of them (10 on release 1.0's layout). The feeds should be
  drawn as fingers of at most 25 um. Listed (``signoff/pending``, ``feed-slits``).
- PG-2: the tenth of the budget held by the 1.8% criterion does not by itself cover the hot
  corner. At 125 C the kit's parasitic resistance model (TC1 3.53e-3 per K) raises the grid's
  resistance by 35%, and the current at 1.08 V is about 0.9 times the typical, so the bound of
  this grid would read about 8.92 x 1.35 x 0.9 = 10.9 mV (0.91%), still within 2%. A grid exactly
  at 1.8% would reach about 2.2%.
- PG-3: fill does not fit the 14.1 um gaps between TopMetal2 straps, so 110 of 484 windows of
  200 um hold 24.0% TopMetal2 against the technology LEF's 25%. The kit's global rule passes.

Not checked
-----------

- The trials and the bound are static solves at the typical corner without the pads' own
  current. The tenth of the budget held for those is an allowance that no solve confirms, and
  the hot-corner figure above is an estimate.
- The current density is judged on the grid's shapes on Metal5 and above. The rails and their
  stacks carry microamperes and are not judged.
- The kit's extra DRC rules were not run, as in release 1.0.
