Mutant survivors answered
=========================

After the first function run the mutant check caught 19 of 30 mutants overall and 11 of 20 in
control logic. Each survivor was traced to the behaviour that it changes at the ports, and a test
was added where the ports can show it.

.. list-table::
   :header-rows: 1

   * - Survivor
     - New test
   * - a register write reaching ``CONF_DIFF`` on every access
     - the ``spi`` run reads every setting back after writes to the others
   * - bit 7 of ``RECORDS`` stuck at 0
     - the ``workload`` run lasts 3.1 ms and carries 141 records
   * - slot choice for channel 2, agreement bit of a slot, a stamp copied from the wrong channel
     - the new ``pool`` run: four slots busy, a fifth reply taking a freed slot while an earlier job runs, faded low-confidence bits
   * - a resolver front end's candidate list
     - an overlap on channel 3 whose earlier reply needs a two-bit repair
   * - the sample-before-pulse test of the preamble match
     - preambles rejected because the sample before pulse 1 is exactly one step above the threshold, at an even and an odd threshold

The draw of mutants follows the text of the RTL, so it changed with the RTL fixes that landed at
the same time. The run on commit 763ab42 caught 27 of 30 (90%, bar 85%) and 20 of 20 (bar 70%).
Three survivors remain:

.. code-block:: text

   survivor 2 (all): rtl/record_queue.sv:54: write_index[0] stuck at 0
   survivor 4 (all): rtl/preamble_detect.sv:73: bit 2 of a constant inverted in 'raised_level <= 8'd0;'
   survivor 5 (all): rtl/slot_pool.sv:193: '!cancel[c]' stuck at 1

Survivor 2 needs a record queue with 508 words or more waiting, which the output port's drain
rate never allows at any reply rate the ADCs can deliver. Survivor 5 needs a capture reset to rise
in the exact cycle in which a detection is classed, with a detection on a higher channel competing
for the last slot. Survivor 4 is reachable only with a near-zero noise floor and a reply weaker
than ``HALF_AMP``; no test covers it yet.
