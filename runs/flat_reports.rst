Flat reports of the routed levels
=================================

The three flat report scripts ran on the routed layouts of commit 69e8e63,
which delays each RAM clock pin to its planned lead (``build/mso_segment`` and
``build/mso_top``, whose stage stamps match that commit's RTL, flow and
constraints). The layout before it, of commit 389730e, is kept below where it
differs. Each script reads the top's and the
partition's final netlists, links ``mso_top`` with the partition under
``u_seg0`` to ``u_seg3``, and reads the top's SPEF and the partition's SPEF
under each instance. One session loads one corner's libraries, the flow's own
list in ``flow/common/kit.tcl``, with the RAM's run-time Liberty copy from
``build/kit``. The first session only starts one session for each corner and
gathers their figures. Every input path comes from an environment variable
that ``scripts/reports.mk`` sets.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - Reads
     - Writes, in ``build/reports``
   * - ``make flat-timing``
     - ``constraints/mso_flat.func.sdc``, ``.shift.sdc`` and ``.capture.sdc``,
       and the known misses in ``signoff/pending`` (rows ``flat:MODE:CORNER:setup``
       or ``hold``)
     - ``flat_timing.rpt`` and the worst paths of each mode and corner
   * - ``make clock-report``
     - the functional constraints, with propagated clocks
     - ``clock_report.rpt``
   * - ``make gray-report``
     - the functional constraints, and the expected count of Gray buses
     - ``gray_report.rpt``

Each script fails on a missing input, a link that leaves a cell unresolved,
more connected drivers without parasitics than ``FLAT_MAX_UNANNOTATED`` (0),
a clock without a source or without registers, or a report section with
nothing in it. The unused ``Q_N`` outputs of the scan flops drive no net and
are not counted as missing parasitics. ``make reports-cases`` runs the bad
cases of ``tests/check_reports_cases.sh``. Every script failed on its cases
for the expected reason, and a listed miss passed (40 s).

Flat timing
-----------

Each corner took 13 s for the three modes (25 s in all, 2 threads). Slack in
ns, with every failing count 0:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - func
     - 0.613
     - 0.207
     - 2.005
     - 0.089
   * - shift
     - 6.633
     - 0.137
     - 8.363
     - 0.089
   * - capture
     - 6.633
     - 0.137
     - 8.363
     - 0.089

The worst ``func`` setup path at the slow corner now runs from a RAM of
segment 1 into its read data register. It gave up 0.28 ns against the layout
of commit 389730e (0.895 ns), because the RAM clock lead fell from about
0.9 ns to the planned 0.4 ns.

The paths that cross the partitions' pins keep at least 0.280 ns of hold
slack in ``func`` and 0.149 ns in ``shift`` and ``capture``, both at the fast
corner, so the capture cycle of the specification's Test section and review
row R14 holds on this layout without repair. The worst hold path in both scan
modes is the elastic buffer's chain between two entries at the fast corner,
and in ``func`` at the slow corner it is a write data input of a RAM. The
``func`` run leaves 38 endpoints unconstrained: the 20 chain heads, whose
scan inputs have no input delay in that mode, and 18 AXI write data and strobe
inputs that the netlist leaves unconnected.

Shift and capture give the same figures. The kit's scan flops have setup and
hold checks on D and on SCD with no condition on SCE, so the timer checks
both inputs whatever ``scan_en`` holds, and the flat shift run already times
every functional path on ``scan_clk``.

Clock trees
-----------

The report counted 25,378 sinks, every flop and RAM clock pin (5 s slow, 6 s
fast). Arrivals are midway between early and late, so the 5% derates cancel.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Limit
     - Slow, commit 389730e
   * - Core insertion, latest sink
     - 2.540
     - 1.189
     - 5.1
     - 2.528
   * - Core skew, flops and RAMs
     - 0.544
     - 0.292
     - 0.8
     - 1.008 (miss)
   * - Core flops alone, spread
     - 0.291
     - 0.205
     - 0.4 (target)
     - 0.279
   * - RAM clock early against its capture registers
     - 0.346 to 0.460
     - 0.143 to 0.205
     - 0.4 (plan)
     - 0.614 to 0.958
   * - Config insertion, mean
     - 2.082
     - 0.883
     - core mean 2.406 and 1.096
     - 2.081
   * - Config and core flops together, spread
     - 0.465
     - 0.311
     - 0.8
     - 0.453
   * - Lane insertion, latest sink
     - 2.072
     - 0.931
     - 2.7
     - 2.088
   * - Lane skew, worst clock
     - 0.121
     - 0.049
     - 0.5
     - 0.121

On the layout of commit 389730e every RAM clock arrived 0.61 to 0.96 ns
before its capture registers, because each RAM had to hang above its capture
registers' clock gate, and the RAMs stretched the core skew to 1.008 ns. The
clock stage now puts up to ten small buffers in front of each RAM clock pin
until the lead is within 0.08 ns of 0.4 ns, and the skew is 0.544 ns. The
fast corner has shorter cell delays, so the same buffers leave a lead of only
0.14 to 0.21 ns there, and hold into the RAMs still passes.

