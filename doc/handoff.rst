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

This is release 1.2. It differs from release 1.1 only in the pad feeds of the core supply,
which are drawn as fingers so that the kit's slit rule holds, and in the fill, whose shapes keep
the kit's filler space; release 1.1 differed from release 1.0 only in the core power grid. The
pads, their order and their signals are those of release 1.0, so a board made for it takes this
release. Its RTL is also that of release 1.0, which differs from the specification and the
interface in the points listed under `Known misses and weaknesses`_.

**The chip is not signed off.** The whole sign-off of the base layout in the clean-clone run
``release-1-2`` passed 28 checks, the kit's whole DRC deck among them, and gives SIGNOFF OPEN on
the mutant bar of the testbench, which is missed by one mutant and stands in
``signoff/pending``. The whole sign-off of the released layout with the release bars, in the
same run, passed 29 checks, the ``[frozen]`` comparison with the base among them, and gives
SIGNOFF FAIL on the same mutant bar, since the release bars allow nothing open; its drc run with
the kit's whole deck (``make eco-drc``) passed. See `Known misses and weaknesses`_. Figures below
come from run ``release-1-2``.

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
``release-1-2`` it took about a minute with three threads::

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

The GDS in the hand-off is the ECO's GDS, ``build/eco/6_final.gds`` of run ``release-1-2``, with
the SHA-256 sum ``d9fc5bf751f51940ad4bf457a6cc3b75da2e05da75d40d9a80f0acffe7a142c2``, which the
ECO's whole sign-off and its drc run with the kit's whole deck in that run read and judged. The
whole sign-off of the base in the same run judged the GDS, DEF and netlist of the base layout, which the ECO changes by
reconnecting 10 spare cells of the groups ``spare_68`` and ``spare_69`` with new metal, with 0
cells added, removed or moved. The ECO's own checks judged the changed layout. The other views
are written from the ECO's routed database, from which its DEF was written, and were not judged by
sign-off themselves.

.. list-table::
   :header-rows: 1

   * - View
     - Checks run on it or on its source
     - Result on the base, run ``release-1-2``
     - Result on the released layout, run ``release-1-2``
   * - GDS
     - sign-off ``drc`` (the kit's whole deck, extra rules included, and density; in the ECO's
       release run its main rules and density, and in ``make eco-drc`` the whole deck), ``lvs``,
       and the comparison of the GDS with the database
     - clean, LVS compared 317,734 instances, 96,124 nets and 68 ports
     - clean with the whole deck, LVS compared 317,734 instances, 96,124 nets and 68 ports
   * - DEF of the same layout
     - sign-off ``placement``, ``macros``, ``grid``, ``routing``, ``antenna``, ``ir``, ``slack``,
       ``clocks``, ``electrical`` and ``parasitics``, on sign-off's own extraction; for the ECO
       also its stage's router and antenna reports, its layout check (``make eco-check``) and
       the timing of every path through a new net on its own extraction (``make eco-timing``)
     - every one passed
     - every one passed (setup +1.874 ns, hold +0.104 ns at worst); 0 router markers and no
       antenna violation after the stage, layout check passed (0 checks failed), new paths
       +3.372 ns setup and +0.130 ns hold at worst (run ``feeds-eco``, on the same DEF)
   * - Netlist of the same layout
     - sign-off ``equiv`` (against the synthesized netlist), ``rtl`` (against the RTL) and
       ``gatesim`` (the testbench on the final netlist), each with ``scan_en`` at 0, and the
       project's scan shift through all eight chains
     - passed, with ``rtl`` proving all but 206 of 45,127 compare points and taking those over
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
+1.874 ns setup at the slow corner and +0.104 ns hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS, hand-off session (ns)
     - Hold WNS, hand-off session (ns)
     - Sign-off, run ``release-1-2`` (ns)
   * - slow
     - +1.481
     - +0.245
     - setup +1.874
   * - typ
     - +3.467
     - +0.147
     -
   * - fast
     - +3.627
     - +0.088
     - hold +0.104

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

