Unit testbenches in make and CI
===============================

The fifteen unit testbenches in ``tests/unit/`` were written with their
units, but no make target ran them, apart from the FIFO's in
``make gray-cases``. ``make unit`` now runs each of them against the whole
RTL in the simulator, four-state, one thread, and CI runs it. A bench
passes only when its last line is ``PASS``, so a compile error, a crash, a
time-out (300 s) or a bench that stops early fails.

First run
---------

On commit be6c97b (RTL of 89ed052), 14 benches passed and one failed:

.. code-block:: text

   scanout_formatter_tb       fail     0
     scanout_formatter_tb: ERROR: data between lines

The error came at 5 ns, the first rising edge. The bench sets its reset
low in the declaration, which gives the asynchronous reset no falling edge
at time 0 in this simulator, so the formatter's falling-edge port registers
stay unknown until the first falling clock edge at 10 ns loads their reset
value. The bench checked the data between lines from time 0. This is a
fault of the bench and not of the formatter, whose ports are specified from
the release of the reset on. The bench now checks the data between lines
while the reset is released, and the other checks are unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Passed
     - Failed
   * - before the bench fix
     - 14
     - 1 (``scanout_formatter_tb``)
   * - after it
     - 15
     - 0

Every bench took under two seconds.

Bad cases
---------

``tests/check_unit_cases.sh`` runs the line reader's bench on two bad
copies of the line reader:

.. code-block:: text

   unit case parity_stuck: failed as expected, fail ERROR: 0 parity errors, expected 1
   unit case broken: failed as expected, no-verdict

The first copy never enables the parity check (``check`` held at 0), the
change of the top's surviving mutant 13 (record *Whole sign-off runs on the
filled GDS*). The
top-level bench has no way to store a word with bad parity, but the unit
bench writes one with a flipped bit and expects exactly one parity error,
so this bench catches that change. The sign-off command's mutant check runs
only the top-level bench, so mutant 13 still counts as a survivor there.
The second copy is cut off after 40 lines and does not compile.
