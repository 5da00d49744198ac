Parser and deskew fixes after release 1.0
=========================================

Five faults of release 1.0 (RTL of 708944c) sat in the deskew and the
stream parser: a BS errored on one lane, a lost BS in the vertical
blanking, the line-end mark of a lost line 0 and of any other lost line, and
a lost BS under spread. Each now has a unit step or a bench run that fails
on 708944c and passes on the mended RTL. The margin of the leading
segment's RAMs also did not hold at a ``LOCK_DELAY`` of 12 under spread, so
the cap is now 10.

Causes and fixes
----------------

Errored BS on one lane. The deskew's check took any line start that
differed between the lanes as a changed skew, dropped alignment and measured
again, so the segment lost lock and one or two whole lines after the damaged
one. One differing line start now leaves the lanes aligned, and a second one
in a row starts the new measurement (``lane_deskew``, state ``CHECK``).

Lost BS of the last blanking line. A missed period took its number from the
period before and then cleared the blanking state, so line 0 counted as line
1 and the frame was shown one line late. A missed period has no VB-ID, so it
now counts as blanking unless a BE comes in it, as an errored VB-ID does.
A miss also marks the end of the line before it, as a BS does, which keeps
the mark of a lost last active line when its BS and the next are both lost.

Line-end parity of a lost line 0. The mark took the parity that the parser
held. A source that turns the parity over at the first active line leaves
the previous frame's parity there when line 0's VB-ID is lost, so the
aligner took the mark for the other frame's and waited for line 1's header.
The parser now marks a line with the parity of the last active VB-ID, turned
over while no active VB-ID of the frame has been read. The bench's sources
can now turn the parity over at the first active line (``parity_at_active``).

Timing of a lost line's mark. It came at the next counted BS, some 4 clocks
after the line's last pair would have come with reduced blanking. The parser
now learns how far ahead of the expected BS the last bytes of each whole
line come, and marks a line that gave no header one lane clock before that
point.

Lost BS under spread. The BS after a miss was expected two stale periods on,
three line-to-line changes off, and came 3 lane clocks late in about 1 of 8
lost BS, where it counted as a second miss. The window after a miss now
reaches 4 clocks late, and the start taken there reloads the expected time
and the period from half the time since the start before the miss.

Cap of ``LOCK_DELAY``. With spread, the lagging segment's last pair of a
whole line can wait a few clocks in its elastic buffer. The crossing run at
``LOCK_DELAY`` 12 overflowed one line of segment 3 in spread draws 6 and 20
before any line was lost, on 708944c and with the parser fixes alike, and
passed in all 32 draws at 11. The cap is now 10 (``line_aligner``,
``LONGEST_DELAY``, the only change in that file). All 32 draws then pass at
``LOCK_DELAY`` 12 with the leading segment 1 clock further ahead, and the
usual draw at 8 with it 3 clocks further ahead (it fails at 4, on 708944c
too).

Commands
--------

The mended RTL runs with ``make unit``, ``make fix-runs``, ``make
bench-sim`` and ``make review-runs``. For 708944c the three files were taken
with ``git show 708944c:rtl/FILE.sv > /tmp/parser_r10/FILE.sv`` and passed
to the scripts with the simulator variables of ``tests/sim.mk``:

.. code-block:: text

   UNITS="stream_parser_tb lane_deskew_tb" tests/unit/run_units.sh build/xsim/u_r10_all \
       /tmp/parser_r10/stream_parser.sv /tmp/parser_r10/lane_deskew.sv /tmp/parser_r10/line_aligner.sv
   TESTS="fix_line0_vbid fix_lost_lines fix_spread_lost_bs" tests/bench/run_bench.sh build/xsim/fix_r10_all \
       /tmp/parser_r10/stream_parser.sv /tmp/parser_r10/lane_deskew.sv /tmp/parser_r10/line_aligner.sv

