Reset races of the configuration path and the reset value of sts_freerun
========================================================================

Three faults of release 1.0 (RTL of 708944c) were mended on the RTL of
70d6d9d. Two of them are races between registers that must change together
but took an asynchronous reset by different paths. The third is a wrong reset
value.

Core reset and the AXI readies
------------------------------

The front end cleared its readies on a core reset through its own reset
synchronizer, between clock edges. ``pending`` and the request registers are
reset by ``cfg_rst_n`` alone and sample the readies at the next edge. A
master that sees the readies through the output path still saw them high at
that edge and handed over the transfer, while ``pending`` took 0, so no
response ever came. On the answer side the register file's held answer was
cleared by the core reset through the top's synchronizer, and the front end
could take it, partly cleared, with OKAY before its own synchronizer cleared
the answer path.

The readies, ``pending``, ``request_in_core`` and the responses now reset with
``cfg_rst_n`` alone and change only at ``cfg_clk`` edges. The core reset stops
the raise of a ready and clears ``request_live``, a flag set with each ready.
That flag keeps the transfer from the core and reaches the response registers
through ``request_in_core``, so that they all see the reset at one edge. A
ready already high is taken at the next edge and answered with SLVERR and
read data 0. The held answer is cleared by the configuration reset only.

Configuration reset and the write in the core
---------------------------------------------

The held request was cleared by ``cfg_rst_n`` through the top's synchronizer,
while the register file performs a write from it in the clock in which
``answer_due`` is high, which its own synchronizer clears. Within the skew of
the two paths the write went ahead with the data already cleared. The held
request is now cleared at the second ``cfg_clk`` edge after the front end sees
the reset. With the 6.0 ns bound on the reset paths that is more than a core
clock after the register file has dropped the access, so a write is
performed whole or not at all.

sts_freerun
-----------

The status output register reset ``sts_freerun`` to 0, while
``STATUS.FREERUN_ACTIVE`` resets to 1. It now resets to 1.

Tests
-----

The new unit bench ``axi_slave_tb`` wires the front end and the register
file as the top does, but gives the master its view of the outputs 6 ns
late, puts 1 ns on the second path of each reset and 1 ns on the write flag,
address and strobes on their way to the core. It drops each reset 0.3 to
4.5 ns before the edge that takes a raised ready, takes a read answer or
performs a write of CTRL. A checker fails whenever the readies, ``pending``,
``request_in_core`` or the responses change between ``cfg_clk`` edges other
than in a configuration reset, the held request between ``cfg_clk`` edges,
or the held answer between core edges other than in a configuration reset.
On 708944c::

   1466.326 ns: error: access to 014 accepted but never answered
   9942.910 ns: error: read met by a core reset 0.3 ns before the edge answered 00 with 00000000
   13126.398 ns: error: CTRL write met by a configuration reset 0.3 ns before the edge left SEG_ENABLE 0000

The core-reset run of the top-level bench, ``reset_core_cfg``, now watches
``sts_freerun`` from the assertion of a core reset to the fourth clock after
its release::

   ERROR at 140840.520 ns: sts_freerun 0 around a core reset

``register_file_tb`` failed no ready seen at the edge after a core reset.
Only an asynchronous clear of the readies gives that, and it is the race
itself, so the rule now applies at the edge that raised the ready. A copy of
the mended front end whose readies ignore the core reset still fails it
(``ready raised before both sides left reset``).

.. list-table::
   :header-rows: 1

   * - Test
     - 708944c
     - after the mend
   * - ``axi_slave_tb``, ready taken in a core reset (8 cases)
     - 8 never answered
     - SLVERR, data 0
   * - ``axi_slave_tb``, read answer taken in a core reset (5 cases)
     - 3 OKAY with data 0
     - OKAY with the data, or SLVERR with 0
   * - ``axi_slave_tb``, CTRL write in a configuration reset (5 cases)
     - 3 left SEG_ENABLE 0000
     - SEG_ENABLE 1010 or 1111
   * - ``axi_slave_tb``, changes between edges
     - 31
     - 0
   * - ``reset_core_cfg``, ``sts_freerun`` around a core reset
     - 12 clocks low
     - high throughout
   * - ``register_file_tb``
     - passes
     - passes

With only one of the two files taken from 708944c the bench still fails. The
old front end with the new register file gives SLVERR with the stale read
data instead of 0, and the old register file with the new front end gives
the three reads with data 0.

Commands
--------

On the final RTL: ``make unit``, ``make bench-sim`` and ``make xcheck``, all
passing (bench runs 17 s in all). The runs on release 1.0 took its files
through the scripts' replacements, with the simulator variables that make
passes (``sim_environment`` in ``tests/sim.mk``)::

   mkdir -p build/r10
   git show 708944c:rtl/axi_slave.sv > build/r10/axi_slave.sv
   git show 708944c:rtl/register_file.sv > build/r10/register_file.sv
   git show 708944c:rtl/mso_top.sv > build/r10/mso_top.sv
   UNITS="axi_slave_tb register_file_tb" tests/unit/run_units.sh build/xsim/reset_r10 build/r10/axi_slave.sv build/r10/register_file.sv
   TESTS=reset_core_cfg tests/bench/run_bench.sh build/xsim/reset_r10_bench build/r10/mso_top.sv

Not checked
-----------

Sign-off, synthesis and layout were not run. The held request and the new
``running`` register have no asynchronous reset, and the readies take the
core reset synchronizer's output as data, so the crossing search may judge
these paths differently from before. The reset waivers' reasons were
rewritten but not run.

Two windows remain that no skew between reset paths opens. A reset that
reaches ``answer_due`` inside the aperture of the performing edge can leave
that enable metastable for the register's bits. The clears of
``answer_sync`` and ``answer_copy`` come from one net, and should two of its
leaves straddle an edge while no answer is due, the front end could take the
previous access's held answer.

The README still lists the low ``sts_freerun`` under the four-state check.
``ctl_enable`` resets to 0 while ``segment_enable`` resets to 1111, so the
partitions see their enable one clock late after a core reset. Nothing at
the pins shows it, and it was left as it is.
