Queue-overflow ECO
==================

The sticky queue-overflow bit (``STATUS[11]``, see ``eco/README.rst``) was added to the routed
base layout as a metal-only ECO. The base is ``build/layout`` of run ``closure``, rebuilt after
the PPS fix with the output hold and the two reserved spare groups (*Closure of the base chip*).
Run ``eco`` laid the stage on it with ``make eco-gds`` into ``build/eco``. The figures below come
from that stage's plan, log and reports and from ``make eco-timing``, ``eco-check`` and
``eco-dft`` on its database. The stage was first developed on the frozen layout of ``freeze``,
which lacks the reserved groups and on which the spare reach failed (the case that the reserved
groups were added for), and then on an earlier rebuild of the base.

Size of the change
------------------

The plan step found every tapped net by its function over the named registers. Ten spare
cells of the two reserved groups were reconnected. The register file's group is ``spare_68`` and
the record queue's is ``spare_69``. No cell was added, moved, resized or removed.

.. list-table::
   :header-rows: 1

   * - Cell
     - Use
     - Tapped base nets
   * - ``spare_69_0`` (``nand2_2``)
     - dropped record (low)
     - offered record (``_040178_``), queue write enable, low (``net7795``)
   * - ``spare_68_0`` (``nand2_2``), ``spare_68_2`` (``nor2_2``)
     - clear of the bit
     - write strobe (``_014817_``), ``write_hold[11]``, ``STATUS`` decode, low (``_044278_``)
   * - ``spare_68_4``, ``spare_68_5`` (``inv_4``), ``spare_68_3`` (``nor2_2``)
     - bit kept unless cleared
     -
   * - ``spare_69_1`` (``nand2_2``)
     - next state
     -
   * - ``spare_69_6`` (``mux2_2``), ``spare_69_7`` (``dfrbpq_1``)
     - scan mux and the register
     - ``scan_en`` branch ``net13897``, core reset branch ``net9778``, scan data from
       ``u_core.u_garble_resolver.u_back_end.rec_bits[108]`` into
       ``u_core.u_garble_resolver.u_back_end.rec_syndrome[11]``
   * - ``spare_68_6`` (``mux2_2``)
     - read value of bit 11
     - base read value ``_059730_``, whose load ``_126344_/A1`` moved to the mux

The offered record came in the true polarity and the write enable low, so the dropped record
needed one ``nand2_2`` and no inverter. The register joins scan chain 6 (1,758 flops) between
``rec_bits[108]`` and ``rec_syndrome[11]`` of the garble resolver's back end, whose two flops sit
about 400 um above the record queue's group.

Routing
-------

The global route was reopened incrementally and the 23 nets whose pins changed were routed
again. Of the 31 nets whose wiring differs from the base DEF (a comparison of the ``NETS``
sections of ``build/layout/6_final.def`` and ``build/eco/6_final.def``), 10 are new, 13 are base
nets with a changed pin (the nine named above and four spare tie nets), and 8 are neighbours that
the router moved while it cleared its markers (``_052929_``, ``net14326``, ``net5700``,
``net5701``, ``net8564``, ``u_core.u_reg_file.dropped[0]``, ``u_core.u_reg_file.dropped[15]``,
``u_core.u_reg_file.irq_enable[0]``). The route ended clean::

    [INFO DRT-0199]   Number of violations = 17.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO LPN-0001] detailed_route: wall 3.51 s, cpu 16.81 s, peak 6859 MB
    eco: 0 markers after routing

The 17 markers of the first pass were 13 shorts and 3 spacing markers on Metal2 and one spacing
marker on Metal3; ``eco_route_drc.rpt`` is empty. This global route stored no congestion marker,
and the six markers in ``eco_congestion.rpt`` are from an earlier global route (``GRT-1279``).
``check_antennas`` found no net or pin violation on the routed wires or at the end of the stage
(``eco_antenna_routed.rpt`` and ``eco_antenna.rpt`` are empty), and fill placed no new cell.

New paths
---------