The two spread draws add ``+lock_delay=12 +spread_seed=6`` (or ``20``) to
the simulator command of a ``crossing`` run, as ``make fix-runs`` does.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Test
     - 708944c
     - After (06fa834)
   * - ``lane_deskew_tb``, line start lost on one lane
     - fail, alignment lost for 301 clocks in all four cases
     - pass
   * - ``stream_parser_tb``, lost blanking BS
     - fail, lines numbered one high after each of the three
     - pass
   * - ``stream_parser_tb``, last line and next BS lost
     - pass, the lost line 4 marked as line 5 and line 3 unmarked
     - pass, lines 0 to 4 marked
   * - ``fix_line0_vbid``
     - fail, line 4 of port 3 blank in three frames, ``OVERFLOW_COUNT`` 03000000
     - pass
   * - ``fix_lost_lines``
     - fail, lost lines start up to 39.8 clocks after their last pair, whole ones from 37.1
     - pass, lost lines 32.4 to 36.2
   * - ``fix_spread_lost_bs``
     - fail, line starts up to 1,845 clocks apart, whole lines blank
     - pass, 26 BS lost
   * - ``crossing``, ``LOCK_DELAY`` 12, spread draws 6 and 20
     - fail, line 6 of port 3 blank, ``OVERFLOW_COUNT`` 01000000
     - pass
   * - ``make unit``, ``bench-sim``, ``review-runs``
     - pass
     - pass, the sign-off runs in 15 to 22 s in the simulator

``fix_spread_lost_bs`` also fails on the commit that mends only the lost
blanking BS (ffa6d08), with line starts 844 to 2,005 clocks apart, so it
shows the spread fault by itself. ``fix_line0_vbid`` no longer overflows
after the parity fix (7e45eea) but still fails its timing check there
(38.9 clocks against 37.1) until the mark of a lost line comes early.

A few lines of the runs on 708944c:

.. code-block:: text

   ERROR: line start lost on lane 0 as a code error: alignment lost for 301 clocks, skew 12, was 12
   lost blanking BS: line 0 is number 1 parity 0, expected 0 parity 0
   fix_line0_vbid: ERROR at 174443.022 ns: port 3 line 4 of source frame 4 is blank
   fix_lost_lines: ERROR at 295039.198 ns: a lost line started 39.8 clocks after its last pair would have come, a whole one 37.1
   fix_spread_lost_bs: ERROR at 227994.726 ns: line 5 of source frame 5 started 1845 clocks after the line before, more than 510

Built with Verilator, the top's twelve sign-off runs took 28.0 and 29.0 s
of CPU together on the mended RTL and 26.9 and 28.7 s on 708944c, in
alternating rounds on the shared machine, so the bench time is unchanged.
The three new runs also pass there, in about 6 s each.

Weaknesses and what went unchecked
----------------------------------

* The early mark trusts the last whole line's timing. A line whose BE comes
  later than that line's last bytes did, relative to the next BS, would be
  marked ended before its header and shown blank. No source in the benches
  does that, but a source that moves its active region within the line
  could.
* The BS of a line is lost on one lane only in the unit bench, not at the
  top level here.
* A BE in the window ahead of a missed BS is still read as part of the line
  before, so after a blanking line with an errored VB-ID it would make that
  line count as active. This needs two faults in a row.
* The new logic was not synthesized or timed. The added paths are a 16-bit
  adder in parallel with the two reloads of the expected time, a 13-bit
  compare for the early mark, and two small constant selections.
* ``LOCK_DELAY`` 11 and 12 now act as 10. The margin at the cap is 1 clock
  in the worst draw tried, less than the 2 that the cap of 12 was meant to
  keep without spread.

Late BS of a line
-----------------

The BS of the last blanking line 3 lane clocks late still cost segment 3
its whole frame in ``fix_last_blank_bs_lost``. Port 3 showed line 0 blank,
the panel timed out at line 1 and the frame was never shown. The code error
and the data symbol in the same place passed.

