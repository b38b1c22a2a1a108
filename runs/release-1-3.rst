Release run 1.3
===============

Run ``release-1-3`` is ``make signoff`` on a clean clone of commit 298a0eb, with an empty home
folder. It started at 22:00 UTC on 22 December and took 4 hours 23 minutes (262.7 minutes), to 02:23 UTC on 23 December.
The local CI run of commit 9d26664 (``.ci/run`` on a clean clone with an empty home folder, 17.9
minutes, passed) ran beside its first 18 minutes, during the base's layout, checks and sweep;
nothing else ran beside it. The rebuilt base layout equals that of run ``base-1-3`` (the DEF's
SHA-256, a35a4173521c), and the ECO's equals that of run ``base-1-3``'s ECO (b8bc774904ea), with the same ten spare cells and 23 nets routed again.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - synthesis, layout and GDS of the base
     - 22:00 to 22:13 UTC; 0 router markers
   * - base layout checks, scan shift, reset check
     - pass: 0 layout checks failed (utilization 52.5%, farthest flop 183 um from a whole spare group, also with both reserve groups taken, decap 96.5% of the filler area), 8 chains shift, every control output known after reset
   * - first-bit overlap sweep (``make sweep``)
     - 22:14 to 22:17 UTC: SWEEP PASS, 0 wrong lengths in 1,990 overlapped pairs (3,980 replies, 20 runs); the earlier reply's bits are wrong at the right length in 1,518 of its 1,990 records, where the overlap covers their chips in part (listed)
   * - base whole sign-off, the kit's whole DRC deck included
     - SIGNOFF PASS: 29 passed, none open; mutants 26 of 30 and 16 of 20, drc 3 of 3 in 5,716 s with the whole deck, LVS over 314,859 instances (``runs/release-1-3/signoff-base.txt``); 22:17 to 23:52 UTC
   * - IR bound at full resolver duty
     - pass: VDD 0.66%, VSS 0.58% at 1.25 times 131.9 mW against 1.8%, current density within the kit's limits (Metal5 feeds 0.46 of 2 mA/um); the same figures as run ``base-1-3``
   * - layout review
     - reports written: density peak 86.1% in one 50 um bin at (1437, 690) um, none over 90% and 18 over 80%
   * - ECO layout, its checks and scan shift
     - 23:53 to 00:02 UTC: 23 nets routed again, 0 router markers; 0 layout checks failed, 13,935 scan flops, one through the ECO's scan mux, 84 whole groups left, farthest flop 183 um; 8 chains shift
   * - ECO whole sign-off with the release bars
     - SIGNOFF PASS: 30 passed, frozen 11 of 11, equiv 6 of 6 (13,935 of 13,935 registers) and goals 6 of 6 among them; drc 3 of 3 with the main rules and density in 2,790 s (``runs/release-1-3/signoff-eco.txt``); 00:03 to 01:00 UTC
   * - ECO drc without the release bars (``make eco-drc``), the kit's whole deck
     - pass: drc 3 of 3 in 4,937 s, 863 rules and density, no marker that sign-off counts; SIGNOFF PARTIAL, since it runs that check alone (``runs/release-1-3/eco-drc.txt``); 01:00 to 02:22 UTC
   * - hand-off views
     - 14 views, manifest written (``mlat_chip.gds`` SHA-256 848e40f93813, the ECO's GDS); model sessions on func: setup +0.885, +3.734 and +3.815 ns, hold +0.273, +0.163 and +0.080 ns at the slow, typical and fast corners
   * - checklist
     - pass in the clone (136 lines of the release 1.2 text, at that commit), with extraction and antenna newer than each layout's last routing edit; the list brought to this run afterwards passes too (139 lines, 131 closed, 8 listed, none open)

The base's verdict:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1937 s
   PASS  gatesim      24 of 24 items passed, 2622 s
   PASS  ir           2 of 2 items passed, 2931 s
   PASS  lvs          25 of 25 items passed, 3346 s
   PASS  routing      6 of 6 items passed, 3514 s
   PASS  mutants      2 of 2 items passed, 4046 s
   PASS  drc          3 of 3 items passed, 5716 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mlat_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The ECO's verdict with the release bars:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 428 s
   PASS  equiv        6 of 6 items passed, 939 s
   PASS  lvs          25 of 25 items passed, 2462 s
   PASS  drc          3 of 3 items passed, 2790 s
   PASS  mutants      2 of 2 items passed, 3408 s
   PASS  rtl          7 of 7 items passed, 3445 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mlat_chip_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The ECO's drc run with the kit's whole deck (``make eco-drc``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4937 s

The kit's deck
--------------

``flow/drc_markers.py`` read each drc run's reports (``runs/release-1-3/base_summary.txt`` and
``base_markers.tsv`` for the base, ``eco_summary.txt`` and ``eco_markers.tsv`` for the ECO). On
the base's GDS the whole deck ran 863 rules and density's 7 in ten reports; it found no marker
that sign-off counts, and the 1,096 Pad.fR markers where the kit's bond pad meets its I/O cell,
inside the kit's pads, which sign-off does not count, at the same places as in release 1.2.
On the ECO's GDS, ``make eco-drc`` ran the same 863 rules and density's 7 and found the same: no
marker that sign-off counts, and the same 1,096 Pad.fR markers at the same places. The ECO's
release run ran the 591 main rules and density, as its bars leave the extra rules out above
10,000 cells.

Figures
-------

The figures equal those of run ``base-1-3``: setup +1.249 ns in func and bist and +3.358 ns in
shift and capture at the slow corner, hold +0.308 ns at the slow corner and +0.098 ns at the fast
corner in every mode, 77.92 mW on the workload (4.51 mW in the pads) with a static drop of 0.39%
on VDD and 0.33% on VSS, clock slew at most 60.6 ps, LVS over 314,859 instances, 91,477 nets and 68
ports. Sign-off's record check held them within 2% of ``runs/signoff.csv``, which holds the
figures of run ``base-1-3``. The bench gives a re-decode of 374 cycles at worst, no dropped sample
and no slot drop; coverage is 99.41% of lines and 98.42% of branches; 26 of 30 mutants are caught
(86.7%) and 16 of 20 in control logic, for the base and for the ECO's patched copy. Sign-off's rtl
check proves all but 191 of 44,719 compare points of the base (188 of the ECO's), the ADC capture
registers, and finds no difference over 64 random runs of 20,000 cycles. The machine's memory in
use peaked at 39.2 GB of 47, in the base's whole sign-off.

The lock check has nothing to compare in a clone outside the project's own folder and reports not
applicable; in the work tree it passes 2 of 2 (run ``base-1-3``). The clone's own run record got
its rows under the run name ``signoff``; they stand in ``runs/record.csv`` under ``release-1-3``
with absolute paths.
