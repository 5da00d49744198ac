Flat hold at the top's scan inputs, and repair on each corner's extraction
==========================================================================

The release run of b766ef4 (release 1.2) failed the project's flat timing
check on one path, ``scan_in[18]`` to the head of its chain in the top
(``g_segment[1].u_line_ram_select.ram_address[14]``, pin SCD), with -0.052 ns
of hold in shift and capture mode at the fast corner, while the sign-off
command's top timing passed hold at +0.065 ns with the partitions' views.

Cause
-----

Port budgets count from the mean clock arrival of the registers
(``at_mean_arrival`` in the constraints). At the top the partitions are
blocks, so the mean is that of the top's own registers. In the flat block the
partitions' registers count too, and they are four fifths of the whole:
5,539 in each partition in shift mode against about 4,000 in the top. In
shift mode every register hangs on ``scan_clk`` through its clock root's mux,
and the partitions' roots sit closer to the port than the top's core mux, so
their registers are clocked about 0.35 ns before the top's at the fast
corner. The flat check therefore counts the input budgets from a pin about
0.3 ns earlier than the top does, and an input that the top's repair held to
its 0.1 ns margin could miss hold in the flat block. Nothing in the flow saw
the flat budget.

We read it on the layout of release 1.2 in a layout session with the
sign-off's parasitics of the top, and a partition view session for the
partitions' own arrivals (fast corner, midway between early and late):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Shift mode, fast corner
     - Arrival (ns)
     - ``scan_in[18]`` hold (ns)
   * - Mean of the top's registers, budget pin ``u_line_aligner.ready[0]``
     - 1.295, 1.298
     - +0.23 (flow's reading)
   * - Partition registers behind their ``scan_clk`` pin
     - 0.18 to 0.24 + 0.666
     -
   * - Mean of the block's registers
     - 0.944
     - -0.13 against a tree pin at that mean
   * - Flat check's budget pin, a register in ``u_seg0``
     - 0.96 (early)
     - -0.052 (sign-off parasitics)

The flow's estimate of the block's mean comes out about 0.05 ns earlier than
the flat check's, because the partitions' inner arrivals are read from
their clock pins with an ideal edge. That errs on the safe side for input
hold and output setup.

Mend
----

Each partition's view step now also writes, for every clock of the view, the
number of its registers and their mean arrival from the clock pin
(``mso_segment_MODE_CORNER.latency``). At the top, once the tree is built and
the stage has its parasitics, the flow reads the functional and shift
constraints once more for each corner, in a mode of its own, with each
``at_mean_arrival`` replaced by a pin of the top's clock network at the
block's mean arrival: the top's registers plus, for each partition, its
clock pin's arrival and its registers' mean, weighted by their count
(``flow/mso_top/budgets.tcl``). The clock tree's repair, the global-route
repair and the routed ECO then hold every port path of the top to both
budgets, the top's and the flat block's, at both corners. The flow logs the
means and the chosen pin at each stage, for instance at the ECO of the trial
run:

.. code-block:: text

   budgets: shift_fast scan_clk, mean of the top's registers 1.050 ns, of the block's 0.874 ns, reference clkbuf_5_7_0__01638_/X 0.001 ns off
   budgets: fast core_clk, mean of the top's registers 1.077 ns, of the block's 1.026 ns, reference clkbuf_6_33__f__01638_/X 0.000 ns off

In the functional mode the partitions hold only 625 ``core_clk`` registers
each, so the two budgets differ by 0.03 to 0.06 ns there.

Setup on the slow corner's extraction
-------------------------------------

The first layout with the budgets and the mended aligner met flat hold, but
the top's setup slack came out at +0.164 ns against +0.564 ns in release 1.2,
on ``segment_locked[1]`` to ``u_register_file.answer_read_data[5]``. The
same RTL laid out with the flow of release 1.2 gave +0.151 ns on the same
path, with the same netlist and placement, so the budgets did not cause it.
The path crosses the die on small drivers (two ``sg13g2_buf_2`` on 322 fF,
slews near 1 ns at the slow corner), and the flow's repair, on the kit's
nominal rules, read it at +0.69 ns. Sign-off's slow corner takes 12% more
capacitance, which costs such a path 0.53 ns, more than the 0.42 ns margin
that covers the gap elsewhere.

The build now writes run-time copies of the kit's extraction rules with the
capacitance of the slow and the fast corner (the coupling and ground columns
scaled by 1.12 and 0.88, the resistance tables kept), and the top's ECO
repairs in three passes: setup on the slow copy with a margin of 0.6 ns,
then setup and hold on the kit's rules as before, then hold on the fast
copy with the usual 0.1 ns margin, which also covers the RAM data inputs
whose hold read about 0.05 ns less at sign-off than in the flow.

Results
-------

Sign-off timing of the top (``signoff run signoff/mso_top.toml --only
timing``) and the flat check (``make flat-timing`` on the sign-off's
parasitics of both levels) of the trial layouts, all with the mended aligner,
against release 1.2:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure (ns)
     - Release 1.2
     - Budgets
     - + slow pass
     - + fast pass
   * - Top setup, sign-off
     - +0.564
     - +0.164
     - +0.652
     - +0.649
   * - Top hold, sign-off
     - +0.065
     - +0.053
     - +0.053
     - +0.094
   * - Flat setup, func slow
     - +0.582
     - +0.163
     - +0.653
     - +0.650
   * - Flat hold, shift and capture fast
     - -0.052
     - +0.053
     - +0.053
     - +0.081
   * - Flat hold, func fast
     - +0.071
     - +0.053
     - +0.053
     - +0.089

After the budgets the worst flat hold was no longer a port path but the
top's own RAM data inputs (``g_segment[3].u_line_ram_select.ram_write_data[30]``
to ``g_segment[3].g_ram[1]``, pin ``A_DIN[30]``), the same path that set the
top's hold figure. After the fast pass the worst flat hold in shift and
capture is a path across a partition's pins (+0.081 ns), and the top's own
worst is again a RAM data input, at +0.094 ns. The figures of the release
run are in the record *Release run from a clean checkout*.

The partitions' layouts are unchanged: their final DEF and netlist equal
those of b766ef4's CI build. The partition flow runs the same commands as
before; only the top reads the budgets and the corner copies.
