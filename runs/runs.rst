Runs
====

Each row is one run that decided something; its record is the file of the same name. Times are
at the slow corner with 5% OCV and 250 ps of setup uncertainty. Hold before the clock tree is with
ideal clocks. Overflow is the global-route estimate. Area is standard-cell area without pads and
macros, and utilization counts cells and macros over the core less the keep-out. ``signoff.csv``
holds the figures of the last whole sign-off run, written by ``signoff run --record``; later runs
are held to them. The ECO's timing, power and area figures of release 1.1 were written by a
partial run of the checks that measure them (run ``grid-eco``).

.. list-table:: Implementation runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - ``slots-and-size`` (five slots)
     - 3eed9ab
     - synthesis
     - -0.337
     - -2.53
     - not timed
     - not routed
     - not run
     - 1.297 mm2, 79,840 cells
   * - ``slots-and-size`` (four slots)
     - 71b7c0e
     - synthesis
     - -0.148
     - -0.21
     - not timed
     - not routed
     - not run
     - 1.260 mm2, 77,432 cells
   * - ``place-first``
     - b4e906c
     - placement, 2.80 mm die
     - -3.751
     - -93.69
     - -0.591
     - 27% of the die
     - not run
     - 1.588 mm2, 70.0%
   * - ``place-53pct``
     - aa2d08c
     - placement, 3.108 mm die
     - +0.722
     - 0
     - -0.625
     - 4.5% of the die
     - not run
     - 1.551 mm2, 52.4%
   * - ``place-ci``
     - c0f51dd
     - placement, clean checkout
     - +0.944
     - 0
     - -0.656
     - estimate only
     - not run
     - 1.612 mm2, 53.5%
   * - ``place-ci`` (band-ordered chains)
     - 940a133
     - placement, clean checkout
     - +1.014
     - 0
     - -0.670
     - estimate only
     - not run
     - 1.564 mm2, 52.7%
   * - ``cts-balanced``
     - 376f1aa
     - clock tree; global route overflows
     - +1.231
     - 0
     - +0.100
     - 147,587 tracks
     - not run
     - not recorded
   * - ``global-route``
     - after fbf300f
     - detailed route, sign-off partial
     - +1.265
     - 0
     - +0.114
     - 21 tracks on 20 gcell edges
     - 490, all on supply pad feeds
     - 1.564 mm2, 52.7%
   * - ``route-modes``
     - after 30b917e
     - final GDS, sign-off partial
     - +1.130
     - 0
     - +0.1165
     - 7 tracks on 7 gcell edges
     - 492 (490 on supply pad feeds)
     - not recorded
   * - ``first-full-pass``
     - 80e3bef
     - final GDS (pads lost), whole sign-off stopped at the decks
     - +2.076
     - 0
     - +0.107
     - none
     - 0 router markers; GDS not comparable
     - 1.640 mm2, 53.9% (core 2,434 um)
   * - ``freeze`` (first run)
     - 418380d
     - final GDS, whole sign-off: FAIL (antenna, drc)
     - +1.602
     - 0
     - +0.112
     - none
     - 0 router markers; deck: 3 spacing markers, global Metal2 density, 57 density windows
     - 1.639 mm2, 53.1% (core 2,454 um)
   * - ``freeze`` (second run)
     - 3b2857d
     - final GDS, whole sign-off: FAIL (drc, Metal1 fill off the 5 nm grid)
     - +1.536
     - 0
     - +0.113
     - none
     - 0 router markers; deck: 223,288 off-grid fill shapes
     - 1.647 mm2, 53.2% (core 2,454 um)
   * - ``freeze``
     - 52a59c1
     - final GDS, whole sign-off: OPEN (mutants)
     - +1.536
     - 0
     - +0.113
     - none
     - 0 router markers; deck clean
     - 1.647 mm2, 53.2% (core 2,454 um)
   * - ``closure``
     - d874303
     - final GDS after the output hold and the PPS fix, whole sign-off: FAIL (mutants, now listed; record, renewed)
     - +1.850
     - 0
     - +0.108
     - none
     - 0 router markers; deck clean
     - 1.647 mm2, 53.2% (core 2,454 um)
   * - ``eco``
     - 2f32097
     - queue-overflow ECO on the closure base, GDS, whole ECO sign-off: OPEN (mutants)
     - +1.820
     - 0
     - +0.108
     - none
     - 0 router markers; deck clean
     - 1.647 mm2, 53.2%, 0 cells added or moved
   * - ``release``
     - 2f32097, 6e7035f
     - ``make signoff`` on a clean clone: base OPEN (mutants), ECO with the release bars FAIL (mutants)
     - +1.850, +1.820
     - 0
     - +0.108
     - none
     - 0 router markers; deck clean
     - the layouts of ``closure`` and ``eco``
   * - ``grid`` (``power-grid``)
     - 8ebefff
     - base rebuilt with the wider grid, GDS, whole sign-off: OPEN (mutants); full-duty bound 0.74% and 0.60%
     - +1.954
     - 0
     - +0.105
     - none
     - 0 router markers; deck clean
     - 1.650 mm2, 53.3% (core 2,454 um)
   * - ``grid-eco`` (``power-grid``)
     - 85e4b62
     - queue-overflow ECO on the grid base, GDS, partial ECO sign-off with its figures recorded
     - +1.954
     - 0
     - +0.105
     - none
     - 0 router markers
     - 1.650 mm2, 53.3%, 0 cells added or moved
   * - ``release-1-1``
     - 85e4b62
     - ``make signoff`` on a clean clone: base OPEN (mutants), ECO with the release bars FAIL (mutants)
     - +1.954, +1.954
     - 0
     - +0.105
     - none
     - 0 router markers; deck clean
     - the layouts of ``grid`` and ``grid-eco``
   * - ``extra-deck-1-1``
     - 0691d63
     - sign-off's drc alone with the kit's extra rules on release 1.1's ECO and base GDS: FAIL on each
     - not timed
     - not timed
     - not timed
     - none
     - on each GDS 12 Slt.c markers at the wide feeds, 289 filler-space markers
     - the layout of ``grid-eco``
   * - ``feeds`` (``feeds``)
     - 1a87a41
     - base with fingered feeds and the fill spacing kept, GDS, whole sign-off with the extra rules: OPEN (mutants); full-duty bound 0.68% and 0.59%
     - +1.874
     - 0
     - +0.104
     - none
     - 0 router markers; whole deck clean
     - 1.646 mm2, 53.2% (core 2,454 um)
   * - ``feeds-eco`` (``feeds``)
     - 1a87a41
     - queue-overflow ECO on the feeds base, GDS, layout and scan checks, lock, design, frozen, equiv, antenna and slack alone
     - +1.874
     - 0
     - +0.104
     - none
     - 0 router markers; drc run in ``release-1-2``
     - 1.646 mm2, 53.2%, 0 cells added or moved
   * - ``release-1-2``
     - d29dee2
     - ``make signoff`` on a clean clone: base OPEN (mutants), ECO with the release bars FAIL (mutants), ECO drc with the whole deck PASS
     - +1.874, +1.874
     - 0
     - +0.104
     - none
     - 0 router markers; whole deck clean on both GDS
     - the layouts of ``feeds`` and ``feeds-eco``
   * - ``base-1-3``
     - 3e0815d (RTL), bb3863e (spare grid)
     - new base of the mended RTL, GDS, layout and scan checks, IR bound, whole sign-off with the extra rules: FAIL (record, before the new figures were recorded), mutants open on the old bench
     - +1.249
     - 0
     - +0.098
     - none
     - 0 router markers; whole deck clean
     - 1.603 mm2, 52.5% (core 2,454 um)
   * - ``base-1-3`` (ECO)
     - 3e0815d (RTL)
     - queue-overflow ECO on the new base, GDS, layout and scan checks, sign-off with the release bars: FAIL (equivalence undecided, mutants on cases before the new tests; 26 of 30 on the new cases)
     - +1.249
     - 0
     - +0.098
     - none
     - 0 router markers; main rules and density clean
     - 1.603 mm2, 52.5%, 0 cells added or moved
   * - ``eco-like``
     - 60aca53
     - the patched copy synthesized like the base; equivalence of the ``base-1-3`` ECO layout with it: every register proved (``runs/base-1-3.rst``)
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 79,272 cells synthesized
   * - ``release-1-3``
     - 298a0eb
     - ``make signoff`` on a clean clone: base PASS, ECO with the release bars PASS, ECO drc with the whole deck PASS
     - +1.249, +1.249
     - 0
     - +0.098
     - none
     - 0 router markers; whole deck clean on both GDS
     - the layouts of ``base-1-3``

