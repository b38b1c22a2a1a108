Koszalite-MLAT hand-off
=======================

``mlat_chip`` is a four-channel 1090 MHz multilateration reply processor in IHP SG13G2. It is one
flat level with its own ring of 88 pads on a square die of 3,128 um, and runs its core at
117.5 MHz from ``clk``. You receive it as a set of views of the routed, filled and sealed layout
with the queue-overflow change, a metal-only ECO on spare cells that adds the sticky status bit
``STATUS[11]``. The views are listed with their sizes and SHA-256 sums in ``MANIFEST.txt`` beside
them. The pins and registers are specified in *Koszalite-MLAT interface* (the bit in its section
"Queue-overflow status (revision with the ECO)"), the processing in *Koszalite-MLAT
specification*, and the board in *Koszalite-MLAT integration notes*.

This is release 1.3, a new layout of new RTL on the outline, pads, power grid and layout scripts
of release 1.2. The RTL decides an overlapped reply's length by the specification's rule, and it
mends four faults of release 1.2: a capture reset during a record's hand-off to the record queue
now lets that record leave whole and no longer corrupts the next one, the raised threshold now
covers a reply's last sample, repair now takes only bits of confidence below 3, and ``rst_n`` now
also clears the SPI frame in progress (*Koszalite-MLAT interface*, Resets). The pads, their order
and their signals are those of release 1.0, so a board made for an earlier release takes this
one.

**Release 1.3 is signed off.** The whole sign-off of the base layout in the clean-clone run
``release-1-3`` passed 29 checks, the kit's whole DRC deck among them, and gives SIGNOFF PASS.
The whole sign-off of the released layout with the release bars, in the same run, passed 30
checks, the ``[frozen]`` comparison with the base among them, and gives SIGNOFF PASS; its drc run
with the kit's whole deck (``make eco-drc``) passed. Figures below come from run ``release-1-3``.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made from the routed database by
   * - ``mlat_chip.gds``
     - the chip GDS with cell layouts, seal ring and metal fill, as the flow's GDS step writes it
     - a copy of that step's output
   * - ``mlat_chip.lef``
     - LEF abstract of the whole die, one pin for each port
     - ``write_abstract_lef``
   * - ``mlat_chip.v``
     - final netlist, without supply pins
     - ``write_verilog``
   * - ``mlat_chip_pg.v``
     - final netlist with the supply pins of every cell
     - ``write_verilog -include_pwr_gnd``
   * - ``mlat_chip_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of the chip as one Liberty cell, mode ``func``
     - ``write_timing_model``, one session for each corner
   * - ``mlat_chip_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of every routed net
     - ``extract_parasitics`` with the kit's RC rules
   * - ``mlat_chip_func.sdc``, ``_shift.sdc``, ``_capture.sdc``, ``_bist.sdc``
     - constraints of each mode, for the final netlist
     - ``write_sdc`` after the project's constraints are read in that mode

The corners are those of the kit's libraries.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells and SRAMs
     - Pads
     - Wire capacitance
   * - slow
     - 1.08 V, 125 C
     - 1.08 V core, 3.0 V I/O, 125 C
     - nominal times 1.12
   * - typ
     - 1.20 V, 25 C
     - 1.2 V core, 3.3 V I/O, 25 C
     - nominal
   * - fast
     - 1.32 V, -40 C (SRAMs -55 C)
     - 1.32 V core, 3.6 V I/O, -40 C
     - nominal times 0.88

Making the views
~~~~~~~~~~~~~~~~

``make handoff`` writes the views into ``build/handoff`` from the routed database in
``HANDOFF_FROM``, which is the ECO's layout folder unless you name another one. It empties the
folder first, so that no view of an earlier layout is left over. On the ECO's layout in run
``release-1-3`` it took half a minute with three threads::

   make handoff

Every step prints a ``handoff:`` line, and a step that cannot write its view stops the target.
The last step checks that all 14 views are present and not empty, and only then writes
``MANIFEST.txt``. ``make handoff-bad`` shows that check refusing a folder with one view missing
and one empty. The tools that run each step are listed in *Tools*, section "Steps".

Parasitics
~~~~~~~~~~

