Scan shift on the final netlists
================================

We shifted a pattern through all 20 scan chains of the final netlists, with
the top's netlist and the partition's netlist under its four instances
(``make scan-sim``). The bench holds ``test_mode`` and ``scan_en`` high and
the four resets high, keeps the ten functional clocks low and pulses
``scan_clk`` at 25 MHz. The netlists start from X with the kit's cell and
SRAM models, without their specify blocks, so the run has zero delay.

Inputs
------

The run read the netlists and chain reports that the flow had left in the
build folder for commit 69e8e63. The two layouts before it (top netlist SHA-1
``1e0a2811`` and ``2567a825``) gave the same chain lengths and the same
results. The run of the own checks on commit bdc7c30, on the layouts of the
RTL freeze (top netlist SHA-1 ``06c92642``), measured the same 20 lengths
again, all passing.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-1
   * - ``build/mso_segment/6_final.v``
     - ``4c421ad255d759241b604c5c0ab920febfd9e02b``
   * - ``build/mso_segment/reports/scan_chains.txt``
     - ``f90f4f9850cf2f246998caa89d093cfdad95e3b8``
   * - ``build/mso_top/6_final.v``
     - ``06c926424eec87873a003bd934b2cfaca8367a5d``
   * - ``build/mso_top/reports/scan_chains.txt``
     - ``04f2b5d9836324b4e6fc6f57b1e33755244f1f50``

The length in a chain report counts scan registers only. Lockup latches are
listed in their chain, marked ``lockup``, and left out of the length. The
partition's chain 3 lists 1,332 cells for a length of 1,330, with a latch from
lane 0 to lane 1 and one from lane 1 to the core clock. The top's chain 19
lists 1,025 cells for 1,024, with a latch from the core clock to the
configuration clock. A latch passes its bit while ``scan_clk`` is low and
adds no shift cycle, so the bench expects the report's length. The script
checks that each chain's register lines add up to that length and stops on
any line it cannot read. A partition chain's length holds for the same chain
in all four instances.

Method
------

Each chain gets its own 32-bit LFSR sequence, and all 20 shift at once for
2,724 cycles, twice the longest chain and 64 more. The bench strobes
``scan_out`` before each rising edge. For each chain it finds the smallest
delay at which ``scan_out`` repeats ``scan_in`` over the rest of the run, and
it passes the chain only when that delay equals the report's length and no
strobe from that length on is X. The top's chain 16 starts with 252
falling-edge registers, and they count one shift each, as the report says.

Results
-------

All 20 chains passed, and every ``scan_out`` was X at the first strobe and
free of X once its chain was flushed. Compile and run took 2 s on one thread.
Each chain runs from ``scan_in`` to ``scan_out`` of the same index, and s is
the partition instance, 0 to 3. We also ran the same bench once by hand in
Icarus Verilog 13 on the layout before, which it also read without specify
blocks. It measured the same 20 lengths, with no X after the flush, in 6
minutes.

.. list-table::
   :header-rows: 1

   * - Chains
     - Index
     - Domains along the chain
     - Expected
     - Measured
     - Result
   * - 0, 4, 8, 12
     - [4s]
     - lane 0
     - 1329
     - 1329
     - pass
   * - 1, 5, 9, 13
     - [4s+1]
     - lane 0
     - 1329
     - 1329
     - pass
   * - 2, 6, 10, 14
     - [4s+2]
     - lane 0
     - 1329
     - 1329
     - pass
   * - 3, 7, 11, 15
     - [4s+3]
     - lane 0, lane 1, core, two latches
     - 1330
     - 1330
     - pass
   * - 16
     - [16]
     - core falling, core rising
     - 1023
     - 1023
     - pass
   * - 17
     - [17]
     - core
     - 1024
     - 1024
     - pass
   * - 18
     - [18]
     - core
     - 1023
     - 1023
     - pass
   * - 19
     - [19]
     - core, configuration, one latch
     - 1024
     - 1024
     - pass

Bad cases
---------

