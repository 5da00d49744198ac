RAM clocks on the capture gate
==============================

The sign-off power check ran the bench's workload on the top's final netlist
(flow at commit 14dc6e3, whose RTL is that of commit 916f643), and every line came out blank:

.. code-block:: text

   error run: the workload test=workload fails on the final netlist: BENCH FAIL (12 errors),
   after: ERROR at 51401.790 ns: port 0 line 0 of source frame 2 is blank

The same workload passes on the RTL. A zero-delay netlist run showed segment
0's RAM 0 reading X in the first locked frame. The equivalence check of the
routed top then failed on the SRAM clock pins: from the tree stage on, every
RAM's ``A_CLK`` was on the gated clock of its own read capture register. The
clock script hangs each RAM on the tree net of its capture register's branch
that arrives about 0.4 ns early, walking back from the register's clock pin,
and it kept a net below the capture clock gate. A RAM so clocked sees an edge
only in the cycle after a read, so no line was ever written.

The fix (``flow/mso_top/clock.tcl``) forgets every net found below the clock
gate and stops the walk at the test clock mux. After ``make mso_top-final``
from the tree stage:

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - ``make equiv`` at the top
     - not equivalent, 16 ``A_CLK`` pins
     - equivalent (6 s)
   * - Workload on the final netlist (sign-off power)
     - fails, every line blank
     - passes, 46.2 mW
   * - Static IR drop at the top (sign-off ir)
     - not run
     - 0.16%
   * - Flow timing, both corners and modes
     - met
     - met

The RAM clocks now sit on core-clock leaf nets (``clknet_leaf_*__01633_``),
listed in ``build/mso_top/reports/4_cts.ram_clocks.txt``. The sign-off gate-level
check itself was not rerun.
