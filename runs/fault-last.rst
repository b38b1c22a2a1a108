Threshold at a reply's last sample
==================================

While a channel has a reply in progress, from its origin to its last sample, the threshold is
raised to the reply's reference plus ``RETRIGGER`` less ``HALF_AMP``, and the raise may last at most
4 samples past the last sample (*Koszalite-MLAT specification*, Preamble detection and the stamp).
The ``threshold`` run now tests where the raise ends. It places four chains of replies, one on each
channel, in which a preamble's gap sample o+30, o+100 or o+170, or the sample before its origin,
lands on the last sample of the reply before it. That reply is a slot's reply, or the first or the
second reply of an overlapped pair, and each of the three meets all four offsets, which makes
twelve cases. Each such last sample carries a pulse 13 to 73 above the plain threshold and 8 below
the raised one, so the later preamble matches at its origin only while the raise holds. The run
grows from 420 to 800 us. The model already raised the threshold through the last sample and is
unchanged. When the model's raise is cut at any one of the twelve last samples, the records change.

On the RTL of commit 6bda6fa the run fails (commit 3696f4a, one run in the simulator)::

   [571475 ns] ERROR unexpected record: word0 317ca96880004df9 word1 2271c45d00000000 word2 ffbffdecd6010000 word3 93c2bc8a840e0000
   [775220 ns] ERROR register 28 read 00000006, expected 00000000 under mask 0000ffff
   [777760 ns] ERROR register 2b read 00000012, expected 0000000c under mask 0000ffff
   [780300 ns] ERROR register 2a read 0000001f, expected 00000024 under mask 0000ffff
   [800923 ns] ERROR missing record 16: ch 0 word0 017ca96880000bb9 word1 2c64550200000000 word2 280003821910c000
   bench: 31 records received, 36 expected, 17 missing, 32 errors
   BENCH FAIL 32 errors, first: unexpected record: word0 317ca96880004df9 word1 2271c45d00000000 word2 ffbffdecd6010000 word3 93c2bc8a840e0000

The first case of each chain fails. Its last sample is tested against the plain threshold, so the
preamble does not match, and a pattern in the reply's own data matches later with a wrong stamp,
reference and bits. Its span then spoils the rest of the chain, and six later overlaps find the
job entry in use and are lost. The other eleven runs pass with the figures below.

Cause and mend
--------------

``rtl/reply_tracker.sv`` dropped ``live`` as the chip stream reached the reply's last sample. The
fall passes two registers, ``reply_active`` in ``rtl/slot_pool.sv`` and ``reply_active_q`` in
``rtl/preamble_detect.sv``, and the CFAR unit delays each sample by three cycles before its test, so
the fall reached the detector in the cycle in which it tested the last sample. The slot's reply
and both replies of a job entry are followed by this tracker, so the last sample of every reply
was tested without the raise. The tracker now drops ``live`` with the sample after the last one
(commit 55519ad). The raise then ends at the last sample, as in the model, for all three. The
compare keeps its width, so no path grows.

Sign-off's function checks after the mend,
``signoff run signoff/mlat_chip.toml --only lock,design,bench,coverage``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        20 of 20 items passed, 48 s
   PASS  coverage     3 of 3 items passed, 49 s
   figures: bench_redecode_cycles=374 bench_dropped_samples=0 bench_slot_drops=0

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (6bda6fa)
     - After (55519ad)
   * - ``threshold`` run
     - fails, 31 of 36 records, 17 missing, 12 unexpected
     - passes, 36 of 36
   * - Other runs
     - 11 of 11 pass
     - 11 of 11 pass
   * - Worst re-decode (cycles)
     - 374
     - 374
   * - Dropped samples, slot drops
     - 0, 0
     - 0, 0
   * - Coverage, lines and branches
     - not run
     - 99.29%, 98.28%

Mutants were not run.

Open points
-----------

The generator's timing variants let the raise end up to 3 samples past the last sample, while the
specification allows 4. With 4 every run generates the same files, so the cases hold, but the
variants do not state the limit.

The model has no slot pool. Two of the slot cases take a second slot before the reply before them
has left its own, so channel 3's chain starts only after channel 0 has taken both, and the pool of
four is never full. A change that moves the chains can fill it, which the bench then reports as a
``SLOT_DROPS`` mismatch and not as a model error.

The chains depend on their own earlier steps. On a failing RTL the first failing case of a chain
garbles the replies after it, so the errors name the first case and not each case.

In a claim cycle the job entry loads its trackers and skips that cycle's sample. When the claim
meets the first reply's sample after its last one, the first reply's raise lasts one sample longer,
which the specification allows and which the later reply's raise covers.