The routed nets are extracted once with the kit's OpenRCX rules for IHP SG13G2, the same rules
file that sign-off reads. Those rules hold a single nominal model, so the slow and fast files are
the nominal extraction with its capacitance unit set to 1.12 pF and 0.88 pF. These are the corner
capacitances that sign-off times with. Resistance is the same at every corner. The SPEF carries no
pin capacitance.

Timing models
~~~~~~~~~~~~~

Each model is written in a session that loads only its own corner's libraries, because with
several corners loaded the fast model would take the slow clock-to-output times. The session reads
that corner's SPEF and the ``func`` constraints of ``mlat_chip_func.sdc`` with every
``set_driving_cell`` line taken out, because a driving cell on the clock port would be counted
into every arc of the model. The model holds the port arcs and checks of ``func`` only. Path
exceptions given with ``-through`` or ``-to`` are left out of the model, so its checks can be
tighter than those of the full constraints.

Constraints
~~~~~~~~~~~

Each SDC is the project's constraints as read in one mode on the final netlist, with every clock
propagated through its built tree. The files are written with the slow libraries loaded, and
library cells are named without their library (``*/sg13g2_IOPadAnalog``), so that you can read
them at any corner. They keep the board assumptions of the constraints, a 4 mA pad driving every
input and 5 pF on every output, and the 5% derates.

Checks
------

The GDS in the hand-off is the ECO's GDS, ``build/eco/6_final.gds`` of run ``release-1-3``, with
the SHA-256 sum ``848e40f93813de4082616f429c7e08d1e040ffd183c7da3155553ed1f6398331``, which the
ECO's whole sign-off and its drc run with the kit's whole deck in that run read and judged. The
whole sign-off of the base in the same run judged the GDS, DEF and netlist of the base layout, which the ECO changes by
reconnecting 10 spare cells of the groups ``spare_82`` and ``spare_83`` with new metal, with 0
cells added, removed or moved. The ECO's own checks judged the changed layout. The other views
are written from the ECO's routed database, from which its DEF was written, and were not judged by
sign-off themselves.

.. list-table::
   :header-rows: 1

   * - View
     - Checks run on it or on its source
     - Result on the base, run ``release-1-3``
     - Result on the released layout, run ``release-1-3``
   * - GDS
     - sign-off ``drc`` (the kit's whole deck, extra rules included, and density; in the ECO's
       release run its main rules and density, and in ``make eco-drc`` the whole deck), ``lvs``,
       and the comparison of the GDS with the database
     - clean, LVS compared 314,859 instances, 91,477 nets and 68 ports
     - clean with the whole deck, LVS compared 314,859 instances, 91,477 nets and 68 ports
   * - DEF of the same layout
     - sign-off ``placement``, ``macros``, ``grid``, ``routing``, ``antenna``, ``ir``, ``slack``,
       ``clocks``, ``electrical`` and ``parasitics``, on sign-off's own extraction; for the ECO
       also its stage's router and antenna reports, its layout check (``make eco-check``) and
       the timing of every path through a new net on its own extraction (``make eco-timing``)
     - every one passed
     - every one passed (setup +1.249 ns, hold +0.098 ns at worst); 0 router markers and no
       antenna violation after the stage, layout check passed (0 checks failed), new paths
       +3.172 ns setup and +0.097 ns hold at worst (run ``base-1-3``, on the same DEF)
   * - Netlist of the same layout
     - sign-off ``equiv`` (against the synthesized netlist), ``rtl`` (against the RTL) and
       ``gatesim`` (the testbench on the final netlist), each with ``scan_en`` at 0, and the
       project's scan shift through all eight chains
     - passed, with ``rtl`` proving all but 191 of 44,719 compare points and taking those over
       random cycles
     - scan shift passed through all eight chains; ``equiv``, ``rtl`` and ``gatesim`` against the
       patched RTL and bench passed, and ``frozen`` found 0 cells added, removed, resized or
       moved
   * - Constraints
     - sign-off ``sdc``, ``constrained`` and ``exceptions`` on the project's constraints in every
       mode, from which the hand-off SDC are rendered
     - passed
     - passed
   * - Timing models and SPEF
     - slack of ``func`` in each model session on the hand-off SPEF (no sign-off check)
     -
     - see below
   * - LEF
     - none beyond the manifest
     -
     -
   * - Every view
     - present and not empty (``make handoff``)
     -
     - passed, 14 views

