Route timed in every mode, with a final GDS
===========================================

This run rebuilt the clock tree, route and final stages in ``build/layout`` from the placement
of ``global-route`` (``make -o build/synth/mlat_chip.v -o build/layout/3_place.odb build/layout/6_final.odb``
with 8 threads, then ``make gds``), and ran sign-off on ``6_final.def`` into ``build/signoff-route``. The router's own
messages are kept with the other tool logs (``route-modes.txt``), and the lines of the checks are
in ``route-modes/``.

Test modes
----------

Sign-off of ``global-route`` passed func and bist and failed shift and capture, by up to
-0.938 ns of hold from the ADC data inputs and -0.526 ns of removal from ``spi_cs_n``, because the
flow read only the func constraints after the clock tree. The clock tree and route stages now
read all four modes into modes of their own (``flow/modes.tcl``), each at the slow and fast
corners, and repair setup and hold against all eight scenes. The record port keeps its hand
balance, and its hold is left out wherever ``rec_clk`` exists. The constraints also moved the
tester's earliest input to an eighth of the 40 ns period.

After the tree, before repair, the test modes missed hold by 0.099 ns at the fast corner. Repair
left every scene at the hold margin, with 982 hold buffers against 962 before.

Routing check
-------------

The 348 markers of sign-off's first strip (308 Metal Spacing and 40 Min Width, on Metal1 to
Metal4) that were examined lie on the router's metal patches, the short rectangles that fill a
notch between a pin or via pad and a wire. They are not in the router's own check, nor in the kit's deck. The
sign-off check is OpenROAD's checker run on a gcell grid of 5.285 um, and the markers follow
that grid: on one box of the same database the checker gave 44 markers with sign-off's grid and
none with the 7.2 um grid that the DEF carries. Reading the wires back, the top routing layer
and the patches' origin made no difference. In a 50 x 240 um window that holds seven of the
markers, the kit's deck (tables metal1 and metal2) found no spacing or width fault at any of
them. No change to the route stage was found that removes them, so this is left as a fault of
the checker with the figure that sign-off gives for this run.

Supply feeds
------------

The 490 supply violations (324 TopVia1 cut shorts, 108 TopVia1 cut spacings, 39 Metal5 shorts
between VDD and VSS, and 19 more on TopVia2, TopMetal1 and TopMetal2) are all in
``2_pdn.odb``, before any routing: the router's checker finds the same 490 on the grid alone.
They come from the pad feeds that ``flow/pdn.tcl`` adds after ``pdngen``:

- The VSS feed of a west or east pad runs on Metal5 across the outer VDD ring, where each VDD
  rail has a Metal1 to TopMetal1 via stack with Metal5 landing pads. That is the VDD to VSS
  short.
- The feed's TopVia1 array on the VSS ring overlaps the stacks of the VSS rails under it, and the
  VDD feed's TopVia2 array overlaps the vias of a core stripe that ends on the ring.
- On the south and north sides the TopMetal1 pieces of the VSS feed stop 0.98 um from a VSS core
  stripe, and on the east side one VDD feed ends 1.2 um from a VDD TopMetal2 stripe.

``route-modes/pdn-feeds.diff`` removes the grid's via stacks (with their Metal5 fill) from under
each side feed before it is drawn, keeps the stacked pieces away from the core stripes of both
nets, and narrows a side feed away from a stripe of its own net. Run on the committed floorplan
(``build/layout-pdnfix``), the grid passes ``check_power_grid`` and the router's checker finds no
violation. It was not carried through placement and routing.

Other faults found
------------------

- This route ended with two Metal2 spacing markers between signal nets, near the south SRAMs
  (x 1,679 and 1,788 um, y 731 to 747 um), and the router then ran no antenna pass, which it had
  run on the earlier route that ended with none. 243 nets broke an antenna rule. The final stage now runs the router's bridge
  step, which drew metal bridges and left 2 nets: ``_000821_`` into ``A_DIN[31]`` of the low queue
  SRAM, and ``net6452``. Another round of bridges, and the router's own step for mending
  markers, changed neither those nets nor the two markers.
