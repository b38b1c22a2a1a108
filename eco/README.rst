Queue-overflow ECO
==================

The ECO adds a sticky queue-overflow status bit to the signed-off chip. The bit is set in the
cycle in which the record queue drops a record for want of space, that is when a record's first
word finds too little room and the record is taken whole with nothing written
(``rec_ready`` asserted while ``write_word`` is low). It stays set until ``rst_n`` or until the
host writes 1 to it, and it is read over SPI as ``STATUS[11]``, the one bit of ``STATUS`` that
read as 0 before.

``STATUS[11]`` was chosen because the netlist already decodes the ``STATUS`` read address, and a
write of 1 to clear the bit follows the rule that ``IRQ_STATUS`` already has. The bit needs
no interrupt enable, so no ``IRQ_ENABLE`` bit or ``irq`` logic has to change.

Interface
---------

The ``STATUS`` row of the register table reads as follows after the ECO.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x02
     - ``STATUS``
     - RO, bit 11 W1C
     - 0
     - [3:0] time valid of channels 3 to 0, [7:4] missing PPS of channels 3 to 0 (sticky),
       [8] BIST busy, [9] BIST done, [10] BIST failed, [11] queue overflow (sticky, set when the
       record queue drops a record for want of space, cleared by writing 1)

A write to ``STATUS`` changes no other bit. The core soft reset and the BIST leave bit 11 as it
is, because the register file lies outside them, and only ``rst_n`` clears it. A record is never
dropped while the core soft reset or the BIST holds the datapath.

One line joins the table of requests that meet:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write of 1 to ``STATUS[11]`` in the cycle in which the queue drops a record
     - the bit stays set (the drop wins)

Patches
-------

``queue_overflow.patch`` changes ``rtl/record_queue.sv`` (a ``record_dropped`` output),
``rtl/mlat_core.sv`` (its wiring) and ``rtl/reg_file.sv`` (the write decode of ``STATUS``, the
sticky register and its read). ``queue_overflow_bench.patch`` changes the bench case generator
(``model/generate.py`` and ``model/scenario.py``), as described under `Bench`_. The frozen
``rtl/``, ``tb/``, ``model/`` and ``tests/cases/`` are never edited. ``make eco-src`` copies
``rtl/``, ``tb/`` and ``model/`` to ``build/eco/src``, applies every patch that ``ECO_PATCHES`` in
``flow/eco.mk`` lists with ``patch -p1``, generates every bench case again with the patched
generator into ``build/eco/src/tests/cases``, and writes ``build/eco/src/design.json``, which
names the patched copy and its cases for sign-off.

Bench
-----

The testbench is not patched. The patched generator gives every read of ``STATUS``, in
every run, the expected value of bit 11, so a run in which the queue never drops a record
expects 0 there. Apart from those read masks, every run but ``queue`` is generated exactly as in
the base. Because the bench runs from the project's root, ``make eco-src`` points the copy's
testbench at the copy's cases, and the base cases stay as they are.

The model follows the bit through the run. A drop sets it, a write of 1 to ``STATUS[11]`` clears
it, and ``rst_n`` clears it. A drop and a clearing write at the same clock edge leave it set.
Where the run itself states the expected bit 11 of a read, the model must agree, or the generator
stops. A read during which the bit changes is refused.

The ``queue`` run fills the held queue as in the base, with the last five records of the fill
spaced 40 us apart to leave room for the checks. Its three drops and the reads around them are
listed below, in order.

.. list-table::
   :header-rows: 1

   * - Point in the run
     - ``STATUS[11]`` read
   * - after ``rst_n``, before the fill
     - 0
   * - 5 us before the first drop, with 509 words waiting
     - 0
   * - 0.5 us after the first drop (a long record)
     - 1
   * - after a write of 0 to ``STATUS``
     - 1
   * - after a write of 0xFFFFF7FF to ``STATUS`` (every other bit)
     - 1
   * - after a write of 0x800 to ``IRQ_STATUS``
     - 1
   * - after a write of 0x800 to ``STATUS``
     - 0
   * - after the second drop (a short record), cleared by a write that takes effect one cycle
       after it
     - 0
   * - after the third drop (a long record), cleared by a write that takes effect in its cycle
     - 1
   * - before the core soft reset, with records waiting
     - 1
   * - after the core soft reset
     - 1
   * - before ``rst_n``
     - 1
   * - after ``rst_n``
     - 0

