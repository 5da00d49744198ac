Bench in the project's simulator
================================

The sign-off command runs the top-level bench in Verilator. Until now the
project's own simulator ran only the workload and crossing runs, at 6 and 30
elastic-buffer entries (record *Four-state reset check and elastic-buffer
depths*). ``make bench-sim`` now runs all twelve runs of the bench there, one
simulator session a run, with the run list read from the design description
that the sign-off command reads, so that both run the same list. A run passes
only when its log ends with ``BENCH PASS``. CI runs the target.

The run on the RTL of commit 8677af5 passed every run in 18 s:

.. code-block:: text

   run              result     seconds
   workload         pass       2
   crossing         pass       2
   lock_delay       pass       0
   line_rate        pass       2
   freerun          pass       1
   errors           pass       2
   source_loss      pass       2
   overflow         pass       1
   reset_core_cfg   pass       1
   reset_lanes      pass       2
   axi_races        pass       2
   test_mode        pass       1
   FIGURE pairs_per_kilocycle 960
   FIGURE line_start_latency 7
   total seconds 18
   bench: PASS

The figures equal those of the sign-off command's bench. The runner's bad
cases (``tests/check_bench_cases.sh``) give it a run that the bench does not
know, a stream parser that never writes the first attribute byte, and a line
reader cut off after 40 lines. Each fails as expected:

.. code-block:: text

   bench case unknown: failed as expected, fail
   bench case attribute_byte: failed as expected, fail
   bench case broken: failed as expected, no-verdict
   bench cases: all 3 rejected as expected

The attribute byte case fails at the first check of the segments' Mvid
registers (``segment 0 MVID reads 000019ac, the source sent 005e19ac``).

Not run
-------

The bench's coverage and mutants come from the sign-off command's Verilator
runs alone. The simulator runs carry no coverage and no mutants.
