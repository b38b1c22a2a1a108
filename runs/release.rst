Release run
===========

Run ``release`` is ``make signoff`` on a clean clone of commit 2f32097, with an empty home folder
and nothing else running but the last 24 minutes of run ``eco``'s sign-off in the work tree, which
overlapped the clone's synthesis, layout and the start of its base sign-off. Before the clone reached its sign-off steps it was
fast-forwarded to commit 6e7035f, which adds only the ECO's recorded figures to
``runs/signoff.csv``. It took 2 hours 19 minutes. The rebuilt base layout and netlist equal those
of run ``closure`` (the DEF's content, dates aside, and the netlist byte for byte), and the ECO
took the same spare cells and scan position.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - base layout checks, scan shift, reset check
     - pass: 0 layout checks failed, 8 chains shift, every control output known after reset
   * - base whole sign-off
     - SIGNOFF OPEN: 28 passed, the mutant bar open on its pending row (``runs/release/signoff-base.txt``)
   * - IR bound at full resolver duty
     - pass, at the limit on VSS
   * - layout review
     - reports written
   * - ECO layout checks and scan shift
     - pass: 14,071 scan flops, one through the ECO's scan mux, chains of 1,758 to 1,759
   * - ECO whole sign-off with the release bars
     - SIGNOFF FAIL: 29 passed, and the mutant bar, which the release bars do not allow open (``runs/release/signoff-eco.txt``)
   * - hand-off views
     - 14 views, manifest written
   * - checklist
     - pass, with extraction and antenna newer than each layout's last routing edit

The ECO's verdict with the release bars:

.. code-block:: text

   PASS  lvs          25 of 25 items passed, 2841 s
   FAIL  mutants      1 of 2 items passed, 3015 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 3046 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL mlat_chip_eco (not signed off): 29 passed; failed: mutants; not applicable: lock, rebuilt, levels, faults

The figures equal those recorded for runs ``closure`` and ``eco``: setup +1.850 ns (base) and
+1.820 ns (ECO) at the slow corner, hold +0.108 ns at the fast corner, 80.18 mW, static drop
1.10%, 0 cells added, removed or moved by the ECO, 31 nets rerouted. ``make signoff`` exits with
an error, since the ECO's release run fails.

The lock check has nothing to compare in a clone outside the project's own folder and reports
not applicable; in the work tree it passes. The kit's extra DRC rules were not run.
