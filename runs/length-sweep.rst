Overlap sweep over the first bit
================================

Run ``length-sweep`` measures how often an overlapped reply gets the wrong length when the
overlapping preamble's pulses fall on its first bit, on release 1.2's RTL and on the RTL of the
overlap-length ECO, at commit b0d31e7. ``make length-sweep-base`` runs the sweep on release 1.2's
RTL (the queue-overflow copy) with the patched testbench, and ``make length-sweep`` on the patched
copy. Both read the same cases, written by the patched generator.

The sweep places one overlapped pair for every origin offset d from o+201 to o+399 of the earlier
reply, in one-sample steps, for a long and for a short earlier reply and for four amplitude pairs:
240/340, 160/280, 300/500 and 200/600 ADC counts above the floor, whose references differ by 25,
30, 50 and 100 after companding, from one step above the ``RETRIGGER`` margin of 24. That is 1,592
pairs in 16 cases of 100 or 99 pairs, on four channels with the workload's noise. The later reply is
long or short in turn. Pairs on a channel stand 5,800 samples apart, so that a short reply read as
long ends before the next pair. Each reply's earlier pulse phase is drawn as in every bench run, and
the later preamble's leading sample stays below the base threshold, as in the bench's other
overlaps, since before o+290 the raised threshold may not yet apply in every variant of the
detector's latency that the generator tries. The generator writes, beside each case, the channel,
stamp, length and bits of every reply that it sent. ``model/sweep_check.py`` reads every record
that the testbench received and matches it to a sent reply by channel and stamp. It fails on a
wrong length, on a reply without exactly one record, on a record that matches no reply, and on a
case whose bench run did not pass.

Release 1.2's RTL
-----------------

137 of the 1,592 earlier replies get the wrong length, 73 long ones read as short and 64 short ones
read as long. No later reply's length is wrong. The wrong lengths fall at offsets 280 to 339, where
pulse 1 or 2 of the overlap covers part of a chip of the first bit, about 7 to 10 in each band of
20 offsets for the two smaller differences and 13 to 15 for the two larger ones, and once at 260
to 279. A wrong length has further effects: 22 replies give no record and 24 records match no
sent reply, most of them false matches in the data of a long reply that was cut short. Every case
fails the bench against the patched model's records::

   runs 16, replies 3184, wrong lengths 137
   pair role replies wrong_length wrong_bits_at_right_length
   160/280 first 398 44 245
   200/600 first 398 42 265
   240/340 first 398 24 256
   300/500 first 398 27 256
   160/280 offsets 280-299: 15
   160/280 offsets 300-319: 15
   160/280 offsets 320-339: 14
   SWEEP FAIL 137 wrong lengths, 43 other failures

``runs/length-sweep/base_summary.txt`` holds the table by amplitude pair and offset band.

The cause is the rule of releases 1.0 to 1.2, which classes each chip of the first bit as empty,
the earlier reply's or the later one's, by its mean. A chip that the later pulse covers in part
has a mean between the two references and is classed by where it falls, not by which length it
fits.

Patched RTL
-----------

The claim now compares 2 (C1 - C2) with (n(320) - n(340)) x (2 R2 - R1 - F), from the samples
n(c) of each chip that the overlap's pulses cover and the floor F of the earlier reply's preamble
gap (specification, Slots, overlaps and decisions). No length is wrong, every reply gives one
record, and all 16 cases pass the bench::

   runs 16, replies 3184, wrong lengths 0
   SWEEP PASS no wrong length

The first form of the new rule compared the chips at ``HALF_AMP`` below the earlier reference and
also gave no wrong length in the sweep. The review of the rule showed that this level is halfway
between pulse and floor for one amplitude only (design review, LR-1), and the rule was changed to
the level halfway to the floor. The worst re-decode time in the sweep was 358 cycles.

What the sweep does not show
----------------------------

- Wrong bits at the right length: 1,175 of the 1,592 earlier replies carry wrong bits after repair
  (289, 308, 287 and 291 for the four pairs), against 1,022 on release 1.2's RTL, whose wrong
  lengths hid some. The later replies' bits are all right. Where the overlapping reply's pulses
  cover chips of the earlier reply's later bits in part, the job classes those chips as release
  1.2 did, and the bits are often wrong. Only the length rule changed.
- Pulses off their nominal place, pulse widths other than 20 samples, and earlier replies close to
  the threshold: the generator has none (design review, LR-1 and LR-2).