``tests/check_scan_cases.sh`` copies the same inputs under
``build/scansim/cases``, breaks them, and passes only when the check fails on
every broken copy and passes on the unchanged one. All nine cases behaved as
expected in 11 s.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Check
   * - control
     - none
     - passes
   * - top_swap
     - scan inputs of the middle registers of top chains 16 and 17 swapped
     - fails on chains 16 and 17, no length found
   * - top_cut
     - scan input of the middle register of chain 18 tied low
     - fails on chain 18
   * - segment_cut
     - partition chain 2 cut in its middle
     - fails on chains 2, 6, 10 and 14
   * - top_short
     - report of chain 19 one register short
     - fails, 1024 measured against 1023
   * - top_garbled
     - report line without a clock edge
     - fails before the simulation
   * - top_truncated
     - top netlist cut off halfway
     - fails on the compile error
   * - no_netlist, no_simulator
     - input or simulator missing
     - fails

Limits
------

The run has zero delay, so it shows the chains' connections, order of clock
edges and lengths, not shift timing, which the sign-off's shift mode covers.
It checks each chain's length and data but not that the registers sit in the
report's order, so two registers swapped within one chain would go unseen. The
capture cycle and the resets in test mode are not exercised. The target reads
whatever netlists and reports the build folder holds and never starts the
layout, so it must run after the final stage of both levels.

Scan enable network
-------------------

``scan_en`` is held constant in both sign-off modes (high in shift, low in
``func``), so no sign-off check times its changes. We measured its network
in a session of the layout tool with the shift mode's constraints, the case
analysis on ``scan_en`` taken off, an input delay of 0 against
``scan_clk``, propagated clocks and the flow's extraction, at the slow
corner. A walk of the net through its buffers and inverters counted its
cells. The session's hold figures for ``scan_en`` are not meaningful, since
its input delay was our assumption.

On the layouts of commit dd3e879 the network came from the flow's repair
passes alone, chains of ``sg13g2_buf_1`` and ``sg13g2_inv_1`` up to 40 deep,
and a change took about 18 ns to reach the last partition register. Since
commit 8735a34 the placement stage builds a tree of its own. It keeps the
net out of the first placement's repair, then splits the loads in halves
across the longer side into groups of eight, places a ``sg13g2_buf_1`` at
each group's centre, and groups those buffers the same way with
``sg13g2_buf_4`` up to the port's buffer. Repair may still size and split
the leaves' nets, but not the upper levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Layouts
     - Buffers and inverters
     - Levels, at most
     - Loads
     - Latest arrival (ns)
   * - partition
     - dd3e879
     - 918
     - 31
     - 5,382
     - 11.20 from the partition's pin
   * - partition
     - 8735a34
     - 888 (771 built as the tree)
     - 12
     - 5,382
     - 4.82 from the partition's pin
   * - top
     - dd3e879
     - 830
     - 40
     - 4,139
     - 14.56 at the top's registers, 6.64 at ``u_seg0/scan_en``
   * - top
     - 8735a34
     - 936 (594 built as the tree)
     - 14
     - 4,139
     - 6.17 at the top's registers, 5.78 at ``u_seg0/scan_en``

The loads are the scan enable pins of the flops and clock gates and the
antenna diodes on the net. The chain lengths above come from the layouts of
commit 69e8e63. On those of 8735a34 the partition's chains hold 1,330 and
1,331 registers and the top's 1,023 and 1,024, and the release run on
d739256 shifted all 20 chains. So a change of ``scan_en`` now reaches the last partition register about
11 ns after the top's port, against about 18 ns before, which the test
program must allow for (integration notes, section *Test*). The partition's
utilization at placement rose from 70.6% to 70.9%, within the 68% target's
three points.

The tree moved the sign-off figures, as recorded on commit d739256 (runs
with ``--record`` of every check but DRC on the layouts of 8735a34):

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, before
     - Partition, after
     - Top, before
     - Top, after
   * - setup slack (ns)
     - +1.440
     - +1.460
     - +0.630
     - +0.324
   * - hold slack (ns)
     - +0.071
     - +0.054
     - +0.066
     - +0.066
   * - cell area (um2)
     - 521,789
     - 524,625
     - 453,353
     - 469,169
   * - wire length (mm)
     - 1.100
     - 1.100
     - 3.262
     - 3.578
   * - power (mW)
     - 32.29
     - 33.00
     - 175.3
     - 178.3

The top's worst setup path is now the recovery check from the core reset
synchronizer to the falling-edge scanout registers of segment 3 (+0.324 ns).
Before, it was +0.630 ns on another path. We did not look further into why
the top's wiring grew by a tenth.