To meet a drop to the cycle, the model predicts the clock edge at which the queue takes or drops
each record, and places the write so that its data reaches the register at that edge. A slot
offers its record once 64 samples have passed its last chip, and an idle back end then needs 18
cycles for a short record and 25 for a long one, counted from the first ``clk`` edge after that
sample is written into the channel's FIFO. A register takes the data of a write frame at the
third ``clk`` edge after the frame's last rising ``spi_sclk``. The generator refuses any of these
points that falls within 1 ns of a ``clk`` edge. The second drop checks the placement. Its write,
placed one cycle after the drop, leaves the bit clear only if it does not land a cycle early,
and the third drop's write leaves it set only if it does not land late and the drop wins. The two
reads pass together only when the writes meet the drops to the cycle and the drop wins.

The bench must fail when the bit is missing. ``make eco-bench-bad`` runs the patched testbench's
``queue`` run in the simulator on the base RTL, which reads ``STATUS[11]`` as 0, and passes only
when the run ends in ``BENCH FAIL`` with the read just after the first drop as its first error.

The function checks of sign-off were run on the patched copy with ``--only
lock,design,bench,coverage,mutants``. Gate-level simulation was not run with them.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, 12 runs on the patched RTL
     - pass (20 of 20 items)
   * - coverage
     - pass (3 of 3 items)
   * - mutants, all modules
     - 25 of 30 caught (83.3%), below the bar of 85%
   * - mutants, control logic
     - 16 of 20 caught (80%), bar 70%
   * - ``eco-bench-bad``
     - ``BENCH FAIL`` with 8 errors, one for each read that expects bit 11 set

The mutant draws and their survivors (five overall, four in control logic) are those of the base
design's own function run, and none of them lies in the logic of the new bit. No input can reach
any of the five, so the overall bar stays missed for the base and for the ECO alike.

Layout
------

The layout change is a stage of its own on the routed base database (``build/layout`` by
default, ``ECO_BASE``). It adds no cell and moves none. It reconnects cells of the two spare
groups that the base reserves at the register file and at the record queue, and routes the
changed nets again with new metal. ``flow/eco_plan.py`` finds the nets that the change taps by
their function over the named registers (the netlist is flat and its gate names are generated),
picks the reserved groups and the place in a scan chain, and ``flow/eco.tcl`` makes the edit.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Function
   * - record queue
     - ``nand2``, with an ``inv`` for an input of the other polarity (or ``nor2``, ``inv``), by
       the base's polarity
     - dropped record, the offered record (``state == OFFER`` outside a datapath reset) and the
       queue's write enable low
   * - register file
     - ``nand2``, ``nor2``
     - clear: write strobe, ``reg_wdata[11]`` and the ``STATUS`` address decode
   * - register file
     - ``inv``, ``nor2``, ``inv``
     - the bit kept unless cleared
   * - record queue
     - ``nand2``
     - next state, a drop winning over a clear
   * - record queue
     - ``mux2``, ``dfrbpq_1``
     - the register, on the core reset net, entered from a ``clk`` scan chain through the mux,
       which ``scan_en`` selects
   * - register file
     - ``mux2``
     - read value of bit 11, the bit at the ``STATUS`` address and the base value elsewhere

The spare flop joins a chain of 1,758 flops between two adjacent ``clk`` flops near the group,
so the chains stay 1,758 and 1,759 long.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco-src``
     - the patched RTL, bench and generator, and the regenerated cases, in ``build/eco/src``
   * - ``make eco-bench-bad``
     - the patched testbench seen to fail its ``queue`` run on the base RTL
       (``build/eco-bench-bad/queue.log``)
   * - ``make eco``
     - the plan, the routed ECO database, DEF, netlists with and without supply pins, SDC and
       GDS in ``build/eco``
   * - ``make eco-synth``
     - the synthesized netlist of the patched RTL, for the equivalence check
   * - ``make eco-timing``
     - the ECO's layout extracted, and every path through a new net timed in every mode at
       both corners (``build/eco/reports/eco_timing.txt``)
   * - ``make eco-check eco-dft``
     - the routed layout checks (spare reach with no reserve left) and the scan shift through
       every chain of the ECO's netlist
   * - ``make eco-check-bad eco-dft-bad``
     - both checks seen to reject the ECO's layout with its scan mux off ``scan_en``
   * - ``make eco-signoff-partial``
     - sign-off's lock, design, frozen and equivalence checks on the ECO
   * - ``make eco-signoff``
     - the ECO's whole sign-off run with the release bars (``signoff/mlat_chip_eco.toml``), and
       then ``make eco-drc``
   * - ``make eco-drc``
     - sign-off's drc alone on the ECO's GDS without the release bars, so that the kit's extra
       rules, which those bars leave out above 10,000 cells, judge it too (``build/eco-drc``)

Set ``ECO_BASE`` and ``ECO_DIR`` to run the stage on another base or into another folder.
