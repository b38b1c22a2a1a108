First function run
==================

The first run of the sign-off command's function checks (lock, design, bench, coverage, mutants)
on the full RTL passed the bench in all ten runs and reached 98.8% of lines and 96.9% of branches.
The mutant check could not start at first: with no mutant on, the formats run failed on the RTL as
the mutant check reads it, with every reply bit of every record 0.

.. code-block:: text

   error run: with no mutant on, run test=formats of mlat_tb does not pass on the RTL as Yosys
   reads it: BENCH FAIL 32 errors, first: unexpected record: word0 014da96800000ee9
   word1 0000010000000000 word2 0000000000000000 word3 0000000000000000

Cause. The back end wrote each byte of the reply with a part-select whose base was computed from
the byte counter (``rec_bits[8*(13 - chunk_index) +: 8]``). A simulation of the flattened RTL with
probes on the slot, the bit collector and the back end showed the right bytes arriving at the back
end and the register never changing. The slot pool also declared temporaries inside clocked blocks
with an asynchronous reset, which one reader took as asynchronous loads.

Fix. The byte write loops over the fourteen byte positions with constant indexes, and the
temporaries moved to combinational blocks. All ten runs then passed on the flattened RTL as well.
The mutant check then caught 19 of 30 mutants overall (bar 85%) and 11 of 20 in control logic
(bar 70%). The survivors were answered by new bench cases (``function-survivors``).
