New base layout of release 1.3
==============================

Run ``base-1-3`` lays out the RTL of release 1.3 as a new base, from synthesis to GDS, lays the
queue-overflow ECO on it, and runs the project's checks on both and the whole sign-off on the
base. The RTL is that of run ``fault-mends`` at commit 3e0815d: the overlap-length rule and the
four mends. The layout scripts are those of release 1.2 with one mend, below. Everything ran in
the work tree with 6 threads for the layout and 8 for sign-off.

A new run was chosen over a functional ECO on release 1.2's database. The base flow takes 13
minutes from synthesis to GDS, the changes reach ten RTL files, and a new run gives the placer,
the tree builder and the router the whole change, where the functional ECO of run
``length-eco-layout`` had rerouted 7,271 nets around cells it could not move. The queue-overflow
bit stays what the requirements ask for, an ECO on spare cells and metal only.

Spare grid
----------

The first try (the RTL of commit 6bda6fa, before the mends) stopped in the clock tree stage, in
the spare-cell script, for 12 minutes with no output. A grid point inside a macro, its halo or
the keep-out was moved to its nearest flop by writing that flop's place into the loop's own x and
y, so the rest of the grid was shifted, and on this placement the column at x 2,469.5 um mapped to
a flop at the same x at every step, so the loop never ended. The site now has a variable of its
own (commit bb3863e), and the grid keeps its 250 um pitch. The flow then reached GDS in 13 minutes.

Layout
------

Synthesis gives 76,914 standard cells (73,259 without buffers and ties) and 13,934 flops, against
80,781 and 14,070 in release 1.2. Global routing has no overflow, and the router ends with 0
markers and no antenna violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run ``release-1-2``)
     - This run
   * - Setup at global route, func, slow
     - not recorded
     - +1.485 ns
   * - Setup, routed and extracted (sign-off), func and bist, slow
     - +1.874 ns
     - +1.249 ns
   * - Hold, routed and extracted (sign-off), fast
     - +0.104 ns
     - +0.098 ns
   * - Utilization (cells and macros)
     - 53.2% (cells 1.646 mm2)
     - 52.5% (cells 1.603 mm2)
   * - Spare groups, farthest flop
     - 86 whole, 185 um
     - 86 whole, 183 um
   * - Decap over the filler area
     - 96.2%
     - 96.5%
   * - Static drop at full resolver duty, 1.25 times, VDD and VSS
     - 0.68%, 0.59% of 133.4 mW
     - 0.66%, 0.58% of 131.9 mW

The worst setup path runs from a job entry's ``first_ready`` to the distance register of channel
3's resolver front end, a path of the overlap-length rule. The worst hold is a CFAR window flop
into the scan input of its neighbour at the fast corner, as in release 1.2.

``make layout-check-routed`` passes every check (``build/layout/reports/6_final_layout_check.txt``)::

   check_layout: PASS utilization: 52.5% (cells 1.603 mm2, macros 1.502 mm2, over 5.919 mm2), target 53%
   check_layout: PASS scan chains: 8 chains of 1741 to 1742 flops
   check_layout: PASS spare groups: 86 whole groups of 8 cells, 13934 flops, farthest 183 um
   check_layout: PASS spare reserve: with spare_82 for u_core.u_reg_file, spare_83 for u_core.u_record_queue used, farthest 183 um
   check_layout: PASS decap coverage: decap 2.343 mm2 (96.5% of filler area), plain fill 0.086 mm2
   check_layout: 0 checks failed

``make dft`` shifts through all 8 chains of the routed netlist and finds every control output
known after reset. ``make ir-bound`` passes at 1.25 times the full-duty power
(``runs/base-1-3/ir-bound.txt``)::

   Static drop, full duty               1x      1.25x      limit
     VDD (% of 1.2 V)                0.529      0.661      1.800
     VSS (% of 1.2 V)                0.460      0.575      1.800
   PASS ir-bound: both nets within 1.8% at 1.25 times the full-duty power, and the top shapes within the current limits

Queue-overflow ECO
------------------

``make eco-gds`` laid the ECO on the new base with the same stage as before: the two reserve
groups' spare cells reconnected, 23 nets routed again, 0 router markers. ``make eco-check`` passes
(84 whole groups left, farthest flop 183 um, 13,935 scan flops), and ``make eco-dft`` shifts
through all 8 chains. Sign-off's frozen check passes 11 of 11 against the new base.
``make eco-timing`` (22:02 UTC, ``runs/base-1-3/eco-timing.txt``) times every path through a new
net on the ECO's own extraction: +3.172 ns of setup at the slow corner in ``func`` and +0.097 ns of
hold at the fast corner in ``shift`` at their worst (release 1.2: +3.372 ns and +0.130 ns). The
ECO flop sits in chain 6 between ``rec_syndrome[10]`` and ``rec_syndrome[14]`` of the back end.