Every path through one of the 10 new nets was timed on the ECO's own extraction (OpenRCX with the
platform's rules, 95,451 nets) in every mode at both corners
(``build/eco/reports/eco_timing.txt``). The worst of each:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup slack (ns)
     - Hold slack (ns)
     - Worst setup path
   * - func, slow
     - 3.273
     - 1.273
     - ``command[4]`` to ``reg_rdata[11]``
   * - func, fast
     - 6.346
     - 0.461
     - ``command[4]`` to ``reg_rdata[11]``
   * - bist, slow
     - 5.759
     - 0.428
     - ``command[5]`` to ``reg_rdata[11]``
   * - bist, fast
     - 7.341
     - 0.142
     - ``command[4]`` to ``reg_rdata[11]``
   * - shift, slow
     - 36.804
     - 0.428
     - ``core_reset`` to ``reg_rdata[11]``
   * - shift, fast
     - 38.510
     - 0.142
     - ``command[6]`` to ``reg_rdata[11]``
   * - capture, slow
     - 35.928
     - 0.428
     - ``read_pointer[0]`` to ``spare_69_7/D``
   * - capture, fast
     - 38.150
     - 0.142
     - ``read_pointer[0]`` to ``spare_69_7/D``

The worst hold path is the same in every scene: ``spare_69_7/Q`` to
``rec_syndrome[11]/SCD``, the register's scan link to the next flop of chain 6. The worst setup
slack is +3.273 ns (func, slow) and the worst hold slack +0.142 ns (bist, shift and capture, fast).

The base's own worst slack (+1.850 ns setup, +0.108 ns hold at the whole sign-off of
``closure``) is not on these paths. Paths through the tapped base nets, which gained loads but
are not new, are timed only by the whole sign-off.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Scope
     - Result
   * - sign-off lock, design, structure, frozen against the base DEF, equiv against the
       synthesized patched RTL
     - whole chip
     - pass (whole sign-off below): frozen 11 of 11 with cells added, removed, resized and
       moved 0 and 31 nets rerouted; equiv 6 of 6 with ``scan_en`` at 0
   * - layout check (``make eco-check``), no reserve
     - whole chip
     - pass, 0 checks failed: 14,071 scan flops (one through a scan mux), 0 plain flops, 8 chains
       of 1,758 to 1,759 flops, every flop within 183 um of a whole group (reach 200 um), with 74
       whole groups left and ``spare_68``, ``spare_69`` no longer whole
   * - scan shift (``make eco-dft``)
     - every chain
     - pass: 8 chains, chain 6 shifts 1,759 cycles; the trace finds all 14,071 scan flops on the
       8 chains
   * - bad inputs (``make eco-check-bad eco-dft-bad``)
     - ECO scan mux off ``scan_en``, and its select tied
     - both rejected: the layout check fails ``scan flops`` (``spare_69_7`` plain) and
       ``scan chains`` (chain 6 breaks after 994 flops), and the chain trace finds 2 faults
   * - GDS through the base's step
     - whole chip
     - written again from this ECO's database (the step now removes a GDS older than the
       database first)

Sign-off
--------

The whole ECO sign-off of this layout ran in the work tree at commit 2f32097 with ``--record``
(``signoff run signoff/mlat_chip_eco.toml -D eco=build/eco -D base=build/layout --record -j 8``,
folder ``build/signoff-eco2``; ``runs/eco/signoff.txt``). It gives SIGNOFF OPEN: 29 checks pass,
and the one open item is the mutant bar of the patched copy, which stands in ``signoff/pending``:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 477 s
   PASS  equiv        6 of 6 items passed, 602 s
   PASS  slack        84 of 84 items passed, 444 s
   PASS  ir           2 of 2 items passed, 2400 s
   PASS  routing      6 of 6 items passed, 2793 s
   PASS  gatesim      24 of 24 items passed, 2914 s
   PASS  drc          3 of 3 items passed, 2979 s
   PASS  lvs          25 of 25 items passed, 3199 s
   OPEN  mutants      1 of 2 items passed, 3313 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN mlat_chip_eco (not signed off): 29 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``closure``)
     - ECO (``eco``)
   * - setup, slow corner, worst mode
     - +1.850 ns
     - +1.820 ns
   * - hold, fast corner, worst mode
     - +0.108 ns
     - +0.108 ns
   * - power, workload
     - 80.18 mW
     - 80.18 mW
   * - static drop, worse rail
     - 1.10%
     - 1.10%
   * - wire length
     - 5.081 m
     - 5.086 m
   * - cells added, removed, resized, moved
     - not applicable
     - 0, 0, 0, 0
   * - nets rerouted
     - not applicable
     - 31

DRC, LVS, antenna, density and IR drop ran on the whole chip, not on a region, because the new
wires cross about 1,000 um between the two groups and the router moved eight neighbouring nets.
The bench, gate simulation, coverage and mutants ran on the patched copy: every run passes, and
the mutant draw and its five survivors are those of the base, none in the queue-overflow logic.
The setup slack of the worst path moved by 0.03 ns, because tapped base nets gained a load. The
figures were recorded in ``runs/signoff.csv`` for later runs of the ECO.
