Global route of the clock tree stage
====================================

Global routing of the balanced tree (``cts-balanced``) overflowed by 147,587 tracks at every layer
adjustment that was tried. This run found the cause, changed the scan stitching, the west arm and
the channel settings, and rebuilt the floorplan, placement and clock tree in ``build/layout`` with
``make -o build/synth/mlat_chip.v route NUM_CORES=7``. Each change was first tested in a folder of
its own (``build/layout-<name>``), from the committed power grid or a new floorplan, through the
clock tree and a global route of 100 rounds. The router's tables of every try are kept with the
other tool logs.

Cause
-----

The placed wire length more than doubled between the first placement and the timing-driven one
after scan stitching (3.63 to 9.54 m), and the global route of the tree needed 14.9 m. The scan
chains were ordered by x first, with the 100 um band only breaking ties, so each chain ran up and
down the whole core at every x. Measured on the placed DEF, the 11,000 flop-to-flop scan links
came to 2.28 m, with a median of 92 um and a tenth of them over 590 um, nearly all vertical. The
timing-driven placement then pulled the flops together along those links. That is the vertical
overflow over the core centre, and it is also the peak at the northeast corner of the west arm,
because a vertical wire between the logic above the arm and a register in a mouth can pass the
strips only round the arm's ends.

With the chains ordered by band and then by x, the links came to 0.36 m (median 20 um, tenth over
55 um) and the overflow fell to 657 tracks. What was left lay in the 17 um between the pad ring and
the west strips, beside channel 0's upper strip::

    [INFO GRT-9010] 263 gcell edges exceed the adjusted capacity by 657 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (331.2, 1497.6) (360.0, 1526.4) um: 119% of what detailed routing can fill; 0.1% of the die is above 100%.

Those wires run from repair buffers in channel 0's mouth, and from the ``adc0_clk`` pad, to channel
0's detector and CFAR, which the placer puts above the arm. The placer's wire model does not see
that the strips block Metal2 and Metal4, so it takes the area above the arm for close to the mouth.

Fix
---

- The scan order sorts by x and then, stably, by band (``flow/scan.tcl``).
- The west strips stand one halo (20 um) in from the core edge. The gap, with the ring space
  outside it, carries the pad wires and the wires from the mouths to logic above the arm. A gap to
  the core edge no wider than the halo holds no cells and is no longer treated as a channel, so it
  keeps the open core's capacity. The floorplan check now expects the west strips one halo in.
- In a channel only the layers that cross it get the channel adjustments (Metal2 and Metal4 in
  the west arm's and the queue's mouths, Metal3 in the south arm's). Derating the layers along a
  channel had cut the only way out of the south arm's mouths, where 300 to 600 tracks of overflow
  appeared once the west gap was clear.
- The layer and channel adjustments are set only in the global-route steps (``adjust_routing``),
  since the placer reads them too. Here that changed no placement: the two placements were the
  same byte for byte.
- The partial channel blockages also cover one channel width of core past each end of a channel,
  where the wires that leave it turn. This was not tried alone.
- The route stage fills every gap with decap and fill in one pass before detailed routing, because
  ``filler_placement`` stops on a gap that no decap fits.

Results
-------

Figures at the clock tree stage, with placement parasitics for timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed flow (``cts-balanced``)
     - This run
   * - scan links, total / median / tenth over
     - 2.28 m / 92 um / 591 um
     - 0.35 m / 20 um / 54 um
   * - placed wire length (half-perimeter)
     - 9.54 m
     - 4.34 m
   * - global route wire length
     - 14.87 m
     - 6.81 m
   * - overflow, Metal1 to Metal5 (tracks)
     - 13,556 / 87,669 / 25,770 / 23,433 / 5,850
     - 0 / 20 / 0 / 1 / 0
   * - overflow, total
     - 147,587 tracks, 8.0% of the die over 100%
     - 21 tracks on 20 gcell edges, all with free tracks
   * - tightest area
     - 147% at (1152, 1555) um
     - 96% at (2318, 1080) um
   * - setup WNS after repair
     - +1.231 ns
     - +1.109 ns
   * - hold WNS after repair, hold buffers
     - +0.100 ns, 761
     - +0.100 ns, 962
   * - utilization after placement
     - 53.0%
     - 52.2%

The 21 tracks are single-track excesses on Metal2 just east of the west arm, at the end of channel
0's mouth (y 1,382 to 1,454 um) and beside its upper strip (y 1,548 to 1,577 um), and one at the top
of channel 3's upper strip. The router reports free tracks at each of them and goes on.

Detailed routing took 83 s and brought the signal nets from 49,922 violations to none. The
antenna pass inside it then added 247 jumpers and 4 diodes and routed those nets again. The 490
violations left are all on VDD and VSS (TopVia1 and TopVia2 cut shorts and spacing, and Metal5
shorts between VDD and VSS) at 24 pad feeds of the west and east ring and two on the south side.
They come from the grid's pad feeds, which this run did not change::

    Violations left: 324 Cut Short on TopVia1, 108 Cut Spacing on TopVia1, 39 Short on Metal5, 10 Cut Spacing on TopVia2, 6 Cut Short on TopVia2, 2 Metal Spacing on TopMetal1, 1 Metal Spacing on TopMetal2.

Sign-off on ``6_final.def`` (``global-route/signoff.txt``) passes placement, macros, grid,
antenna, clocks and electrical. Slack passes every item of ``func`` and ``bist``, with +1.265 ns of
setup at the slow corner and +0.114 ns of hold at the fast corner. It fails hold from the ADC data
inputs and removal from ``spi_cs_n`` in ``shift`` and ``capture``, modes that the flow does not time.
The routing check had found 348 spacing and width faults on signal nets (Metal1 and Metal2) in its
first strip, west of x = 1,520 um, which the router had not reported, and was still running.

Tries
-----

Each try is against the one above it unless it says otherwise. Overflow is in tracks after 100
rounds at the clock tree stage.

.. list-table::
   :header-rows: 1

   * - Try
     - Overflow
     - Peak
     - Outcome
   * - scan order by band (``scanorder``)
     - 657
     - 119%, west gap
     - adopted
   * - adjustments set only for global routing (``gradjust``)
     - 657
     - 119%
     - same placement, adopted
   * - hard blockage 300 um deep above the west arm (``armband``)
     - 871 at placement, against 923
     - 119%, west gap
     - the wires still took the gap, dropped
   * - region for the CFAR, detector and front-end registers of channels 0 and 1, east of the arm
       (``westfence``)
     - 27,648
     - 141%
     - the unnamed logic stayed outside the region, wire length 10.5 m, dropped
   * - west strips one halo in (``westset``)
     - 944
     - 99%
     - the new gap was derated as a channel
   * - and the halo-wide gap not a channel (``westgap``)
     - 578
     - 99%, south mouths
     - adopted
   * - channel adjustments on crossing layers, same placement
     - 8
     - 99%
     - adopted
   * - the same on the ``scanorder`` placement, strips flush
     - 611
     - 120%, west gap
     - the set-back is needed
   * - Metal2 at 0.6, ``westgap`` placement
     - 6
     - 102%
     - the excess only moved, dropped

Not checked
-----------

The routing item of sign-off had not ended when this was written, and the 348 faults of its first
strip were not traced. The supply faults at the pad feeds were not mended. No GDS was written,
because the final stage only fills and writes the database. The scan shift check was not run on
the reordered chains. The plan's floorplan section still has the west strips flush with the core
edge.
