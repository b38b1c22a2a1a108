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
sticky register and its read). The frozen ``rtl/`` and ``tb/`` are never edited. ``make eco-src``
copies both to ``build/eco/src``, applies every patch that ``ECO_PATCHES`` in ``flow/eco.mk``
lists with ``patch -p1``, and writes ``build/eco/src/design.json``, which names the patched copy
for sign-off.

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
     - ``nand2``, ``inv`` (or ``nor2``, ``inv``, by the base's polarity)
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
     - the patched RTL and bench in ``build/eco/src``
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
     - the ECO's whole sign-off run with the release bars (``signoff/mlat_chip_eco.toml``)

Set ``ECO_BASE`` and ``ECO_DIR`` to run the stage on another base or into another folder.
