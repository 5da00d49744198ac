Whole sign-off runs of both levels
==================================

The sign-off command (signoff 1.6d) ran in full on both levels, with
``--record``, from a clean checkout of each commit whose build folder had been
rebuilt from that commit by ``make all``. The runs below are those on commit
474fe1c, which adds the bench's test-mode run. They ran on 8 cores, the
partition in 12 minutes and the top in 18, one after the other. The same
runs had been made before on commits f5d1a44 (partition) and 6ab222d (top),
with the eleven runs of the bench before it: the partition gave SIGNOFF PASS
and the top SIGNOFF OPEN, with every figure below the same but for the bench,
coverage and mutants, whose earlier figures are given where they differ. The
RTL, the constraints and the layouts are those of the RTL freeze at f5d1a44.

Partition: SIGNOFF PASS
-----------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   N/A   macros       the layout holds no macro
   PASS  placement    3 of 3 items passed
   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    9 of 9 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      12 of 12 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        5 of 5 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          25 of 25 items passed
   PASS  bench        18 of 18 items passed
   PASS  lvs          9 of 9 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        5 of 5 items passed
   PASS  rtl          5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_pairs_per_kilocycle=960 bench_line_start_latency=7 synth_cells=16300 die_area_um2=7.1755e+05 core_area_um2=6.9447e+05 cell_area_um2=5.2324e+05 wire_length_um=1.1079e+06 power_mw=32.432 period_ns=7.692 setup_slack_ns=1.5869 hold_slack_ns=0.067798 timed_endpoints=26882 exceptions=13 excepted_endpoints=770 max_delays_ns=10.5
   SIGNOFF PASS mso_segment: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

The slack check's worst setup path is in the stream parser
(``u_parser.attribute_count[3]`` to ``u_parser.attribute_load[13]``, +1.587 ns
at the slow corner) and its worst hold path is a scan shift path from
``scan_in[0]`` (+0.068 ns at the fast corner). Coverage is 99.3% of lines and
98.0% of branches (97.7% before the test-mode run). The mutant check caught
27 of 30 mutants and 17 of 20 in the control logic (16 before). The DRC run
used 862 rules of the kit's deck and did not check density. The command noted
that the bench's twelve runs took 40 s in all inside this run, where other
checks shared the cores; alone, in ``--only lock,design,bench`` on 4 cores,
the same runs took 30.6 s.

Top: SIGNOFF OPEN, with one open item
-------------------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  placement    3 of 3 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      12 of 12 items passed
   PASS  crossings    5 of 5 items passed
   PASS  clocks       13 of 13 items passed
   PASS  exceptions   3 of 3 items passed
   OPEN  constrained  18 of 19 items passed
   PASS  sdc          32 of 32 items passed
   PASS  bench        25 of 25 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        12 of 12 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_pairs_per_kilocycle=960 bench_line_start_latency=7 synth_cells=12418 die_area_um2=6.3483e+06 core_area_um2=6.231e+06 cell_area_um2=4.6096e+05 wire_length_um=3.6269e+06 power_mw=177.17 period_ns=7.692 setup_slack_ns=0.63075 hold_slack_ns=0.0669 timed_endpoints=23616 exceptions=11 excepted_endpoints=120 max_delays_ns=6
   SIGNOFF OPEN mso_top (not signed off): 29 passed; open: constrained; not applicable: frozen, rebuilt, faults, record

The one open item is the tool row ``constrained:clock/shift`` in
``signoff/pending``::

   fail clock/shift: 8 register clock pins have no clock: u_seg0/core_clk,
   u_seg0/lane0_clk, u_seg1/core_clk, u_seg1/lane0_clk, u_seg2/core_clk and 3 more

The command reads one Liberty file a corner for a hardened block, and the
partition's view is its functional one, so the partition's clock pins carry no
clock in the top's shift mode. The partition's own shift mode times those
registers on ``scan_clk``, and the flat shift and capture runs of
``make flat-timing`` time them across both levels (record *Flat reports of the
routed levels*). Every other group passed, so the verdict is OPEN and the top
is not signed off. The item was closed later by shift-mode views of the
partition, and the top's whole run on commit 649fed9 gave SIGNOFF PASS
(record *Shift-mode views of the partition at the top*).

We tried one way round it and did not keep it. With the top's functional
clock pins held at 0 by case analysis in the shift constraints (a tester
does hold them while it shifts), ``--only constrained,sdc,clocks,slack`` on
commit b64640c passed all 19 items of ``constrained``, with the same slack.
It passes only because the command then takes the partition's registers as
clocked by a constant, while they shift on ``scan_clk`` inside, so the
constraint would hide the gap that the item reports rather than close it.

