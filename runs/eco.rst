Queue-overflow ECO
==================

The sticky queue-overflow bit (``STATUS[11]``, see ``eco/README.rst``) was added to the routed
base layout as a metal-only ECO. The base is ``build/layout`` with the output hold and the two
reserved spare groups. The stage was built with ``make eco-src eco NUM_CORES=4`` and checked
with ``make eco-synth eco-timing eco-check eco-check-bad eco-dft eco-dft-bad`` and
``signoff run signoff/mlat_chip_eco.toml --only lock,design,frozen,equiv,structure``. The
stage was first developed on the frozen layout of ``freeze``, which lacks the reserved groups,
with the patch applied to that layout's RTL.

Size of the change
------------------

The plan step found every tapped net by its function over the named registers. Eleven spare
cells of the two reserved groups were reconnected. The register file's group is ``spare_77`` and
the record queue's is ``spare_78``. No cell was added, moved, resized or removed.

.. list-table::
   :header-rows: 1

   * - Cell
     - Use
     - Tapped base nets
   * - ``spare_78_4`` (``inv_4``), ``spare_78_0`` (``nand2_2``)
     - dropped record (low)
     - offered record, low (``_038104_``), queue write enable, low (``net15863``)
   * - ``spare_77_0`` (``nand2_2``), ``spare_77_2`` (``nor2_2``)
     - clear of the bit
     - write strobe (``net5588``), ``write_hold[11]``, ``STATUS`` decode, low (``_050245_``)
   * - ``spare_77_4``, ``spare_77_5`` (``inv_4``), ``spare_77_3`` (``nor2_2``)
     - bit kept unless cleared
     -
   * - ``spare_78_1`` (``nand2_2``)
     - next state
     -
   * - ``spare_78_6`` (``mux2_2``), ``spare_78_7`` (``dfrbpq_1``)
     - scan mux and the register
     - ``scan_en`` branch ``net1141``, core reset branch ``net9896``, scan data from
       ``u_core.u_record_queue.word_data[30]`` into ``u_core.u_output_port.remaining[22]``
   * - ``spare_77_6`` (``mux2_2``)
     - read value of bit 11
     - base read value ``_063736_``, whose load ``_130279_/A1`` moved to the mux

Routing
-------

The global route was reopened incrementally, the wires of the 24 nets whose pins changed were
destroyed, and the router took them again. Of the 31 nets whose wiring differs from the base, 11
are new, 13 are base nets with a changed pin (the nine named above and four spare tie nets), and
7 are neighbours that the router moved while it cleared
its markers (``_004411_``, ``_010108_``, ``_039886_``, ``_050281_``, ``_050285_``, ``_050327_``,
``net11317``). The route ended clean::

    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO LPN-0001] detailed_route: wall 4.03 s, cpu 13.88 s, peak 6812 MB

``check_antennas`` found no violation before or after the bridge step, and fill placed no new cell.

New paths
---------

Every path through a new net was timed on the ECO's own extraction (OpenRCX with the platform's
rules) in every mode at both corners. The worst of each:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup slack (ns)
     - Hold slack (ns)
     - Worst path
   * - func, slow
     - 4.004
     - 1.073
     - ``command[4]`` to ``reg_rdata[11]`` (setup)
   * - func, fast
     - 6.642
     - 0.365
     - ``spare_78_7`` to ``remaining[22]/SCD`` (hold)
   * - bist, fast
     - 7.290
     - 0.158
     - ``spare_78_7`` to ``remaining[22]/SCD`` (hold)
   * - shift, fast
     - 38.467
     - 0.158
     - as above
   * - capture, slow
     - 35.894
     - 0.456
     - ``write_pointer[0]`` to ``spare_78_7/D`` (setup)

The base's own worst slack (+1.536 ns setup, +0.113 ns hold at the sign-off of ``freeze``) is
not on these paths.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Scope
     - Result
   * - sign-off lock, design (patched copy), structure
     - whole chip
     - pass
   * - sign-off equiv, ECO netlist against the synthesized patched RTL
     - whole chip
     - pass: 14,067 of 14,067 registers, 16 outputs, 2,904 macro inputs, with ``scan_en`` at 0
   * - sign-off frozen against the base DEF
     - ports, pin order, outline, placement, base layers, clock tree, ``Cont`` and the top layers
     - pass: cells added, removed, resized and moved 0, nets rerouted 31
   * - layout check (``make eco-check``), no reserve
     - whole chip
     - pass: 14,067 scan flops (one through a scan mux), 8 chains of 1,758 to 1,759 flops, every
       flop within 181 um of a whole group, with 81 whole groups left
   * - scan shift (``make eco-dft``)
     - every chain
     - pass: chain 4 shifts 1,759 cycles
   * - bad inputs (``make eco-check-bad eco-dft-bad``)
     - ECO scan mux off ``scan_en``
     - both rejected: ``FAIL scan flops: ... first spare_78_7``, ``FAIL scan chain trace: 2 faults``
   * - GDS through the base's step
     - whole chip
     - written

On the frozen layout the same stage passed every check above but the spare reach, which failed
at 228 um because that layout has no reserved groups. That is the case that the reserved groups
were added for.

Not run here: the bench, gate simulation, coverage and mutants on the patched copy (the bench
patch does not exist yet), and sign-off's timing, layout and deck groups on the ECO's GDS. Those
need the whole run, ``make eco-signoff``, which also repeats the layout check and the scan shift.
DRC, LVS, antenna and IR drop must run on the whole chip, because the new wires cross about
900 um between the two groups and the router moved seven neighbouring nets.
