Fingered pad feeds and fill spacing
===================================

Runs ``feeds`` (the base) and ``feeds-eco`` (its queue-overflow ECO) rebuild the layout of
release 1.1 with two changes that the kit's extra rules called for (run ``extra-deck-1-1``):

- The pad feeds are drawn as fingers of at most 25 um along the current, 3 um apart on Metal5 and
  TopMetal1 and 5 um on TopMetal2, and as one bar over the ring that carries the vias to it
  (``flow/pdn_grid.tcl``; specification, Power grid). The south and north VDD feeds keep their
  4 um fingers.
- The GDS script removes both shapes of each pair of fill shapes closer than the fill's own space
  (``flow/gds.py``).

The grid stage, placement and everything after it were built again from the floorplan of run
``grid``, with 8 threads from the clock tree on, as ``make signoff`` builds them. The placement
equals that of run ``grid``; the clock tree and the repairs after it differ in about 10,600 of
95,600 cells, since the feeds change the routing resources near the pads.

The first try kept the fingers over the ring too. There a VSS TopMetal2 core strap that ends in
the west and east rings stood in the 5 um gap between two fingers, 0.1 um from each, and the router
left 9 TopMetal2 spacing violations (work tree at commit b184ee5). The bar over the ring mends
that: the route ends with 0 violations.

Base
----

Every project check passed on the routed layout (``make layout-check-routed``, ``make dft``)::

   check_layout: PASS utilization: 53.2% (cells 1.646 mm2, macros 1.502 mm2, over 5.919 mm2), target 53%
   check_layout: PASS scan chains: 8 chains of 1758 to 1759 flops
   check_layout: PASS spare groups: 86 whole groups of 8 cells, 14070 flops, farthest 185 um
   check_layout: PASS spare reserve: with spare_68 for u_core.u_reg_file, spare_69 for u_core.u_record_queue used, farthest 185 um
   check_layout: PASS decap coverage: decap 2.296 mm2 (96.2% of filler area), plain fill 0.090 mm2
   PASS scan shift: 8 chains
   PASS reset: every control output known for 400 cycles after reset

``make ir-bound`` on the routed layout::

   Static drop, full duty               1x      1.25x      limit
     VDD (% of 1.2 V)                0.547      0.683      1.800
     VSS (% of 1.2 V)                0.475      0.594      1.800
   Current density at the bound      worst      limit  where
     Metal5, ring and feeds           0.46       2.00  mA/um, VSS feed at (334, 2115) um
     TopMetal1, ring and feeds        2.10      15.00  mA/um, VDD ring at (326, 2025) um
     TopVia2, ring and feeds          1.11      10.00  mA/cut, VDD via at (1069, 328) um
     TopMetal2, ring and feeds        2.61      16.00  mA/um, VDD feed at (326, 1995) um
   PASS ir-bound: both nets within 1.8% at 1.25 times the full-duty power, and the top shapes within the current limits

Release 1.1 gave VDD 0.74% and VSS 0.60%. The Metal5 feeds now carry up to 0.46 mA/um (0.13 before),
since a finger is narrower than the whole feed; the limit is 2 mA/um.

The GDS script removed 906, 130, 116 and 6 fill shapes on Metal2 to Metal5, of about 464,000,
445,000, 479,000 and 693,000, and left no pair closer than the fill's space.

The whole sign-off with the kit's extra rules (``build/signoff-slits``, 08:30 to 10:28 UTC, work
tree at commit 1a87a41, ``-j 8``) passed 29 checks, with only the mutant bar open on its pending row
(``runs/feeds/signoff.txt``):

.. code-block:: text

   PASS  slack        84 of 84 items passed, 583 s
   PASS  ir           2 of 2 items passed, 2426 s
   PASS  lvs          25 of 25 items passed, 3722 s
   OPEN  mutants      1 of 2 items passed, 4443 s
   PASS  drc          3 of 3 items passed, 6858 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN mlat_chip (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

The deck ran 863 KLayout rules and density (591 without the extra rules) and found nothing that
sign-off counts; the 1,096 Pad.fR markers where the kit's bond pad meets its I/O cell lie inside
the kit's pads and are not counted, as before. Setup is +1.874 ns in func and bist and +3.248 ns in
shift and capture at the slow corner, and hold +0.104 ns at the fast corner in every mode
(release 1.1: +1.954, +3.301 and +0.105 ns). The workload's drop is 0.40% on VDD and 0.34% on VSS.
The drc check is the run's longest: its extra rules run in six parts, of which the front-end part
alone takes about 100 minutes on one core. With four parts, the main rules, LVS and the others
side by side, the machine's memory in use peaked at 41.7 GB of 47.

ECO
---

The ECO script laid the same change on the new base: spare_68_0, spare_68_2 to spare_68_6,
spare_69_0, spare_69_1, spare_69_6 (the scan mux) and spare_69_7 (the flop, in chain 6 between
rec_bits[111] and rec_syndrome[6]); 23 nets routed again, 0 markers. Its checks::

   check_layout: PASS scan flops: 14071 scan flops (1 through a scan mux), 0 plain flops
   check_layout: PASS spare groups: 84 whole groups of 8 cells, 14071 flops, farthest 185 um
   PASS scan shift: 8 chains

The bond pad table written from the ECO's DEF (``flow/handoff_pads.py``) equals the committed one
of run ``grid-eco``, and so release 1.0's pads, but for the run's name. ``make eco-timing`` gives
the new paths +3.372 ns of setup and +0.130 ns of hold at their worst.
Sign-off's lock, design, frozen (11 of 11) and equiv (6 of 6) checks pass
(``make eco-signoff-partial``), and so do its antenna (1 of 1) and slack (84 of 84) checks run
alone: setup +1.874 ns, hold +0.104 ns. The ECO's whole sign-off with the release bars and its drc
run with the extra rules (``make eco-drc``) ran on this layout in run ``release-1-2``
(``runs/release-1-2.rst``), which rebuilt it from a clean clone.
