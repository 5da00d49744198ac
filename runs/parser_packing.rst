Mutants: the parser's packing read two ways
===========================================

The sign-off command's mutant check first simulates the RTL as its Yosys
reads it, with no mutant on. At commit 4df4430 that run failed at both
levels, although every bench run passes in Verilator on the same RTL:

.. code-block:: text

   error run: with no mutant on, run test=workload of mso_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL (12 errors), after: ERROR at 51401.790 ns: port 0 line 0 pair 0 is 3c0000029400000,
   expected 3c4970969433b18 of source frame 2

Each pixel kept its first byte and read 0 in the rest. We built the bench
eight times, each time with one of the partition's lane-side and status units
replaced by Yosys's reading of it (the same read and passes as the check), and
ran the workload. Only the ``stream_parser`` build failed. Its packing of the
kept bytes to the low byte lanes wrote ``lane0_packed[8*slot+:8]`` at an
index that ran up through the loop, and the two readings disagreed on it.

The packing now puts each kept byte at a constant place chosen by the number
of kept bytes before it. After the change:

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Workload on the parser as Yosys reads it
     - 12 errors
     - pass
   * - Parser unit test
     - pass
     - pass
   * - Mutants at the partition (all, control)
     - not judged
     - 23 of 30, 12 of 20
   * - Mutants at the top (all, control)
     - not judged
     - 25 of 30, control passes
   * - Equivalence of both routed netlists (``make equiv``)
     - proved
     - proved
   * - Partition cells, buffers and ties apart
     - 15,463
     - 15,466

The synthesized netlists had followed the simulation's reading, since the
partition's workload passed on its final netlist in the power check before
the change. The mutant check stays open at both levels, and its survivors need
sharper bench runs. The top's figures come from the CI run at commit 0efbd26.
