SPI frame cut by rst_n
======================

By *Koszalite-MLAT interface*, Resets, ``rst_n`` clears every register and counter, and no port
accepts a transfer while the logic behind it is in reset. A frame with fewer than 48 bits writes
nothing. The ``spi`` run now checks this. The host writes 0x5a to ``HALF_AMP`` (0x11), ``rst_n``
is asserted between the frame's 2nd and 3rd rising edges of ``spi_sclk`` and released between the
6th and 7th, and the host finishes all 48 bits. ``HALF_AMP`` must then read 16, its reset value.
A read of ``ID`` is cut the same way and must return 0. The model had applied such a write after
the release. It now drops a write frame with ``rst_n`` low at any of its rising edges.

On the RTL of 6bda6fa the run fails in the simulator and in the sign-off bench alike:

.. code-block:: text

   [311106 ns] ERROR register 11 read 0000005a, expected 00000010 under mask ffffffff
   [313646 ns] ERROR register 00 read 4d4c0001, expected 00000000 under mask ffffffff
   BENCH FAIL 2 errors, first: register 11 read 0000005a, expected 00000010 under mask ffffffff

Cause. In ``spi_slave`` the bit counter, the receive shift register and the transmit register were
reset only by ``spi_cs_n`` high. They counted and shifted straight through ``rst_n``, and the
holding registers, out of the core reset again within three ``clk`` cycles, loaded the command at
the frame's 8th rising edge and the data at its 48th. Any frame whose 8th rising edge came after the
release was applied. The crossing entry from ``u_reset_sync.stage2`` to the holding registers
rested on a host that starts no frame before the reset has ended, which no document asks for.
No other external clock domain has the same cause, because the ADC write sides take ``rst_n``
through their own reset synchronizers.

Fix. The three frame registers are now reset while ``spi_cs_n`` is high or the ``rst_n`` pad is
low, one gate ahead of their reset pins. The pad is used because no synchronizer can run on
``spi_sclk``. At its release only ``bit_count[0]`` and ``receive[0]`` can leave their reset
values, so the edge nearest the release either counts as a first bit or is ignored. In test mode
both inputs stay on the tester, as ``spi_cs_n`` did. The holding registers and the toggle
handshake keep the core reset. Sign-off's crossings check takes ``rst_n`` to the frame registers
under an entry of its own. The entry from ``stage2`` to the holding registers is still matched (38
crossings in ``func`` and ``bist``), and its reason is now that ``rst_n`` holds the frame logic as
well, so those registers load no sooner than 280 ns after the release. The one-period bound on
``rst_n`` in the constraints also stands in for recovery at the frame registers, and its comment
says so.

.. list-table::
   :header-rows: 1

   * - Check
     - 6bda6fa with the new case
     - d79fcaa
   * - Bench, ``spi`` run
     - fail, 2 errors
     - pass
   * - Bench, other eleven runs
     - pass
     - pass
   * - Coverage
     - could not run, ``spi`` fails
     - 99.3% of lines (1,686 of 1,698), 98.3% of branches (685 of 697)
   * - Workload: re-decode, dropped samples, slot drops
     - 374 cycles, 0, 0
     - 374 cycles, 0, 0
   * - Crossings on the floorplan netlist
     - not run
     - pass, 18 of 18 items (fail on ``reset/rst_n`` before the new entry)
   * - ``rst_n`` to the frame registers, slow corner, at synthesis
     - not a path
     - 3.64 ns of slack against the 8.5 ns bound
   * - Synthesis
     - 79,075 cells, WNS -0.200 ns
     - 79,375 cells, WNS +0.110 ns

The synthesis figures move by far more than one gate. In both netlists the worst paths lie in the
resolver front end and the CFAR sums, not in ``spi_slave``. The crossings check ran on the
floorplan's netlist (before placement and scan stitching), since the branch has no routed layout.
The four-state reset simulation passes.

Not run. Mutants, gate-level simulation, equivalence and the layout were not run, so neither
recovery and removal at the frame registers in every mode nor the ECO configurations, which share
the new crossing entry, have been checked on a routed database.

Weaknesses. If the host sends 48 or more bits after the release in the frame that ``rst_n`` cut,
the frame logic takes them as a new frame aligned to the release and can apply a write. The
documents do not say what such a frame does, and the bench does not send one. The specification's
clocking section and the SPI row of the interface's reset table still name only ``spi_cs_n`` as
the reset of the shift logic.
