Scan shift and reset checks
===========================

The scan shift check traces every chain of the placed netlist from ``scan_in`` to ``scan_out``
through scan data pins, buffers and lockup latches, then shifts a walking one, a walking zero and a
64-bit pseudo-random tail through all eight chains in shift mode and requires each bit after
exactly the traced length. The reset check runs the RTL from an unknown state, holds ``rst_n``
low for a few cycles and requires every control output (``rec_clk``, ``rec_valid``,
``rec_data``, ``spi_miso``, ``irq``, ``scan_out``) to be known for 400 cycles after the release.

The first shift run, on the placement of commit 3bf9108, failed three of eight chains. Every 1
shifted through a channel's ``capture_reset_q`` register reset the read-side reset synchronizer,
whose request came from that register with no test-mode bypass. A reset multiplexer on
``test_mode`` now feeds the synchronizer (commit ce3c637).

.. list-table::
   :header-rows: 1

   * - Check
     - First run (3bf9108)
     - Clean checkout (commit 940a133)
   * - chain trace
     - 8 chains, 13,753 flops
     - 8 chains of 1,758 to 1,759 flops, 14,065 in all, with lockup latches where a chain changes domain
   * - shift
     - 5 of 8 chains pass
     - 8 of 8 chains pass, 128 bits each after 1,758 cycles
   * - reset
     - every control output known
     - every control output known for 400 cycles; 40 variables stay unknown (SRAM outputs never written and what they feed), for information
   * - bad inputs
     - a tied scan input, a tied scan enable, a flop without reset all rejected
     - the same

.. code-block:: text

   PASS scan chain trace: 8 chains hold all 14065 scan flops
   PASS scan shift: 8 chains
   PASS reset: every control output known for 400 cycles after reset
   PASS scan-shift-bad: every bad netlist was rejected
   PASS reset-x-bad: the flop without a reset was caught

Only shift is simulated. The capture cycle is timed in the ``capture`` mode instead.
