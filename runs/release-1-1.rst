Release run 1.1
===============

Run ``release-1-1`` is ``make signoff`` on a clean clone of commit 85e4b62, with an empty home
folder and nothing else running on the machine but the grid review's small scripts on one core
in its first hour. It started at 03:13 UTC and took 2 hours 35 minutes.
The rebuilt base layout equals that of run ``grid`` (the DEF's SHA-256, 6639b5d3eb1b), and the
ECO's equals that of run ``grid-eco`` (870ac070eaf6), with the same ten spare cells.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - base layout checks, scan shift, reset check
     - pass: 0 layout checks failed, 8 chains shift, every control output known after reset
   * - base whole sign-off
     - SIGNOFF OPEN: 28 passed, the mutant bar open on its pending row (``runs/release-1-1/signoff-base.txt``)
   * - IR bound at full resolver duty
     - pass: VDD 0.74%, VSS 0.60% at 1.25 times 133.4 mW against 1.8%, current density within the kit's limits
   * - layout review
     - reports written: density peak 86.5% in a 50 um bin (88.7% in release 1.0), no bin over 90%
   * - ECO layout checks and scan shift
     - pass: 14,071 scan flops, one through the ECO's scan mux, chains of 1,758 to 1,759, 8 chains shift
   * - ECO whole sign-off with the release bars
     - SIGNOFF FAIL: 29 passed, and the mutant bar, which the release bars do not allow open (``runs/release-1-1/signoff-eco.txt``)
   * - hand-off views
     - 14 views, manifest written (``mlat_chip.gds`` SHA-256 5210a9472bb1)
   * - checklist
     - pass, with extraction and antenna newer than each layout's last routing edit (129 lines at that commit)

The ECO's verdict with the release bars:

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   PASS  lvs          25 of 25 items passed, 3415 s
   PASS  drc          3 of 3 items passed, 3467 s
   FAIL  mutants      1 of 2 items passed, 3946 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL mlat_chip_eco (not signed off): 29 passed; failed: mutants; not applicable: lock, rebuilt, levels, faults

The figures equal those recorded for runs ``grid`` and ``grid-eco``: setup +1.954 ns at the
slow corner and hold +0.105 ns at the fast corner for both configurations, 79.95 mW on the
workload, a static drop of 0.40% on VDD and 0.34% on VSS, 0 cells added, removed or moved by the
ECO, which routed 23 nets again by its own count and 30 by the frozen check's. ``make signoff`` exits with an error, since the ECO's release run
fails.

The lock check has nothing to compare in a clone outside the project's own folder and reports
not applicable; in the work tree it passes (run ``grid``). The kit's extra DRC rules were not
run. The supply slit check of the routed layout check was added after this run's commit; it
fails on this layout (``signoff/pending``, ``feed-slits``).
