Function checks of the mended RTL
=================================

Run ``fault-mends`` checks the RTL of release 1.3 as a whole: the base RTL with the overlap-length
rule carried in (commit 6bda6fa) and the four mends of runs ``fault-offer``, ``fault-last``,
``fault-repair`` and ``fault-spi`` joined (commit 3e0815d), then the two tests that answer the
mutant check (commit f474782). The figures come from the work tree at those commits.

Bench and sweep
---------------

All 12 bench runs pass, with the workload's figures unchanged from release 1.2: worst re-decode
374 cycles, no dropped sample and no slot drop. Coverage is 99.41% of lines and 98.42% of branches.

``make sweep`` runs the first-bit overlap sweep (1,990 overlapped pairs in 20 cases, every offset
from o+201 to o+399) on this RTL. No length is wrong and every case passes the bench, against 195
wrong lengths on release 1.2's RTL (run ``length-sweep``)::

   runs 20, replies 3980, wrong lengths 0
   pair role replies wrong_length wrong_bits_at_right_length
   100/220 first 398 0 343
   160/280 first 398 0 289
   200/600 first 398 0 308
   240/340 first 398 0 287
   300/500 first 398 0 291
   SWEEP PASS no wrong length

The earlier replies' wrong bits at the right length equal those of run ``length-sweep`` on the
patched copy, pair by pair, so the mends changed none of those counts.

Mutants
-------

The mutant draw follows the text of the RTL, so the new RTL drew a new set. On commit 3e0815d the
check caught 24 of 30 overall (bar 85%) and 16 of 20 in control logic (bar 70%)::

   OPEN  mutants      1 of 2 items passed, 468 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
           note: survivor 6 (all): rtl/slot_pool.sv:198: '!cancel[c]' stuck at 1 in 'class_new[c] && !cancel[c]', in the logic of u_core.u_slot_pool.allocated_slot
           note: survivor 13 (all): rtl/reply_collector.sv:30: 'entry_confidence[i] <= bit_confidence' stuck at 0 in '(3'(i) < candidate_count) && (entry_confidence[i] <= bit_confidence)', in the logic of u_core.u_garble_resolver.g_front_end[3].u_front_end.u_collector.entry_not_above

Two survivors can be shown at the ports, and each got a test:

- Survivor 13 orders the candidates of channel 3's job collector wrongly at its fourth entry. The
  ``formats`` run now has an overlapped pair on channel 3 whose earlier reply (DF17) needs two bits
  repaired, the fourth and fifth of its five least confident bits, with three right bits at
  confidence 0 ahead of them and many weak bits after them.
- Survivor 6 lets channel 0 take a slot in the first cycle of its capture reset. The ``pool`` run
  now resets channel 0's capture side in the cycle in which its match would take the last free slot,
  while channel 2 matches one cycle later and must get that slot with no slot drop. The cycle comes
  from ``CANCELLED_MATCH_CYCLES`` in the generator, 118 core cycles, which was measured in
  simulation because the model does not follow the detector's report delay.

With them the check catches 26 of 30 overall (86.7%) and 16 of 20 in control logic (80%), and the
base's pending row was removed. The survivors left change nothing at the ports:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no input shows it
   * - 5, ``pps_armed`` never reset
     - it loads 0 from the held ``primed`` while the reset synchronizer releases
   * - 9, ``read_hold`` never reset
     - it is loaded about five core cycles after bit 8 of a read, long before bit 16 uses it
   * - 22, a sample bank's ``A_MEN`` stuck at 1
     - the only extra access is in the first cycle of a capture reset, a write of the same data to a word written again before any read, or a read that the reset discards
   * - 28, a front end's ``cancel`` stuck at 0 in ``chip_second``
     - the front end returns to idle the cycle after a cancel, which sets ``chip_second`` again before any job starts
   * - 97 (control), a job tracker's committed test on the sign of its offset
     - it differs only 32,768 samples or more from a busy entry's origin, and an entry ends long before
   * - 99 (control), a job tracker's live length compare inverted
     - the tracker is loaded with the length known, since an overlap matches at o+399 or later and bit 0 is decided at o+359
   * - 106 (control), ``edge_frac`` loaded in every state
     - ``edge_sum`` does not change between the last accumulation and the stamp
   * - 110 (control), a capture reset left out of ``rd_pending``
     - ``rd_pending`` drains within two cycles while the reset, which lasts many cycles, holds the grant at 0

What is not covered
-------------------

- The ``pool`` case that catches survivor 6 depends on one exact cycle. If the detector's or the
  pool's pipeline changes, ``CANCELLED_MATCH_CYCLES`` must be measured again: a reset that lands
  late fails the bench, but one that lands early passes and no longer catches the mutant.
- The queue-overflow ECO's patched copy draws its own mutants, which were not run at these commits.
