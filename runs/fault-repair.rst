Repair of confident bits
========================

Repair may change only low-confidence bits (*Koszalite-MLAT specification*, Syndrome and repair),
and a job's bit 0 carries confidence 3 so that repair never changes it (Garble resolution). The
RTL broke both. The reply collector, which the decoder slots and the resolver front ends share,
put every eligible bit into its five-entry candidate list whatever its confidence. A reply with
fewer than five weak bits therefore filled the list with confident bits from bit 0 on, and the
back end could flip one of them. The model did the same, so the bench expected it.

The failing case is a clean DF11 reply whose format field arrives with one bit inverted, so that
its syndrome equals that bit's single-bit syndrome. The ``formats`` run now sends three of them:
a slot reply with every bit confident (bit 3, sent as DF9), a slot reply with two faded bits that
are decided right (bit 2, sent as DF15), and the earlier reply of an overlapped pair on channel 1
(bit 0, sent as DF27), whose only weak bits lie under the later preamble within the last seven
bits. Each record must show repair attempted, no bit changed and the syndrome as received. On the
RTL before the mend the run failed on all three::

   ERROR unexpected record: word0 0b68a968800108ec word1 0000000000000000 word2 4e329451f9d0e200 ...
   ERROR unexpected record: word0 8b67a9688001106c word1 0000000200000000 word2 7961a099b6126b00 ...
   ERROR unexpected record: word0 5b50a968800117db word1 0000000400000000 word2 dbbafd2b7951f000 ...
   ERROR missing record 16: ch 0 word0 0968a968800108ec word1 bfc92b0000000000 word2 5e329451f9d0e200
   ERROR missing record 17: ch 2 word0 8967a9688001106c word1 80665f0200000000 word2 5961a099b6126b00
   ERROR missing record 18: ch 1 word0 5950a968800117db word1 0185670400000000 word2 5bbafd2b7951f000
   BENCH FAIL 6 errors, first: unexpected record: word0 0b68a968800108ec ...

Every received record has the format bit flipped, one bit changed and syndrome 0. The job's record
leaves as a short reply whose first bit is 1.

The collector now treats a bit of confidence 3 as ineligible, which adds one gate to the write
enable of the list, fed by registered inputs. The model takes only bits of confidence below 3 as
candidates, which changes no record of any other run. A sign-off run of lock, design, bench and
coverage on the mended RTL passes::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        20 of 20 items passed
   figures: bench_redecode_cycles=374 bench_dropped_samples=0 bench_slot_drops=0

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the mend
     - After the mend
   * - ``formats`` run
     - BENCH FAIL, 6 errors
     - BENCH PASS, 20 records
   * - bench runs passing
     - only ``formats`` was run
     - 12 of 12
   * - worst re-decode
     - 374 cycles (run ``length-function``)
     - 374 cycles
   * - dropped samples, slot drops
     - 0, 0 (run ``length-function``)
     - 0, 0
   * - line and branch coverage
     - 99.3%, 98.3% (run ``length-function``)
     - 99.29%, 98.28%

The mutant check was not run. The survivor whose candidate count always reads 5 was applied by hand
to a copy of the mended RTL, once on channel 1's front end and once on every source, and the
``formats`` run failed on the job's record both times. It catches it only because channel 1's front
end has run no job before that one, so the entries past the count still hold bit 0 from reset. The
collector keeps old entries past its count, so a wrong count shows only where an old entry happens
to match. With no candidate, the back end still steps through all 15 trials before it sends the
record, which is within the re-decode budget.
