The kit's extra rules on release 1.1
====================================

Run ``extra-deck-1-1`` is sign-off's ``drc`` alone (``signoff run ... --only drc``) with the kit's
whole deck, its extra rules included, on the GDS files of release 1.1 as they stood before any
change for it: the ECO's (DEF SHA-256 870ac070eaf6, run ``grid-eco``) and the base's (6639b5d3eb1b,
run ``grid``). Sign-off runs the extra rules in six parts beside the main rules and density. The
markers are listed by ``flow/drc_markers.py`` from the run's report databases, one row for each
place (``runs/extra-deck-1-1/*_markers.tsv``, with the script's count by rule in
``*_summary.txt``), with sign-off's own lines beside them (``*_drc.txt``).

ECO GDS
-------

From commit 0691d63, 06:42 to 08:32 UTC, ``-j 4``: 6,592 s, SIGNOFF FAIL on drc. The main rules and
density found nothing that sign-off counts. The extra rules found 301 markers in three classes:

.. list-table::
   :header-rows: 1

   * - Rule
     - Layer
     - Markers
     - Places
     - Cause
   * - Slt.c.M5
     - Metal5
     - 6
     - (665.0, 319.1), (922.0, 319.1), (2810.4, 615.0), (2810.4, 950.0), (317.7, 2114.0), (317.7, 2481.0)
     - the VSS Metal5 feeds, 70 x 38.2 um south and 35.4 x 70 um west and east, drawn whole
   * - Slt.c.TM1
     - TopMetal1
     - 2
     - (656.9, 319.1), (941.3, 319.1)
     - the south VSS TopMetal1 feed pieces, 53.7 and 31.5 um wide
   * - Slt.c.TM2
     - TopMetal2
     - 4
     - (2823.0, 503.0), (2823.0, 1062.0), (305.1, 1992.0), (305.1, 2603.0)
     - the west and east VDD TopMetal2 feeds, 47 x 65 um
   * - M2Fil.b, M3Fil.b, M4Fil.b, M5Fil.b
     - Metal2 to Metal5 fill
     - 200, 53, 33, 3
     - 289 markers at 254 places over the core (listed in the TSV)
     - fill shapes closer than the kit's filler space of 0.42 um, down to 0.015 um where two corners nearly touch: the GDS script's multi-origin fill does not keep its margin between the shapes of one origin and the next

At 35 of the filler places the deck gives two markers, one for each pair of edges where two fill
shapes meet corner to corner; each such place is one row of the TSV with 2 markers. The extra
rules ran flat, not in tiles, so no marker here is counted twice on a tile line. The 12 Slt.c
markers are the 12 wide feeds that the routed layout check's supply slit check had found. The
latch-up (LU), front-end, seal ring and pad rules of the extra deck found nothing.

Sign-off does not count 1,096 markers of the main deck inside the kit's pads (Pad.fR on Metal2 to
TopMetal2, where the kit's bond pad meets its I/O cell); they are in the TSV as not counted.

Base GDS
--------

With the configuration of commit 0691d63 (work tree at commit 1af9624), 10:29 to 12:11 UTC,
``-j 4``, beside a CI run of a clean clone in its first 20 minutes: 6,128 s, SIGNOFF FAIL on drc. The markers are the
same as on the ECO's GDS, place by place: 301 markers at 266 places (Slt.c.M5 6, Slt.c.TM1 2,
Slt.c.TM2 4, M2Fil.b 200, M3Fil.b 53, M4Fil.b 33, M5Fil.b 3), and the same 1,096 Pad.fR markers
that sign-off does not count. The ECO's change adds or removes none of them.

A first run of the base, started beside the ECO's at 06:42, was stopped by the kernel for memory
when both runs' largest parts and a layout run reached 47 GB together.

Commands
--------

.. code-block:: text

   signoff run signoff/mlat_chip_eco.toml --only drc --out build/drc-r11-eco -j 4
   python3 flow/drc_markers.py build/drc-r11-eco/drc/*.lyrdb --run extra-deck-1-1 \
     --out runs/extra-deck-1-1/eco_markers.tsv --uncounted '^Pad\.fR_'
   signoff run signoff/mlat_chip.toml --only drc --out build/drc-r11-base -j 4
   python3 flow/drc_markers.py build/drc-r11-base/drc/*.lyrdb --run extra-deck-1-1 \
     --out runs/extra-deck-1-1/base_markers.tsv --uncounted '^Pad\.fR_'
