Fixes of the second review's faults
===================================

The second review found three faults in the RTL of commit 8735a34, each with
a failing bench run (record *Second review of the later changes*). All three
are fixed in commits f763d4c and a0001a0, and commit b232ca6 puts each case
into one of the twelve sign-off runs, since mutants of the new logic survived
those runs while only the review runs lost a line, reset a link between its
lanes' SRs or sent a false BS.

Causes and fixes
----------------

R17, lane 1 out of step after a link reset. The parser took the
descramblers as in step at an SR on lane 0 alone. With lane 1 up to 16
symbols early, a reset released between the two lanes' SRs left lane 1's
descrambler on its seed, and every odd pixel was wrong until the next SR.
Requiring both SRs in one deskewed word had failed in the review's trial,
and the cause is that the first SR after a reset often comes before the
deskew has aligned the lanes (the deskew measures on that very SR). We now
let each descrambler note the first SR it takes after its reset. Lane 1's
note crosses the deskew FIFO as a 41st bit with its word, and the parser
delivers only once lane 0 has taken an SR and lane 1's note is set, which
does not depend on the deskew being aligned.

R18, a false BS in the active region. It counted as a line start, so the
rest of the frame was numbered one high and shown a line late. Once line
framing is held, a BS or SR more than 8 lane clocks before its expected time
now ends the line short and is otherwise ignored: no line is counted, and
the expected time and the period measurement stay as they were. The 8-clock
limit leaves room for the 2-clock window under spread and for a deskew that
moves lane 0 by a few words. A false BS within the last 8 clocks of a line
is still taken as a start, and the two lines after the damaged one are then
shown blank while the numbering recovers.

R16, a lost line in the lagging segment. A segment became ready for a line
that it lost only when the next header claimed a RAM, one blanking later,
which used up the 2 clocks in hand at a ``LOCK_DELAY`` of 12. The parser now
marks the end of every counted line period, the unpacker and the elastic
buffer carry the mark to the top on the new partition port
``pix_line_end``, and the aligner takes a mark at or past the awaited line
as readiness while no complete line heads the segment's queue.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Before (8735a34, d739256)
     - After (b232ca6)
   * - ``review_skipped_line``
     - fail, ``OVERFLOW_COUNT`` 01000000
     - pass
   * - ``review_lane1_sr``
     - fail, 480 odd pixels wrong a line
     - pass
   * - ``review_false_bs``
     - fail, lines 3 to 7 one line late
     - pass
   * - twelve bench runs, simulator
     - pass
     - pass, 17 s
   * - unit benches and their bad cases
     - pass, 8 cases
     - pass, 10 cases

Each new part of the sign-off runs was run on a mutant of the new logic in
the simulator and failed:

.. code-block:: text

   crossing     line ends never given:    OVERFLOW_COUNT 01000000 after one line lost in segment 0
   errors       false BS keeps the line:  port 0 line 2: expected a blank line
   reset_lanes  lane 1's note taken set:  port 0 line 0: expected a blank line

Probes, not kept as tests: the false BS at symbols 12, 100, 500, 1,500,
1,800, 1,900, 1,990, 2,030 and 2,040 of a 2,076-symbol line passed, and at
2,044 and 2,048 lines 3 and 4 were shown blank as well. The lane 1 case
passed with the release 40, 25, 15 and 5 ns before lane 0's SR and 5, 15 and
40 ns after it. At 60 ns before, the run fails on this RTL and on the RTL
before the fix alike: both descramblers take the SR and the lines are
correct, but the run's expectation counts the frame as lost. For R16, lines
0, 3 and 7 lost by their BE or BS in segments 0, 1 and 3, and a line lost to
an elastic-buffer overflow, all passed, and the leading segment could still
be 2 clocks further ahead at a ``LOCK_DELAY`` of 12 and 6 at 8.

Weaknesses
----------

* A code error that turns a blanking line's VB-ID into an active one numbers
  that line 0, and its end mark can make a segment ready for line 0 early,
  so that line 0 is shown blank for that segment when the frame parity bit
  happens to match. We estimate one such error in eight. No run has it.
* A mark that finds the unpacker's skid queue full is lost and counted as an
  elastic-buffer overflow.
* A damaged VB-ID on the last blanking line numbers the whole frame one line
  high. That was so before these changes and is not fixed.
* The unit benches of the unpacker and the aligner do not check the marks;
  the crossing run does.

Layouts of the fixed RTL
------------------------

The partition gained the port ``pix_line_end`` and about 120 cells, and
both levels were built again from synthesis with unchanged settings. The
sign-off runs of the partition on these layouts, with every check but
``drc``, passed (recorded figures in ``runs/signoff.csv``). The top's failed
on two checks that the flow's own reports did not show:

.. code-block:: text

   FAIL  slack   setup/func/slow_1p08V_125C: -0.091337 ns (at least 0),
                 u_axi_slave.request_address[11]$_DFFE_PP0P_/Q to
                 u_register_file.answer_read_data[24]$_DFFE_PP0P_/D; 4 of 9952 endpoints miss
   FAIL  clocks  slew/func/typ_1p20V_25C: 253.88 ps (at most 150),
                 u_axi_slave.request_address[11]$_DFFE_PP0P_/CLK; 29 of 4159 pins over

Both come from four leaves of the config tree, each an ``sg13g2_buf_4``
driving 7 to 9 sinks over up to 218 fF of wire. Their slew at the slow
corner was 0.25 to 0.32 ns in the flow's extraction, and the AXI address
registers behind them took 0.83 ns from clock to output. The flow put the
worst of these paths at +0.20 ns, where sign-off, with its own extraction
and 12% more capacitance at the slow corner, read -0.09 ns, and the
routed-database repair only works below its margin of 0.15 ns. Repair also
leaves clock nets alone.

Three changes followed, judged on the flow's reports and on sign-off's
``slack`` and ``clocks`` checks alone before the whole runs:

* The read paths from the front end's request registers to the register
  file's answer registers are constrained as a multicycle of four core
  clocks. The front end holds the address and the read flag from the request
  toggle until the answer, and the register file loads the answer seven core
  clocks after the toggle. A new assertion in the register file checks that
  both stay put while an access is in flight, and a bench bad case
  (``moving_address``, a front end that loads the read address in every
  clock) makes it fire.
* The top's routed-database ECO sizes up, a step at a time, every clock tree
  buffer whose sinks see more than 0.15 ns of slew at the slow corner, and
  its setup margin is 0.3 ns. A first try measured the slew at the buffer's
  output and left the sinks at 206 ps at the typical corner in sign-off. A
  second also moved the largest buffers to the middle of their sinks, which
  broke the core reset's recovery by 1.5 ns in the flow, and was dropped.
* With the multicycle in place the core reset's network came out of repair as
  a chain of about 40 buffers from the reset synchronizer to the line RAM
  select registers of segment 0. Sign-off read a recovery miss of 1.86 ns on
  the layout with the moved buffers, and the flow's own report read -0.48 ns
  after routing and -1.50 ns after the sizing-only ECO, on the 6.0 ns bound
  from the reset port. The top now builds the core reset's distribution at placement as a
  buffer tree, eight loads a buffer, ``sg13g2_buf_4`` at the leaves and
  ``sg13g2_buf_16`` above, held from repair as the scan enable's tree is.