The model sessions on the ECO's layout report the ``func`` slack below. They differ from sign-off
in the extraction (the hand-off's own nominal extraction against sign-off's) and in the inputs,
which have no driving cell in these sessions. Sign-off's own figures for the released layout are
+1.249 ns setup at the slow corner and +0.098 ns hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS, hand-off session (ns)
     - Hold WNS, hand-off session (ns)
     - Sign-off, run ``release-1-3`` (ns)
   * - slow
     - +0.885
     - +0.273
     - setup +1.249
   * - typ
     - +3.734
     - +0.163
     -
   * - fast
     - +3.815
     - +0.080
     - hold +0.098

Pads
----

Each port lies on Metal5 over the centre of its 70 um bond pad, and the bond pad's metal reaches up
to TopMetal2 there. The table is generated from the routed DEF by ``make handoff-pads`` and must
not be edited by hand. It lists each side from its lower or left end. Supply pads carry the name
of their supply (``VDD`` and ``VSS`` 1.2 V core, ``IOVDD`` and ``IOVSS`` 3.3 V ring). The four
corner cells have no bond pad.

.. include:: handoff_pads.rst

Test modes
----------

``test_mode`` and ``scan_en`` select the mode. Tie both low on a board that is not a tester. The
memory BIST needs no test pin, and is started over SPI in normal operation.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Constraints
   * - normal operation
     - 0
     - 0
     - ``clk`` at 117.5 MHz, ``adc0_clk`` to ``adc3_clk`` at 40 MHz, ``spi_sclk`` up to 25 MHz
     - ``mlat_chip_func.sdc``
   * - scan shift
     - 1
     - 1
     - ``clk`` alone at 40 ns (25 MHz), with every other domain on ``clk`` through its test clock mux
     - ``mlat_chip_shift.sdc``
   * - scan capture
     - 1
     - 0
     - ``clk`` alone, 40 ns, as in shift
     - ``mlat_chip_capture.sdc``
   * - memory BIST
     - 0
     - 0
     - as in normal operation, with the BIST enable high at every SRAM
     - ``mlat_chip_bist.sdc``

With ``test_mode`` high the reset synchronizers are bypassed, so ``rst_n`` reaches the flops
behind them directly. Hold ``rst_n`` high and still while you shift and capture. Hold ``spi_cs_n``
low while you shift and capture, because ``spi_cs_n`` high resets the SPI shift logic at the end
of chain 7. The constraints of the two scan modes assume that the tester drives its inputs 5 to
10 ns after the rising edge of ``clk`` and strobes the outputs 10 ns before the next one.
``scan_en`` also drives the test enable of every clock gate, so the gated registers shift with the
rest.

Scan chains
~~~~~~~~~~~

Every flop is on a scan chain, 13,935 in all, on eight chains. 13,934 are scan flops. The
queue-overflow register that the ECO made from a spare flop is a plain flop behind a scan
multiplexer that ``scan_en`` selects, and sits in chain 6 between ``rec_syndrome[10]`` and
``rec_syndrome[14]`` of the garble resolver's back end, which made chain 6 grow from 1,741 to
1,742 flops. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. Shift 1,742 cycles to load
or unload every chain. A lockup latch sits wherever a chain passes from one clock domain to
another on the same edge. The lengths below were traced on the routed netlist of run ``release-1-3``,
through which the project's scan shift check passed a walking and a pseudo-random stream on every
chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Shift cycles
     - Domains along the chain
   * - 0
     - 1,742
     - 1,741
     - the four ADC clocks (20 flops on their falling edge, 468 on the rising edge), then 1,254 on ``clk``
   * - 1 to 5
     - 1,742 each
     - 1,742
     - ``clk``
   * - 6
     - 1,742
     - 1,742
     - ``clk``, the queue-overflow register among them
   * - 7
     - 1,741
     - 1,741
     - 1,638 on ``clk``, then 103 on ``spi_sclk``

Chain 0 holds one flop more than its shift cycles. Its first 20 flops shift on the falling edge,
so a bit reaches the first of them half a cycle after ``scan_in[0]`` is driven, and passes from
the last of them to the next flop in another half cycle.

Memory BIST
-----------