Cause. A BS more than 2 clocks late counts a missed period and is then
taken as the late start of that period. The late start also restarted the
time since the last start, and when it came in the clock of the miss it
left the miss flag set. The take after it then halved a time of one period,
not two, so the next start was expected half a line on, line 0 was cut
there, and the period became half a line. A late start one clock later
cleared the miss flag, which passed without spread. Under 0.5% spread the
next BS, on its usual time, could fall within 2 clocks of the expected
time moved by the late start, so it counted as on time and made the short
time from the late BS the period. The BS after that was missed in turn.
The same happens on an active line.

Fix. The late start only moves the expected time
(``stream_parser``, ``late_start`` and ``measure_start``). It restarts no
measured time, updates no measurement and leaves the miss flag as the miss
set it, so the window stays wide and the take after it halves the time
since the start before the miss, as after a lost BS. The added logic is an
AND of a few register outputs on the enables of the measurement registers.
We first only cleared the miss flag at a late start. That passed without
spread but failed at 0.5% spread, with 15 periods missed for 10 late BS
(the blanking and active cases then ran as one step), because the next BS
set a short period as described above.

The unit bench's new step sends, in five frames each, the BS of the last
blanking line or of active line 2 late by 12 to 16 symbols, with the next
BS on its usual time, without spread and at 0.5% spread at 33 kHz. Every
other line must come with its number and bytes, every active line must end
once and in order, and framing lock must hold. A BS 3 clocks late or more
must count one miss without spread, and at most one under spread, where a
late active line may be delivered.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Test
     - 708944c
     - 04ee199
     - After (764b7df)
   * - ``stream_parser_tb``, late BS of blanking line 2
     - fail, lines numbered one high, 35 line ends for 30
     - fail, 46 periods missed
     - pass, 5 missed
   * - ``stream_parser_tb``, late BS of active line 2
     - fail, the line before the late one never ends
     - fail, 43 periods missed, lock lost for 2,397 clocks
     - pass, 5 missed
   * - ``stream_parser_tb``, late blanking BS at 0.5% spread
     - fail, lines numbered one high
     - fail, 30 periods missed, 28 lines of 30
     - pass, 4 missed
   * - ``stream_parser_tb``, late active BS at 0.5% spread
     - fail, 18 periods missed, 20 lines of 30
     - fail, 34 periods missed, 22 lines of 30
     - pass, 5 missed
   * - ``fix_last_blank_bs_lost``
     - fail, all three cases
     - fail, the late case
     - pass
   * - ``fix_last_blank_bs_lost`` with ``+late_symbols=13`` to ``16``
     - not run
     - 16 passes, 13 to 15 not run
     - pass
   * - ``make unit``, ``bench-sim``, ``review-runs``, ``fix-runs``
     - not run
     - pass but for the late case
     - pass

The late case on 04ee199 (``make fix-runs``):

.. code-block:: text

   ERROR at 285915.486 ns: port 3 line 0 of source frame 7 is blank
   NOTE: line timeout at line 1 after 4000 clocks
   ERROR at 425240.682 ns: free-run blanking after locked frame lasted 11500 clocks from the last line start, expected 2000
   ERROR at 793695.174 ns: source frame 7 never shown to its last line

The unit steps ran with ``UNITS=stream_parser_tb tests/unit/run_units.sh``
and the simulator variables of ``tests/sim.mk``, on the parser of 708944c
(with its deskew and aligner) and of 04ee199 passed as replacements. The
twelve sign-off runs took 27 to 28 s on the parser of 04ee199 and 25 to
27 s on the mended one, in alternating rounds of ``tests/bench/run_bench.sh``.

What went unchecked. The top-level bench can send a late BS only on a
blanking line, so a late active line is shown only by the unit bench. The
new logic was not synthesized. Twice, with ``make unit`` running beside
``make fix-runs``, ``fix_last_blank_bs_lost`` failed with exactly the
errors of 04ee199 above. It passed on the same RTL in 17 other runs, alone
or beside the unit runs, and once in Verilator. We did not find the cause, so a simulator
build that did not pick up the edited parser cannot be ruled out.
