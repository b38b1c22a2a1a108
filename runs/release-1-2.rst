Release run 1.2
===============

Run ``release-1-2`` is ``make signoff`` on a clean clone of commit d29dee2, with an empty home
folder and nothing else running on the machine. It started at 14:00 UTC and took 4 hours 40 minutes (279.5 minutes), to 18:39 UTC.
The rebuilt base layout equals that of run ``feeds`` (the DEF's SHA-256, b65612820d81), and the
ECO's equals that of run ``feeds-eco`` (c3fb0089a530), with the same ten spare cells and 23 nets
routed again.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - synthesis, layout and GDS of the base
     - 14:00 to 14:15 UTC; 0 router markers
   * - base layout checks, scan shift, reset check
     - pass: 0 layout checks failed (utilization 53.2%, farthest flop 185 um from a whole spare group, decap 96.2% of the filler area), 8 chains shift, every control output known after reset
   * - base whole sign-off, the kit's whole DRC deck included
     - SIGNOFF OPEN: 28 passed, the mutant bar open on its pending row; drc 3 of 3 in 6,037 s (``runs/release-1-2/signoff-base.txt``); ended 15:56 UTC
   * - IR bound at full resolver duty
     - pass: VDD 0.68%, VSS 0.59% at 1.25 times 133.4 mW against 1.8%, current density within the kit's limits (Metal5 feeds 0.46 of 2 mA/um)
   * - layout review
     - reports written: density peak 91.6% in one 50 um bin at (1237, 640) um, the only bin over 90% (86.5% and none in release 1.1)
   * - ECO layout, its checks and scan shift
     - 23 nets routed again, 0 router markers; 0 layout checks failed, 14,071 scan flops, one through the ECO's scan mux, 84 whole groups left, farthest flop 185 um; 8 chains shift
   * - ECO whole sign-off with the release bars
     - SIGNOFF FAIL: 29 passed, frozen 11 of 11 among them, and the mutant bar, which the release bars do not allow open; drc 3 of 3 with the main rules and density in 2,508 s (``runs/release-1-2/signoff-eco.txt``); ended 17:01 UTC
   * - ECO drc without the release bars (``make eco-drc``), the kit's whole deck
     - pass: drc 3 of 3 in 5,815 s, 863 rules and density, no marker that sign-off counts; SIGNOFF PARTIAL, since it runs that check alone (``runs/release-1-2/eco-drc.txt``); ended 18:38 UTC
   * - hand-off views
     - 14 views, manifest written (``mlat_chip.gds`` SHA-256 d9fc5bf751f5, the ECO's GDS); model sessions on func: setup +1.481, +3.467 and +3.627 ns, hold +0.245, +0.147 and +0.088 ns at the slow, typical and fast corners
   * - checklist
     - pass in the clone (136 lines, 121 closed, 3 open, 12 listed, at that commit), with extraction and antenna newer than each layout's last routing edit

The base's verdict:

.. code-block:: text

   PASS  slack        84 of 84 items passed, 988 s
   PASS  ir           2 of 2 items passed, 2227 s
   PASS  lvs          25 of 25 items passed, 2932 s
   OPEN  mutants      1 of 2 items passed, 4079 s
   PASS  drc          3 of 3 items passed, 6037 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN mlat_chip (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults

The ECO's verdict with the release bars, and its drc run with the whole deck:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 497 s
   PASS  drc          3 of 3 items passed, 2508 s
   PASS  lvs          25 of 25 items passed, 3011 s
   FAIL  mutants      1 of 2 items passed, 3058 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL mlat_chip_eco (not signed off): 29 passed; failed: mutants; not applicable: lock, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 5815 s

The kit's deck
--------------

Each drc run read the deck's reports with ``flow/drc_markers.py``, which counts the rules that
each report lists and every marker by rule, layer and place
(``runs/release-1-2/base_summary.txt`` and ``base_markers.tsv`` for the base,
``eco_summary.txt`` and ``eco_markers.tsv`` for the ECO). On the base's GDS the whole deck ran
863 rules and density's 7 in ten reports, 591 of them without the extra rules; it found no
marker that sign-off counts, and the 1,096 Pad.fR markers where the kit's bond pad meets its I/O
cell, inside the kit's pads, which sign-off does not count:

.. code-block:: text

   drc_markers: back.lyrdb        541 rules run,  1096 markers
   drc_markers: density.lyrdb       7 rules run,     0 markers
   drc_markers: extra0.lyrdb      179 rules run,     0 markers
   drc_markers: extra1.lyrdb        1 rules run,     0 markers
   drc_markers: extra2.lyrdb        1 rules run,     0 markers
   drc_markers: extra3.lyrdb        1 rules run,     0 markers
   drc_markers: extra4.lyrdb        2 rules run,     0 markers
   drc_markers: extra5.lyrdb       88 rules run,     0 markers
   drc_markers: front.lyrdb        41 rules run,     0 markers
   drc_markers: wells.lyrdb         9 rules run,     0 markers

On the ECO's GDS, ``make eco-drc`` ran the same 863 rules and density's 7 and found the same:
no marker that sign-off counts, and the same 1,096 Pad.fR markers at the same places. The ECO's
release run ran the 591 main rules and density, as its bars leave the extra rules out above
10,000 cells.

Release 1.1's GDS had 301 counted markers on each of its base and ECO GDS with the same deck (run
``extra-deck-1-1``): Slt.c on Metal5 (6), TopMetal1 (2) and TopMetal2 (4) at the pad feeds, and
the filler space on Metal2 (200), Metal3 (53), Metal4 (33) and Metal5 (3).

Figures
-------

The figures equal those of runs ``feeds`` and ``feeds-eco``: setup +1.874 ns in func and bist and
+3.248 ns in shift and capture at the slow corner, hold +0.104 ns at the fast corner in every mode,
79.99 mW on the workload with a static drop of 0.40% on VDD and 0.34% on VSS, LVS over 317,734
instances, 96,124 nets and 68 ports. Sign-off's record check held them within 2% of
``runs/signoff.csv``, which holds the figures of runs ``grid`` and ``grid-eco`` (setup +1.954 ns).
The machine's memory in use peaked at 43.0 GB of 47, at 15:03 UTC in the base's whole sign-off.

The lock check has nothing to compare in a clone outside the project's own folder and reports not
applicable; in the work tree it passes (run ``feeds``). ``make signoff`` exits with an error,
since the ECO's release run fails on the mutant bar.