Each partition's lane 0 clock (``rxa_l0_clk``, ``rxa_l2_clk``, ``rxb_l0_clk``,
``rxb_l2_clk``) reaches 1.91 to 2.07 ns at the slow corner, a little past the
planned 2.0 ns and within the limit of 2.7 ns. The report prints these as
outside the plan without failing.

Gray-coded buses
----------------

The script found the 16 buses that the RTL implies (the deskew FIFO and the
elastic buffer in each of the four partitions, a write and a read pointer
each, 8 buses of 4 bits and 8 of 6) by their structure: a first synchronizer
stage on a bounded crossing, fed straight from one register vector of the
other clock. Each corner took 6 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Limit
   * - Largest bit spread
     - 0.679
     - 0.275
     - 1.0
   * - Longest delay
     - 1.159
     - 0.467
     - 6.0

The largest figures belong to the elastic buffers' read pointers, from the
core clock into lane 0. Every bus meets both limits. In the bad case, four
delay cells on one bit of the elastic buffer's write pointer raised that bus
to 2.7 ns of spread, and the script failed.

On the sign-off runs' extraction
--------------------------------

``make signoff`` runs the three scripts on the parasitics that the sign-off
runs extract for each corner (slow with max RC, fast with min RC), in place
of the flow's one nominal extraction. We ran them so on commit 4793624,
with the extraction of the whole runs on 649fed9, whose layouts are the
ones above. The sign-off extraction leaves out the nets of input ports that
reach no cell, which the annotation check first took for missing nets; it
now counts a port only when its net reaches a cell, and a new bad case
checks that a read port without parasitics still fails.

.. list-table::
   :header-rows: 1

   * - Figure
     - Nominal extraction
     - Sign-off extraction
     - Limit
   * - flat setup, func, slow
     - +0.613 ns
     - +0.631 ns
     - at least 0
   * - flat hold, every mode and corner
     - +0.089 ns
     - +0.067 ns (func and shift, fast)
     - at least 0
   * - flat setup, shift and capture, slow
     - +6.633 ns
     - +6.378 ns
     - at least 0
   * - core insertion, latest sink, slow
     - 2.540 ns
     - 2.641 ns
     - at most 5.1 ns
   * - core skew, flops and RAMs
     - 0.544 ns
     - 0.564 ns
     - at most 0.8 ns
   * - lane insertion and skew, worst
     - 2.072, 0.121 ns
     - 2.144, 0.122 ns
     - 2.7, 0.5 ns
   * - Gray bus spread and delay, worst
     - 0.679, 1.159 ns
     - 0.738, 1.208 ns
     - 1.0, 6.0 ns

Every figure is met. The flat func setup and hold now equal the top's
sign-off slack (+0.631 ns and +0.067 ns), since both read the same
parasitics. The RAM clocks lead their capture registers by 0.372 to 0.478 ns
at the slow corner and 0.135 to 0.193 ns at the fast one, close to the
figures on the nominal extraction.

On the layouts after the parser change
--------------------------------------

The own checks of ``make signoff`` ran again on the layouts of commit
dd3e879, with the extraction of that commit's whole sign-off runs (record
*Whole sign-off runs after the parser change*). Every figure is met:

.. list-table::
   :header-rows: 1

   * - Figure
     - dd3e879
     - Limit
   * - flat setup, func, slow
     - +0.630 ns
     - at least 0
   * - flat hold, every mode and corner
     - +0.066 ns (func, shift and capture, fast)
     - at least 0
   * - flat setup, shift and capture, slow
     - +6.698 ns
     - at least 0
   * - core insertion, latest sink, slow
     - 2.244 ns
     - at most 5.1 ns
   * - core skew, flops and RAMs; flops alone
     - 0.570 ns; 0.181 ns
     - at most 0.8 ns
   * - lane insertion and skew, worst
     - 2.176, 0.170 ns
     - 2.7, 0.5 ns
   * - RAM clock lead, slow and fast
     - 0.387 to 0.508 ns; 0.149 to 0.196 ns
     - planned 0.4 ns
   * - Gray bus spread and delay, worst
     - 0.417, 1.107 ns
     - 1.0, 6.0 ns

Each partition's lane 0 tree (``rxa_l0_clk``, ``rxa_l2_clk``, ``rxb_l0_clk``,
``rxb_l2_clk``) reaches 2.16 to 2.18 ns, past the planned 2.0 ns and within
the limit. The same run passed the equivalence check and the scan shift
through all 20 chains, and the four-state check on the netlists failed as
listed in ``signoff/pending`` (``sts_locked`` unknown from 308 ns of
simulation time, 191 ns after the release).