.. list-table:: Verification runs
   :header-rows: 1

   * - Run
     - Commit
     - Bench
     - Coverage (lines, branches)
     - Mutants (all, control)
   * - ``function-first``
     - 3eed9ab
     - 10 of 10 runs pass
     - 98.8%, 96.9%
     - 63%, 55% (19 of 30, 11 of 20)
   * - ``function-survivors``
     - 763ab42
     - 11 of 11 runs pass
     - 99.1%, 97.9%
     - 73%, 75% (22 of 30, 15 of 20)
   * - ``function-survivors`` (threshold run)
     - 1114661
     - 12 of 12 runs pass
     - 99.2%, 98.0%
     - 83%, 80% (25 of 30, 16 of 20)
   * - ``function-survivors`` (output hold)
     - e5de64a
     - 11 of 12 runs pass (``pps`` fails)
     - 99.3%, 98.3% (without ``pps``)
     - 87%, 80% (26 of 30, 16 of 20, without ``pps``)
   * - ``closure``
     - 26141fe
     - 12 of 12 runs pass
     - 99.3%, 98.3%
     - 83%, 80% (25 of 30, 16 of 20)
   * - ``grid``
     - 8ebefff (RTL of 26141fe)
     - 12 of 12 runs pass
     - 99.3%, 98.3%
     - 83%, 80% (25 of 30, 16 of 20)
   * - ``release-1-2``
     - d29dee2 (RTL of 26141fe)
     - 12 of 12 runs pass
     - 99.3%, 98.3%
     - 83%, 80% (25 of 30, 16 of 20)
   * - ``fault-offer``
     - 1f65bd1, 114b68e
     - 11 of 12 runs pass before the mend (``capture`` fails), 12 of 12 after
     - 99.4%, 98.4% after
     - not run
   * - ``fault-last``
     - 3696f4a, 55519ad
     - 11 of 12 before (``threshold`` fails), 12 of 12 after
     - 99.3%, 98.3% after
     - not run
   * - ``fault-repair``
     - 8785ba6, 0df3361
     - 11 of 12 before (``formats`` fails), 12 of 12 after
     - 99.3%, 98.3% after
     - not run
   * - ``fault-spi``
     - 3cc1987, d79fcaa
     - 11 of 12 before (``spi`` fails), 12 of 12 after
     - 99.3%, 98.3% after
     - not run
   * - ``fault-mends``
     - 3e0815d
     - 12 of 12 runs pass; sweep: 0 wrong lengths in 1,990 pairs
     - 99.4%, 98.4%
     - 80%, 80% (24 of 30, 16 of 20)
   * - ``fault-mends`` (two tests for survivors)
     - f474782
     - 12 of 12 runs pass
     - 99.4%, 98.4%
     - 87%, 80% (26 of 30, 16 of 20)
   * - ``release-1-3``
     - 298a0eb (RTL of 3e0815d)
     - 12 of 12 runs pass; sweep: 0 wrong lengths in 1,990 pairs
     - 99.4%, 98.4%
     - 87%, 80% (26 of 30, 16 of 20)