The worst setup path is a line RAM read, ``g_segment[3].g_ram[0]`` from
``A_DOUT[47]`` to its capture register, +0.631 ns at the slow corner. The
worst hold path is a RAM write data input, ``A_DIN[63]`` of
``g_segment[3].g_ram[1]``, +0.067 ns at the fast corner. The top is timed
with the partition's timing views, not flat. LVS compared 59,707 instances,
28,636 nets and 759 ports, with the partition and the SRAMs as black boxes
(the partition's own run checks its inside). The mutant check caught 28 of
30 mutants (27 before the test-mode run; one more was proved equivalent) and
19 of 20 in the control logic. Coverage is 99.3% of lines and 98.1% of
branches (97.9% before). Power is 177.2 mW on
the workload at the typical corner, which counts each partition with the
32.43 mW of its own run. The DRC run did not check density.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - mso_segment
     - mso_top
   * - Die
     - 0.435 x 1.650 mm (717,550 um²)
     - 3.766 x 1.686 mm (6.348 mm²)
   * - Core
     - 694,470 um²
     - 6.231 mm²
   * - Cells, buffers and ties aside (``size``)
     - 15,466
     - 11,935
   * - Cells after synthesis (``synth_cells``)
     - 16,300
     - 12,418
   * - Setup slack, slow corner
     - +1.587 ns
     - +0.631 ns
   * - Hold slack, all corners
     - +0.068 ns
     - +0.067 ns
   * - Power, workload, typical corner
     - 32.43 mW
     - 177.2 mW
   * - Static IR drop, VDD and VSS
     - 0.081%, 0.079%
     - 0.156%, 0.153%
   * - Lines and branches covered
     - 99.3%, 98.0%
     - 99.3%, 98.1%
   * - Mutants caught, all and control
     - 27 of 30, 17 of 20
     - 28 of 30, 19 of 20
   * - Wire length
     - 1.108 m
     - 3.627 m

Surviving mutants
-----------------

Partition mutant 104 and top mutant 3 survived the runs on f5d1a44 and
6ab222d: both keep the elastic buffer's handshake in reset, or out of it,
while ``test_mode`` is high, and no run then set ``test_mode``. The test-mode
run catches both. The mutant reports of these runs give::

   104,control,caught,test=test_mode,"rtl/reset_synchronizer.sv:23:
     u_elastic_buffer.u_core_handshake_reset.rst_n_in inverted in ..."
   3,all,caught,test=test_mode,"rtl/reset_synchronizer.sv:23:
     u_seg1.u_elastic_buffer.u_core_handshake_reset.rst_n_in stuck at 1 in ..."

In the mutant runs made while the test was written, the test-mode run failed
on mutant 104 at its overflow check (segment 0's ``STATE`` read 0x00001A07
where 0x00000018 was expected) and on mutant 3 at its lane reset check
(segment 1's ``STATE`` read 0x00000318 where 0 was expected).

Top mutant 3 shows only when an odd number of overflow events has come
before the lane reset, which the run's fixed stimulus gives, so a change to
the overflow handshake could hide it again.

The bench still misses the mutants below. For each we give why no run sees
it.

.. list-table::
   :header-rows: 1

   * - Level and number
     - Mutant
     - Why no run sees it
   * - partition 6
     - the write side's reset synchronizer in the elastic buffer keeps its first stage through a reset
     - the write side leaves reset at most one clock early, and writes wait for the read side's running flag anyway
   * - partition 18
     - the deskew's lane 0 input register is never reset
     - a stale symbol after a lane reset is discarded before the deskew aligns on BS
   * - partition 29
     - the unpacker's write pointer is never reset
     - the pointer is cleared at each line start before any pair is accepted
   * - partition 98
     - rate recovery captures whether or not its handshake was acknowledged
     - in every run the value captured without the acknowledge equals the one captured with it, so the reported rate is unchanged
   * - partition 102
     - a second BE in one line is taken as the line's end again
     - a compliant stream has one BE a line, and the interface gives no outcome for a second one
   * - partition 105
     - the FIFO updates its full code on idle clocks instead of on writes
     - the buffer then reports full one entry early, which no run reaches, because the core side drains it
   * - top 11
     - one bit of lane 1's descrambler seed table inverted
     - it only changes the descrambled VB-ID on lane 1, which no output carries
   * - top 13
     - the line reader's parity check stuck at 0
     - no run corrupts a RAM word, so the parity never fails. The interface gives no way to write a word with bad parity, and the sign-off command's design check refuses a bench that reaches inside the design to corrupt the SRAM model
   * - top 95
     - the elastic buffer's read-running synchronizer is never reset
     - it only matters while the write side alone is in reset, and no run checks the buffer's read side in that window

The reasons are our reading of each mutant against the RTL and the runs, not
a proof; the command proved one top mutant equivalent and none of these.
