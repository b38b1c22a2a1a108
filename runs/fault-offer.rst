Capture reset during a record offer
===================================

A capture reset of one channel that reached the resolver back end while it offered that channel's
record to the record queue left the queue part way through the record. The rule is in
*Koszalite-MLAT interface*, Resets: the capture reset clears the channel's slot and resolver jobs
with no record, and the records waiting in the queue are kept and leave as usual. The queue
decides whether a record fits in the first cycle of its offer, so an offered record counts as
accepted and must leave whole. A record that the reset finds before its offer gives none.

The ``capture`` run now carries three cases after its traffic, each a capture reset held for 3 us
and placed to the core cycle from the slot's hand-off, 64 samples after the reply's last sample:

.. list-table::
   :header-rows: 1

   * - Record
     - Reset seen by the back end
     - Expected
     - Followed by
   * - channel 1, short
     - the cycle before the offer
     - no record
     - none
   * - channel 2, short
     - first cycle of the offer
     - whole
     - a short record of channel 3, ending 8 us after the release
   * - channel 0, long
     - third cycle of the offer
     - whole
     - a short record of channel 1, ending 8 us after the release

On the RTL before the mend (commit 1f65bd1) the run fails::

   ERROR unexpected record: word0 817ea9690000256d word1 98a56f0000000000 word2 28000e9eeb2ef800 word3 0000000000000000
   ERROR unexpected record: word0 2163a96900000c6c word1 eb75c70000000000 word2 a00006d9491469cc word3 0000000000000000
   ERROR missing record 24: ch 2 word0 817ea9690000256d word1 0000010000000000 word2 59aca85176364b00
   ERROR missing record 25: ch 3 word0 c170a9690000456c word1 98a56f0000000000 word2 28000e9eeb2ef800
   ERROR missing record 26: ch 0 word0 2163a96900000c6c word1 eb75c70000000000 word2 a00006d9491469cc
   bench: 27 records received, 28 expected, 3 missing, 5 errors
   BENCH FAIL 5 errors, first: unexpected record: word0 817ea9690000256d word1 98a56f0000000000 word2 28000e9eeb2ef800 word3 0000000000000000

Channel 2's word 0 leaves with channel 3's words 1 and 2, and channel 3's own word 0 never leaves.
Channel 0's long record leaves with a word of channel 1's short record in place of its word 3.

Cause and mend
--------------

The back end left its offer state as soon as the capture reset of the record's channel rose. By
then the queue had written word 0, or words 0 and 1, or words 0 to 2, and its write side kept its
word index and write pointer there. The next record offered, from any channel and any source, was
written from that word on under the abandoned word 0, and when the two lengths differed the read
side framed the records after it wrongly too. The back end now lets a capture reset end its work
on a record only while it moves or checks it. An offer runs until the queue answers, which takes
at most four cycles. The core soft reset still ends an offer at once, because it clears the queue
in the same cycle. The change is a state decode and one gate in the abort term, and it covers the
slots and both replies' jobs and both lengths, since the offer does not depend on its source.

Results
-------

``signoff run signoff/mlat_chip.toml --only lock,design,bench,coverage`` on commit 114b68e::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        20 of 20 items passed, 42 s
   PASS  coverage     3 of 3 items passed, 43 s
   figures: bench_redecode_cycles=374 bench_dropped_samples=0 bench_slot_drops=0

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (6bda6fa)
     - After (114b68e)
   * - ``capture`` run
     - passes, no offer case
     - passes, 28 records
   * - worst re-decode (cycles)
     - 374
     - 374
   * - dropped samples, slot drops
     - 0, 0
     - 0, 0
   * - line coverage
     - 99.29 % (1,686 of 1,698)
     - 99.41 % (1,688 of 1,698)
   * - branch coverage
     - 98.28 % (685 of 697)
     - 98.42 % (686 of 697)

The back end's abort branch was never taken by the bench before. The case cut before its offer
now takes it. The ``capture`` run grew from 860 to 1,010 us. ``eco/queue_overflow.patch`` and
``eco/queue_overflow_bench.patch`` still apply, with offsets only, and with both applied the
``capture`` and ``queue`` runs pass.

Open points
-----------

The specification gives no latency for the back end, so the model aims each reset with the
latency of this RTL (``FIRST_WORD_CYCLES``: 18 cycles for a short record and 25 for a long one,
from the first core edge after the hand-off sample is written). A change to the back end's
pipeline must be carried there. The model refuses a case whose reset misses its cycle, but only
by that figure. The queue-overflow bench patch carries the same figures as ``OFFER_CYCLES``.

No case cuts the offer of a job's record, because a job's re-decode time depends on the buffer's
arbitration and the model cannot place it to the cycle. The mend does not depend on the source.
The mutant check, the gate-level simulation and the timing of the changed abort term were not run.