The ECO's sign-off with the release bars (``runs/base-1-3/signoff-eco.txt``, 20:00 to 21:03 UTC,
``-j 8``, after its figures were recorded by a run with ``--record`` of its own) passed 29 checks,
frozen, LVS, the kit's main DRC rules and density, slack (setup +1.249 ns, hold +0.098 ns) and
record among them, and failed two:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 1650 s
           error registers: 96 of 13935 registers' next states are undecided: u_core.u_garble_resolver.g_front_end[0].u_front_end.chip_sum[10], ...
   FAIL  mutants      1 of 2 items passed, 3054 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   SIGNOFF FAIL mlat_chip_eco (not signed off): 29 passed; failed: mutants, equiv; not applicable: rebuilt, levels, faults

The mutant check read the ECO copy's cases as generated before the two tests of run
``fault-mends`` were joined; its draw and its six survivors are those of the base. With the copy
generated again, ``--only lock,design,bench,coverage,mutants`` (21:04 to 21:12 UTC) catches 26 of
30 (86.7%) and 16 of 20 in control logic (80%), with coverage at 99.41% of lines and 98.43% of
branches, and the ECO's mutant row was removed from ``signoff/pending``. The equivalence
check compares the ECO's routed netlist, which keeps the base's synthesis, with the synthesis of the
patched RTL, and the two syntheses took different builds: the base's kept the build of goal
``balanced`` (77,012 cells, the clock missed by 0.01 ns by the synthesis estimate), the patched
copy's the build of goal ``speed`` at a period of its own (79,523 cells, 8.30 ns). The chip sums of
channel 0's front end are mapped differently in the two, and the proof of their next states stays
undecided at sign-off's effort; the same happened in an earlier run beside the base's sign-off
with 3 jobs (1,239 s), and a solver run on the remaining miter with twenty
times the conflict budget had not ended after 25 minutes. A second synthesis of the patched copy
alone gave the same netlist. Sign-off's rtl check passes the ECO's routed netlist against the
patched RTL (7 of 7; 188 of 44,722 compare points, the ADC capture registers, rest on random
cycles, as for the base), and the base's equivalence passes (6 of 6, 267 s), so the miss is the proof
between two netlists, not a difference found.

Mended by run ``eco-like`` (commit 60aca53, 21:53 to 21:58 UTC on 22 December, in the work tree
before that commit): the base's synthesis now writes its choices of operators and polarities
beside its netlist, and the patched copy is synthesized like the base from a copy of them. The
base's netlist came out byte for byte as before (77,012 cells), so the layout of this run stands.
The patched copy builds 380 of its 392 operators as the base did (79,272 cells, 8.46 ns by the
synthesis estimate). ``--only lock,design,equiv`` on this run's ECO layout against that netlist
(``-D eco`` on a folder with copies of the ECO's DEF and GDS, 43 s; ``runs/base-1-3/equiv-like.txt``) proved every register: equiv
passed 6 of its 7 items, and the seventh failed only because the pending row had nothing left to
cover. The row was removed (commit 298a0eb).

Whole sign-off of the base
--------------------------

The whole sign-off with the kit's extra rules (``runs/base-1-3/signoff-base.txt``) took 90
minutes and used up to 38 GB of memory. It passed 28 checks, DRC with the whole deck in 5,418 s
and LVS among them:

.. code-block:: text

   PASS  slack        84 of 84 items passed, 443 s
   PASS  crossings    18 of 18 items passed, 610 s
   PASS  ir           2 of 2 items passed, 2295 s
   PASS  rtl          7 of 7 items passed, 2586 s
   PASS  lvs          25 of 25 items passed, 3466 s
   OPEN  mutants      1 of 2 items passed, 4008 s
   PASS  drc          3 of 3 items passed, 5418 s
   FAIL  record       13 of 19 items passed, 0 s
   SIGNOFF FAIL mlat_chip (not signed off): 28 passed; failed: record; open: mutants; not applicable: frozen, rebuilt, levels, faults

The record check failed because ``runs/signoff.csv`` held release 1.2's figures, which the new
RTL moves (setup +1.249 ns against +1.954, 76,978 cells against 80,781, 77.9 mW against 80.0).
The mutant check ran on the bench before the two tests of run ``fault-mends`` were joined, and
its runs after 18:36 UTC read the new cases, so its 24 of 30 stands for neither state; the checks
of run ``fault-mends`` give 26 of 30 on the joined bench.

The figures of the checks that the record check compares were then written to
``runs/signoff.csv`` by ``signoff run --only size,placement,routing,power,slack,exceptions
--record`` on the same layout (35 minutes), so that later runs of this design are held to them.

``make layout-review`` on the base finds a density peak of 86.1% in one 50 um bin at (1437, 690)
um and a median of 49.3% (release 1.2: 91.6% in one bin at (1237, 640) um). Its worst setup path
is the one above, 26 cells in 6.60 ns, and its worst hold paths are CFAR window flops into
neighbouring scan inputs and into channel 0's front end, +0.098 to +0.100 ns at the fast corner.

Not yet run on this layout: the ECO's drc with the extra rules, the hand-off views and the
checklist of the new release, which ``make signoff`` on a clean clone gives.