The BIST runs March C- on all ten SRAMs at the speed of ``clk``, in about 45 us. You start it and
read its result over SPI, with the frame and registers given in *Koszalite-MLAT interface*,
sections "Host interface (SPI)" and "Registers". While it runs it holds the core datapath and every
capture side in reset, so traffic stops and resumes cleanly after it. A start while it is busy is
ignored.

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Bits
   * - ``BIST_CONTROL``
     - 0x30
     - [0] write 1 to start, reads 0
   * - ``BIST_RESULT``
     - 0x31
     - [9:0] one failure bit for each SRAM, [16] done, [17] busy
   * - ``STATUS``
     - 0x02
     - [8] busy, [9] done, [10] failed
   * - ``IRQ_STATUS``
     - 0x04
     - [2] BIST done

``STATUS[11]`` is the queue-overflow bit of the ECO and not part of the BIST. The BIST leaves it
as it is, and no record is dropped while the BIST holds the datapath.

The failure bits of ``BIST_RESULT`` name the SRAMs in this order from bit 0: channel 0 bank 0,
channel 0 bank 1, and so on to channel 3 bank 1, then the record queue's low and high halves. As
48-bit frames, most significant bit first, the start is the write ``0x30_00_00000001``, and the
result is read with ``0xB1_00`` followed by 32 clocks in which ``spi_miso`` gives the data. The
memories passed if done is 1 and bits 9 to 0 are all 0.

Known misses and weaknesses
---------------------------

- The static drop with the resolver and its buffer reads busy all the time, at 1.25 times that
  case's 131.9 mW, is 0.66% on VDD and 0.58% on VSS against the 1.8% that the solve may take of
  the 2% budget (run ``release-1-3``). The solve is static, at the typical corner, and leaves out
  the pads' own current. The tenth of the budget held for those is an allowance that no solve
  confirms, and does not by itself cover 125 C, where this grid's bound, scaled as release 1.1's
  was, comes to about 0.81% (design review PG-2).
- TopMetal2 holds 24.0% in 110 of 484 windows of 200 um over the core, below the technology
  LEF's 25% (run ``grid``, design review PG-3); the kit's global density rule passes.
- The kit's deck finds 1,096 markers (Pad.fR) where the kit's bond pad meets its I/O cell. They
  lie inside the kit's own cells, which sign-off reads as black boxes and does not count.
- Sign-off's ``rtl`` check takes 191 of 44,719 compare points (the ADC capture registers) over
  random cycles rather than proving them (run ``release-1-3``).
- ``equiv``, ``rtl`` and ``gatesim`` hold ``scan_en`` at 0. The scan path is checked only by the
  project's scan shift simulation, which runs without timing.
- The dense-garble workload keeps each front end of the resolver busy about 2% of the time, so
  sign-off's power and IR figures are those of a resolver that rests between jobs. The bound above
  covers a resolver that never rests.
- Where an overlapping reply covers the chips of the earlier reply's later bits only in part,
  those bits are often wrong after repair. The sweep of every first-bit offset from o+201 to
  o+399 finds the length of every reply right (0 wrong in 1,990 pairs), but 1,518 of the 1,990
  earlier replies with a wrong bit (run ``release-1-3``).
- The repair candidates' list keeps entries from an earlier reply past its count. Only the first
  count entries are used, so the entries past it change nothing at the ports; a record with no
  candidate still takes the back end's 15 trials.
- The testbench aims its cases of a capture reset during a record's offer by the back end's own
  latency, which the specification leaves free, and cuts no job's record in its offer.
- The timing models leave out path exceptions given with ``-through`` or ``-to``, and come from
  an extraction that differs from sign-off's (see `Checks`_). Use them for the ports, and the
  netlist with the SPEF and SDC for full timing.
- The hand-off SPEF is the project's own extraction with the kit's OpenRCX rules, whose single
  nominal model gives the slow and fast files by scaling (see `Parasitics`_).
- The LEF obstructs every layer over the pads as well as the core, and gives each port on Metal5
  only, although the bond pad is open on TopMetal2.
- The board drivers and loads in the constraints (a 4 mA pad on each input, 5 pF on each output)
  are assumptions, since no board design is available.
- The netlists hold every physical cell of the layout (fill, decap, antenna diodes and the pad
  ring), as LVS compared them.
