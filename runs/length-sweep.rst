Overlap sweep over the first bit
================================

Run ``length-sweep`` measures how often an overlapped reply gets the wrong length when the
overlapping preamble's pulses fall on its first bit, on release 1.2's RTL and on the RTL of the
overlap-length ECO. ``make length-sweep-base`` runs the sweep on release 1.2's RTL (the
queue-overflow copy) with the patched testbench, and ``make length-sweep`` on the patched copy.
Both read the same cases, written by the patched generator. The figures come from the work tree
of the commit that adds this record.

The sweep places one overlapped pair for every origin offset d from o+201 to o+399 of the earlier
reply, in one-sample steps, for a long and for a short earlier reply and for five amplitude pairs:
240/340, 160/280, 300/500, 200/600 and 100/220 ADC counts above the floor, whose references differ
by 25, 30, 50, 100 and 30 after companding, from one step above the ``RETRIGGER`` margin of 24.
The last pair's earlier reply lies 25 above the floor, and its cases lower ``CFAR_OFFSET`` to 16
so that it is detected. That is 1,990 pairs in 20 cases of 100 or 99 pairs, on four channels with
the workload's noise. The later reply is long or short in turn. Pairs on a channel stand 5,800
samples apart, so that a short reply read as long ends before the next pair. The earlier reply's
pulse phase is drawn as in every bench run, and the later preamble's leading sample stays below
the base threshold, as in the bench's other overlaps, since before o+290 the raised threshold may
not yet apply in every variant of the detector's latency that the generator tries. The generator
writes, beside each case, the channel, stamp, length and bits of every reply that it sent.
``model/sweep_check.py`` reads every record that the testbench received and matches it to a sent
reply by channel and stamp. It fails on a wrong length, on a reply without exactly one record, on
a record that matches no reply, and on a case whose bench run did not pass.

Release 1.2's RTL
-----------------

195 of the 1,990 earlier replies get the wrong length, 91 long ones read as short and 104 short
ones read as long. No later reply's length is wrong. The wrong lengths fall at offsets 280 to 339,
where pulse 1 or 2 of the overlap covers part of a chip of the first bit, and twice at 260 to 279:
7 to 10 in each band of 20 offsets for the smaller differences, 13 to 15 for the larger ones and
19 for the faint earlier reply. A wrong length has further effects: 22 replies give no record and
24 records match no sent reply, most of them false matches in the data of a long reply that was
cut short. Every case fails the bench against the patched model's records::

   runs 20, replies 3980, wrong lengths 195
   pair role replies wrong_length wrong_bits_at_right_length
   100/220 first 398 58 285
   160/280 first 398 44 245
   200/600 first 398 42 265
   240/340 first 398 24 256
   300/500 first 398 27 256
   SWEEP FAIL 195 wrong lengths, 47 other failures

``runs/length-sweep/base_summary.txt`` holds the table by amplitude pair and offset band.

The cause is the rule of releases 1.0 to 1.2, which classes each chip of the first bit as empty,
the earlier reply's or the later one's, by its mean. A chip that the later pulse covers in part
has a mean between the two references and is classed by where it falls, not by which length it
fits.

Patched RTL
-----------

The claim now counts each chip's samples in the earlier reply's reference band and adds back the
samples that the overlap's pulses cover (specification, Slots, overlaps and decisions). No length
is wrong, every reply gives one record, and all 20 cases pass the bench; the worst re-decode time
in the sweep is 422 cycles::

   runs 20, replies 3980, wrong lengths 0
   SWEEP PASS no wrong length

Two other rules on the chip sums came first, and each also gave no wrong length on the sweep's
first four amplitude pairs: the chip sums' difference against the covered samples at ``HALF_AMP``
below the earlier reference, and then at the level halfway to the floor. The reviews of the rule
showed where each fails outside the sweep's cases (design review, LR-1, LR-2, LR-9 to LR-11), and
the count rule replaced them. The fifth amplitude pair was added then, since it is the one on which
a wrong floor gives wrong lengths.

What the sweep does not show
----------------------------

- Wrong bits at the right length: 1,518 of the 1,990 earlier replies carry wrong bits after repair
  (343, 289, 308, 287 and 291 for the five pairs), against 1,307 on release 1.2's RTL, whose wrong
  lengths hid some. The later replies' bits are all right. Where the overlapping reply's pulses
  cover chips of the earlier reply's later bits in part, the job classes those chips as release
  1.2 did, and the bits are often wrong. Only the length rule changed.
- Pulses off their nominal place, pulse widths other than 20 samples, earlier replies closer to the
  threshold, later preambles whose leading sample is partly up, and d = 200: the generator has
  none (design review, LR-1, LR-2, LR-9, LR-10 and LR-15).