- The written Verilog had a net and an instance of one name (``forwarded_rec_clk`` and
  ``sram_clock_0`` to ``sram_clock_9``), at which sign-off's netlist reader stopped, so the
  structure and crossings checks could not run. The nets now have names of their own.
- Sign-off's crossings check fails the ADC FIFO's read pointer synchronizer of channel 0,
  because scan chain 0 leaves its adc0_clk run at ``u_read_pointer_sync.stage1[0]``, so that
  the first stage also drives the lockup latch ``scan_lockup_0_3``. The scan stitching keeps a
  first stage off the end of a chain but not off the end of a domain's run. The same move that
  it makes at the chain's end (a flop of the same domain and edge takes the first stage's place)
  is needed at every domain change. The stitching belongs to placement and was not changed.
- The structure check lists the eight lockup latches (seven in chain 0, one in chain 7), which
  the sign-off configuration now allows with a reason.
- ``make layout-image`` deleted ``6_final.def`` as an intermediate file of its pattern rule. The
  DEFs are now kept.

GDS
---

``make gds`` writes ``6_final.gds`` from the routed DEF with the kit's cell, pad, bond pad and SRAM
layouts, the kit's seal ring at the die edge, and metal fill in rows of the kit's fill shapes on
Metal1 to TopMetal2. The kit's fill script was stopped after 12 minutes on its Metal1 step, so the
fill is drawn by the GDS script. Activ and GatPoly get no fill, and the density rules are not
checked.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``global-route``
     - This run
   * - setup WNS after the tree, slow corner (func, shift)
     - +1.109 ns (func only)
     - +0.908 ns, +1.423 ns
   * - hold WNS after the tree, every mode and corner
     - +0.100 ns (func and bist)
     - +0.100 ns
   * - hold buffers after the tree, after global route
     - 962, 747
     - 982, 771
   * - global route overflow
     - 21 tracks on 20 gcell edges
     - 7 tracks on 7 gcell edges
   * - setup WNS on global routes, slow corner
     - +1.903 ns
     - +1.719 ns
   * - router violations left
     - 490, all on supplies
     - 492: the same 490 and 2 Metal2 spacings
   * - antenna nets after the route, after mending
     - 0
     - 243, 2
   * - wire length, vias
     - 5.097 m, 710,720
     - 5.111 m, 708,808
   * - GDS
     - none
     - seal ring, metal fill
   * - sign-off setup WNS, slow corner (func and bist, shift and capture)
     - +1.265 ns, not timed by the flow
     - +1.130 ns, +1.861 ns
   * - sign-off hold WNS, fast corner, every mode
     - +0.114 ns in func and bist, -0.404 ns in shift and capture
     - +0.1165 ns

Sign-off
--------

On ``6_final.def`` (``route-modes/signoff.txt``): placement, macros, grid, electrical, corners,
slack (84 of 84, all four modes), clocks (50 of 50), exceptions, constrained and sdc pass.
Structure passes once the lockup latches are allowed. These fail:

- antenna: the 2 nets above (ratio 639 on ``_000821_`` at ``hold16682/A``, 221 on ``net6452``
  at the queue SRAM's ``A_DIN[31]``).
- crossings: the scan chain through ``u_read_pointer_sync.stage1[0]`` of channel 0.
- parasitics: the extraction leaves net ``_035822_`` in two parts (its resistor network has no
  path from the driver ``_102463_/X`` to three of its seven loads), although the router's wiring
  check finds no open on it. It was not traced further.

The routing check had not ended when this was written. The deck checks (drc and lvs) on
``6_final.gds`` were queued behind it, into ``build/signoff-decks``.

Not checked
-----------

The pad feed fix was checked on the grid alone, not through placement, routing or the kit's
deck. Density was not checked, and Activ and GatPoly have no fill.
The scan shift simulation was not run on this layout.
