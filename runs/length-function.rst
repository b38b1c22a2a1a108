Function checks of the overlap-length ECO
=========================================

Run ``length-function`` is sign-off's function checks on the overlap-length ECO's patched copy,
``signoff run signoff/mlat_chip_length.toml --only lock,design,bench,coverage,mutants``, after
``make length-eco-src``, with the RTL and bench of commit c87104a (the first runs, at commit 5b7daaf
with the offset still subtracted and classed in one cycle, gave the same results)::

   PASS  lock         1 of 1 items passed
   PASS  design       14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        20 of 20 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   figures: bench_redecode_cycles=374 bench_dropped_samples=0 bench_slot_drops=0

The bench's twelve runs pass, the ``overlaps`` run with its 40-pair sample of the length sweep
among them. Coverage is 99.3% of lines and 98.3% of branches, and every branch of the new logic is taken. The workload's worst re-decode time,
374 cycles, and its counts of dropped samples and slot drops, 0 and 0, are those of the base.

A first run added the sample as a thirteenth run of its own and failed ``design``, which allows
twelve; the sample now lies in the ``overlaps`` run. Another first run, on the second form of the
rule, showed a branch of the reply tracker never taken (the floor read at o+99, which passes before
the reply in progress is known), which the bench had not seen (design review, LR-11).

Mutants
-------

The control draw catches 16 of 20 (80%, bar 70%), with the base's four survivors. The overall
draw catches 24 of 30 (80%) against the bar of 85%, one fewer than the base's 25. The patch took
out the chip classing, whose mutant the base's draw had caught, and the draw now takes in its place

   ``rtl/slot_pool.sv``: ``'!cancel[c]' stuck at 1 in 'class_new[c] && !cancel[c]'``

in a slot's allocation. With it a slot starts in the first cycle of its channel's capture reset,
and the reset frees it in the next. That shows at the ports only when, in that one cycle, another
channel's detection finds every other slot busy and is dropped. A test of it needs a capture reset
and a detection on another channel placed to the cycle, with the pool full; the bench places host
writes to the cycle only in the ``queue`` run, and no such test exists. The five survivors of the
base's draw survive here too (``runs/function-survivors.rst``). No mutant of the draws lies in the
new logic, which the sweep judges (run ``length-sweep``). The miss stands in ``signoff/pending``.
