Overlap-length ECO
==================

The ECO gives an overlapped reply its right length when the overlapping preamble's pulses cover
part of a chip of its first bit. When a stronger preamble claims the channel's job entry, the
earlier reply's first bit, which sets its length, is decided again. Releases 1.0 to 1.2 classed
each chip of that bit by its mean, and a chip that a later pulse covers in part could then be
classed wrong: on release 1.2's RTL the sweep below gives 137 wrong lengths in 1,592 pairs (run
``length-sweep``). The rule is stated in the specification (Slots, overlaps and decisions). In
short, the channel counts the samples of each chip of the first bit that lie in the earlier
reply's reference band, from ``HALF_AMP`` below its reference up to half of ``RETRIGGER`` above,
and the claim adds back the samples that the overlapping preamble covers, which its origin gives.
Every job also takes bit 0 from its length.

No port, register or record field changes. A record's low-confidence count no longer counts bit
0 of an overlapped reply, whose confidence is now always 3.

The ECO is the block's next job after release 1.2. It is laid on the queue-overflow ECO's routed
database, and the base's RTL, scripts and the queue-overflow ECO stay as they are, so that
``make`` still rebuilds release 1.2's databases exactly.

Patches
-------

``overlap_length.patch`` changes the RTL and the model:

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/cfar.sv``, ``rtl/channel.sv``, ``rtl/mlat_core.sv``
     - the newest sample beside each chip sum, to the slot pool
   * - ``rtl/reply_tracker.sv``
     - the count of each chip's samples of the first bit in the reference band
   * - ``rtl/slot_pool.sv``
     - the band, the coverage terms from the overlap's origin offset and the decision at the claim,
       in place of the chip classing
   * - ``rtl/job_entry.sv``
     - the entry's trackers, which take no band
   * - ``rtl/resolver_front_end.sv``
     - bit 0 of a job from its length, with confidence 3
   * - ``model/mlat_model.py``
     - the same rule in the reference model

``overlap_length_bench.patch`` changes the bench. The generator gets the sweep and adds a
40-pair sample of it to the ``overlaps`` run, whose pairs' lengths it checks against the sent
ones. The testbench prints the words of every record that it matches, and
``model/sweep_check.py`` holds the sweep's records to the sent replies. ``make length-eco-src``
copies ``rtl/``, ``tb/`` and ``model/`` to ``build/length-eco/src``, applies the queue-overflow
patches and then these two, generates every case and the sweep with the patched model, and writes
the copy's ``design.json``.

Sweep
-----

The sweep places one overlapped pair for every origin offset from o+201 to o+399 of the earlier
reply, in one-sample steps, for a long and a short earlier reply and five amplitude pairs, the
last with ``CFAR_OFFSET`` lowered to 16 so that an earlier reply 25 above the floor is detected:
1,990 pairs in 20 cases. ``make length-sweep`` runs every case on the patched RTL and fails on a
wrong length, a reply without exactly one record, a record that matches no reply, or a case whose
bench run fails. ``make length-sweep-base`` runs the same cases on release 1.2's RTL and passes
only when the check finds wrong lengths there. Run ``length-sweep`` records both.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make length-eco-src``
     - the patched copy and its cases in ``build/length-eco/src``
   * - ``make length-sweep``, ``make length-sweep-base``
     - the sweep on the patched RTL, and on release 1.2's RTL, where it must fail
   * - ``make length-eco-synth``
     - the patched copy synthesized as the base is