Every flop is on a scan chain, 14,071 in all, on eight chains. 14,070 are scan flops. The
queue-overflow register that the ECO made from a spare flop is a plain flop behind a scan
multiplexer that ``scan_en`` selects, and sits in chain 6 between ``rec_bits[111]`` and
``rec_syndrome[6]`` of the garble resolver's back end, which made chain 6 grow from 1,758 to
1,759 flops. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. Shift 1,759 cycles to load
or unload every chain. A lockup latch sits wherever a chain passes from one clock domain to
another on the same edge. The lengths below were traced on the routed netlist of run ``release-1-2``,
through which the project's scan shift check passed a walking and a pseudo-random stream on every
chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Shift cycles
     - Domains along the chain
   * - 0
     - 1,759
     - 1,758
     - the four ADC clocks (20 flops on their falling edge, 468 on the rising edge), then 1,271 on ``clk``
   * - 1 to 5
     - 1,759 each
     - 1,759
     - ``clk``
   * - 6
     - 1,759
     - 1,759
     - ``clk``, the queue-overflow register among them
   * - 7
     - 1,758
     - 1,758
     - 1,655 on ``clk``, then 103 on ``spi_sclk``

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

- The chip is not signed off. The mutant bar of sign-off's testbench checks is missed by one
  mutant, for the base and for the ECO: 25 of 30 mutants are caught (83%, the bar is 85%). The
  five survivors change nothing that the ports can show, and neither the design nor the draw may
  be changed to remove one. The miss stands in ``signoff/pending`` for both configurations, so the
  ECO's run with the release bars, which allow nothing open, cannot give SIGNOFF PASS.
- The static drop with the resolver and its buffer reads busy all the time, at 1.25 times that
  case's 133.4 mW, is 0.68% on VDD and 0.59% on VSS against the 1.8% that the solve may take of
  the 2% budget (run ``release-1-2``). The solve is static, at the typical corner, and leaves out
  the pads' own current. The tenth of the budget held for those is an allowance that no solve
  confirms, and does not by itself cover 125 C, where this grid's bound is estimated at about
  0.84% (design review PG-2).
- TopMetal2 holds 24.0% in 110 of 484 windows of 200 um over the core, below the technology
  LEF's 25% (run ``grid``, design review PG-3); the kit's global density rule passes.
- Release 1.1's GDS does not pass the kit's whole DRC deck: run afterwards on its ECO and base GDS
  (run ``extra-deck-1-1``), the extra rules find twelve pad feeds 31 to 47 um wide without slits
  (Slt.c) and 289 markers where fill shapes stand closer than the kit's 0.42 um filler space on
  Metal2 to Metal5. Release 1.2 replaces it.
- The kit's deck finds 1,096 markers (Pad.fR) where the kit's bond pad meets its I/O cell. They
  lie inside the kit's own cells, which sign-off reads as black boxes and does not count.
- Sign-off's ``rtl`` check takes 206 of 45,127 compare points (the ADC capture registers) over
  random cycles rather than proving them (run ``release-1-2``).
- ``equiv``, ``rtl`` and ``gatesim`` hold ``scan_en`` at 0. The scan path is checked only by the
  project's scan shift simulation, which runs without timing.
- The dense-garble workload keeps each front end of the resolver busy about 2% of the time, so
  sign-off's power and IR figures are those of a resolver that rests between jobs. The bound above
  covers a resolver that never rests.
- Release 1.2 decides an overlapped reply's length by a rule other than the specification's band
  counts. At the claim, the live chip sums at o+339 and o+359 are classed as a job classes chips,
  with the earlier reply as X, the overlap as Y and ``HALF_AMP`` at the claim, and a job takes its
  bit 0 from the table with that row's confidence. A pulse of the overlapping preamble that covers
  only part of a chip of the first bit can then give the wrong length (design review DR-20).
- Release 1.2 does not meet four further rules of the specification and the interface: what a
  capture reset does with a record of its channel that has already left its slot or job
  (*Koszalite-MLAT interface*, Resets), the raised threshold up to and including a reply's last
  sample for the reply of a slot and both replies of a job (*Koszalite-MLAT specification*,
  Preamble detection and the stamp), repair candidates taken from the low-confidence bits alone
  (*Koszalite-MLAT specification*, Syndrome and repair), and the reset of the SPI shift logic by
  ``rst_n`` (*Koszalite-MLAT interface*, Resets).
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
