Aligner: stale line 0 in acquisition, and a segment enabled again
=================================================================

Two faults of the line aligner of release 1.0 (708944c) left an old line at
the head of a segment's queue, where it was taken for a line it was not. Both
fixes are in ``line_aligner`` alone, and the writer is unchanged.

Acquisition showed line 0 of two frames
---------------------------------------

While acquiring, a segment was ready on any complete line 0 at the head of
its queue, and acquisition freed only lines other than line 0. Nothing
compared the frames across segments. Free-run frees every complete line, so
when segment 2 completed line 0 a clock before acquisition began and the
other three completed theirs just after it, segment 2's line 0 was gone and
the others held theirs through the whole frame. Their later lines overflowed
behind it, and when segment 2's next line 0 completed, ports 0, 1 and 3
showed the old frame's line 0 beside it. The same happened after a line
time-out, and when one segment lost its line 0 while the panel acquired.

Each segment now notes, a clock late like its other flags, whether it has
begun a frame (the frame parity of its last header) without holding that
frame's line 0. A segment counts only once it has had a header since it was
enabled. While acquiring, a line 0 of such a frame is stale in every segment:
it is freed, it never makes its segment ready, and a segment already latched
ready on it is released a clock before the line is freed, so that a start
never reads a freed RAM. The start also needs every enabled segment to hold
line 0 of the same frame. That check is registered from the candidates,
which hold a clock ahead because a segment becomes ready only in a quiet
clock, so it adds nothing to the start path.

A first version also dropped a line 0 older than the segment's own last
header. With 711 clocks of skew in a frame of two lines it threw away line
0 in the leading segment that the lagging one still needed, and acquisition
never succeeded, while within two lines of skew the rule above covers every
case. That rule was taken out before the commit.

A segment enabled again took a cut line for a later one
-------------------------------------------------------

A segment disabled in mid-line keeps the cut line as its incomplete last
line, since a disabled segment frees only complete lines and the writer
reuses that RAM at the segment's next header. After the enable, the
judgement read this line of the previous frame, with a smaller number and
the other parity, as a later line. So the segment was latched ready and
blank for each awaited line, including line 4, whose header came a few
clocks after the latch.

An incomplete line is now no candidate while its segment has had no header
since the enable. The segment is ready for the awaited line at its first
header, when that header is a later line's. The line whose header came
before the enable is blank on that port as before, but its start now waits
for that header. In the unit bench line 3 starts 520 clocks after line 2,
against 500 on 708944c, and line 4 follows after the 490 clocks of
``MIN_LINE_PERIOD``. The interface now states this (*Locked timing*), and
its *Changes between modes* states the acquisition of one frame's line 0.

Tests
-----

The aligner's unit bench now checks at every line start that each segment
shown holds that panel line, all from one frame, and its sources deliver as
a segment does, four clocks behind ``segment_enable`` and after an enable
only from the next header. Acquisition is placed between the line 0 ends by
a first run that finds the free-run frame's phase (or, after the time-out,
the time of acquisition, which ``LINE_TIMEOUT`` moves clock for clock), and
each run checks that the placing held. On 708944c:

.. code-block:: text

   ERROR: at cycle 6502 panel line 0 shows line 0 of parity 1 in segment 2, the first segment shown holds parity 0
   ERROR: acquisition after free-run: overflows is 6, expected 0
   ERROR: at cycle 12698 panel line 0 shows line 0 of parity 0 in segment 2, the first segment shown holds parity 1
   ERROR: overflows with line 0 lost is 31, expected 0
   enabled 10 clocks after the header: lines 3 to 4 shown 1101 1101
   ERROR: segments shown after the enable is 13, expected 15

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit bench run
     - 708944c
     - 43c156f
   * - Acquisition after free-run, segment 2's line 0 ten clocks before it, the others' ten after (VACTIVE 2, one blanking line)
     - fail: ports 0, 1 and 3 show the other frame's line 0, 6 overflows
     - pass
   * - The same after a line time-out, sources stopped in line 1
     - fail: mixed line 0, 6 overflows
     - pass
   * - Line 0 of frame 0 lost in segment 1 while acquiring (VACTIVE 10)
     - fail: frame 0 acquired, 31 overflows
     - pass, frame 1 acquired
   * - 600 clocks of skew in a frame of two lines (VACTIVE 1)
     - fail: one start shows two frames
     - pass: no start shows two frames, but the panel stays in free-run
   * - Existing run at three lines of skew
     - fail: the reset's acquisition shows a mixed line 0
     - pass
   * - Segment 1 disabled in line 2, enabled 1, 10 or 40 clocks after its header of line 3 of the next frame (VACTIVE 5)
     - fail: line 4 blank on port 1 at all three offsets
     - pass: line 3 blank, line 4 on shown

On 4d194fa, with the acquisition fix alone, the enable run still fails at
all three offsets and the rest passes. With the frame check forced true,
the run at 600 clocks of skew fails again, so that run is the one that
exercises the check.

Commands, on 43c156f:

.. code-block:: text

   make unit
   mkdir -p /tmp/aligner_r10 && git show 708944c:rtl/line_aligner.sv > /tmp/aligner_r10/line_aligner.sv
   UNITS=line_aligner_tb tests/unit/run_units.sh build/xsim/aligner_r10 /tmp/aligner_r10/line_aligner.sv

The last line runs with the simulator variables that ``make unit`` passes
(``sim_environment`` in ``tests/sim.mk``). On the final RTL ``make unit``
(15 benches and the 12 bad cases), ``make bench-sim`` (12 runs, 17 s) and
``make review-runs`` (5 runs) all pass.

Probes
------

We probed both fixes with scratch copies of the unit bench, not kept in the
tree, on 708944c and on the final RTL:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Probe
     - 708944c
     - final
   * - Acquisition after free-run, VACTIVE 1, 2, 3 or 8, one or three blanking lines, four skew patterns up to 900 clocks, acquisition every 41 clocks across a source frame: no mixed frame, no overflow, locked
     - 436 of 2,160 fail
     - 0 of 2,160
   * - One segment disabled and enabled at random times in locked mode (VACTIVE 5), skews up to 60 or 900 clocks: no wrong line, every line shown from the first header after the enable, no overflow
     - 209 of 400 fail
     - 3 of 400 fail
   * - The same around an acquisition after free-run, skews up to 700 clocks
     - 128 of 300 fail
     - 0 of 300
   * - Frame of two lines, skew 0 to 700 clocks, acquisition every 7 clocks
     - 400 of 1,144 fail
     - 186 of 1,144 never lock

The three enable runs that still fail overflow by one or two lines, and do
so on 708944c as well. Their segments lie 560 to 760 clocks apart, and the
panel waited up to a line for the enabled segment's next header, so the
leading segment ran out of RAMs. The 186 runs
of the last probe have 600 or 700 clocks of skew in a frame of 1,000 clocks.
The leading segment then takes the next frame's header before the lagging
one completes line 0, parity no longer tells the frames apart, and the check
keeps the two frames off the ports at the cost of acquisition. Without the
check they show two frames, as 708944c does.

We also synthesized ``line_aligner`` alone with the slow library, without
layout. At the core clock's 7.69 ns the synthesis estimates the spare time
of a build for speed at 5.22 ns on 708944c and 5.21 ns on the final RTL. With
a 3.0 ns clock, which makes it build for speed, the latest start-side
endpoint is ``target_last``, which the fixes do not touch, at -0.108 and
-0.059 ns. The aligner grows from 521 to 538 registers and from 43,254 to
44,724 um² at that clock.

Not checked
-----------

The top-level bench has no run for these faults in this change. The layout
and sign-off were not run, so the timing above is that of synthesis alone.
Acquisition with more skew than a frame less one line, and the overflow
after an enable at more than a line of skew, stay as described above.

A segment enabled again behind leading segments
-----------------------------------------------

On release 1.1 (f12b3a6) a segment enabled again in mid-frame became a
candidate only at its first header after the enable, and the partition
delivers nothing before that header. The panel therefore waited for it, up
to a source line, however full the queues of the segments ahead were. In
``fix_reenable_lead`` segments 1, 2 and 3 lead segment 0 by 655, 245 and
855 clocks in lines of 500 clocks. Segment 2 is disabled in line 1 of a
frame and enabled again 263 clocks after the BS of its line 2 in the next
frame, when the panel waits for line 1 and segment 2's next header is that
of line 3. Line 1 then started 262 clocks later after segment 0's last pair
than line 0 did, segment 3 received its line 5 header while line 1 was
still being read and lines 2 to 4 were held, and port 3 showed line 5
blank. The panel gains back only 10 clocks a line at ``MIN_LINE_PERIOD``.

The aligner now sets a registered flag for a segment that is enabled, has
given no header since the enable, and sees another enabled segment holding
three lines besides the one it is reading. In locked mode that flag makes
the segment ready, shown blank, like a segment that lost the line. The
segment ahead has then claimed the header of the line two after the awaited
one, so if the awaited line's header is still to come in the waiting
segment, that segment is more than two lines behind, outside the skew that
the interface allows (*Line memory and overflow*). A line whose header comes
after the enable is still shown whenever the segments stay within two lines.
The flag is a clock behind the queues. Its one stale clock after a line
start falls in the clock that ``quiet`` already excludes. It adds one OR
input to ``ready_now`` and no logic before that register.

Acquisition needs no change. A segment enabled again there waits only for
its next header. Either that header is line 0, or the frame is marked gone
at once and every segment frees its line 0 of that frame. Within two lines
of skew this wait ends before a segment ahead claims its line 4, which the
probes below confirm at VACTIVE 6.

On f12b3a6:

.. code-block:: text

   ERROR at 151974.690 ns: port 3 line 5 of source frame 4 is blank
   ERROR at 181042.758 ns: line 1 of source frame 4 started 762 clocks after the line before, the source takes 500.0 ...
   NOTE: after segment 2 was disabled in line 1 and enabled 263.6 clocks after the BS of its line 2, the panel waiting for line 1:
     5 errors, OVERFLOW_COUNT 01000000, lines 0 to 5 start 21.4 283.6 273.9 263.1 253.4 243.6 clocks after the last pair of segment 0

After the fix:

.. code-block:: text

   NOTE: after segment 2 was disabled in line 1 and enabled 263.6 clocks after the BS of its line 2, the panel waiting for line 1:
     0 errors, OVERFLOW_COUNT 00000000, lines 0 to 5 start 21.4 21.6 21.9 21.1 21.4 21.6 clocks after the last pair of segment 0

``fix_reenable_sweep`` repeats the case with the enable 70 to 455 clocks
after the BS, in steps of 55. Each draw checks that ports 0, 1 and 3 show
every line of the two frames, that port 2 is blank exactly for the lines
whose header reached the top before the enable (about 25 clocks after their
BS), that the line times hold and that ``OVERFLOW_COUNT`` does not move.
With ``+trigger_off`` the CTRL writes leave segment 2 enabled, and both
runs pass on f12b3a6.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Run
     - f12b3a6
     - 9361b1a
   * - ``fix_reenable_lead``, enable 263 clocks after the BS of line 2
     - fail: line 1 262 clocks late, port 3 line 5 blank, one overflow
     - pass
   * - ``fix_reenable_sweep``, eight enable times across a line (``+error_limit=200``)
     - fail: the four draws at 70 to 235 clocks, as above
     - pass, 8 of 8
   * - Unit bench, segment 2 enabled at nine phases of its line 2 with the same leads
     - fail at phases 20 to 230: line 1 775 clocks after line 0, port 3 blank once, one overflow
     - pass
   * - Unit bench, segment 0, the slowest, enabled 50 clocks before its header of line 2
     - pass
     - pass

The second unit check guards the other side. With the flag set at two
lines besides the one being read instead of three, port 0 showed line 2
blank (segments shown 1110) and the bench failed.

Commands, on 9361b1a:

.. code-block:: text

   make fix-runs unit review-runs bench-sim
   mkdir -p /tmp/aligner_r11 && git show f12b3a6:rtl/line_aligner.sv > /tmp/aligner_r11/line_aligner.sv
   TESTS="fix_reenable_lead fix_reenable_sweep" tests/bench/run_bench.sh build/xsim/reenable_r11 /tmp/aligner_r11/line_aligner.sv
   UNITS=line_aligner_tb tests/unit/run_units.sh build/xsim/unit_aligner_r11 /tmp/aligner_r11/line_aligner.sv

The last two lines run with the simulator variables of ``sim_environment``
in ``tests/sim.mk``. ``make fix-runs`` (nine runs and the two crossing
draws), ``make unit`` (16 benches and the 12 bad cases), ``make
review-runs`` (5 runs) and ``make bench-sim`` (the 12 sign-off runs, 28 s
on f12b3a6 and 29 s after) all pass. The two new runs and the 12 sign-off
runs also pass in Verilator 5.046.

Probes
------

Scratch copies of the unit bench, not kept in the tree, with VACTIVE 6 and
two blanking lines:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Probe
     - f12b3a6
     - 9361b1a
   * - Locked, the slowest and the leading segment 600 to 950 clocks apart and the others between, one segment disabled at a random time of a frame and enabled at a random time of the next: no overflow, the segment shown from its first header after the enable
     - 10 of 400 fail
     - 0 of 400
   * - The same with the leads of ``fix_reenable_lead`` and segment 2
     - 9 of 40 fail
     - 0 of 40
   * - Acquisition with those skews, the segment disabled from reset and enabled up to 5,000 clocks after free-run is cleared, or up to 4,500 clocks after acquisition begins: no overflow, no line of two frames, locked
     - 0 of 600 fail
     - 0 of 600

We synthesized ``line_aligner`` alone with the slow library and a scratch
constraint, without layout. With a 3.0 ns clock, which makes synthesis build
for speed, the latest start-side endpoint is ``target_last`` at -0.131 ns on
f12b3a6 and -0.171 ns after, on a path the fix does not touch, and no
register of the readiness is among the 20 worst endpoints either time. The aligner
grows from 538 to 542 registers and from 44,501 to 44,952 um² at that clock.

Not checked
-----------

At exactly two lines of skew the header that the waiting segment still
owes and the leading segment's header two lines on can arrive in the same
clocks, and the line may then be blank on that port. No run sits on that
boundary. The flag can also stay set for one clock after the leading
segment frees a passed line at its head, which a segment holds only after
it was late with a line or lost part of it. The layout and sign-off were not run, and the interface's
*Locked timing* still states the old wait.

A segment enabled again at two lines of skew
--------------------------------------------

The overtaken flag above makes a segment enabled again ready, without a
header, once another enabled segment holds three lines besides the one being
read. The interface lets a segment lead the slowest by two lines, with 16
symbols of lane skew (*Line memory and overflow*). At exactly two lines the
segment ahead takes the header of the line two past the awaited one in about
the clock in which the waiting segment takes the awaited line's own header.
On release 1.2 (b766ef4) the flag can then win, and a line whose header came
after the enable, and which arrives whole, is shown blank.

``fix_reenable_boundary`` sets this up with four clean sources in lines of
500 clocks, lane clocks at 135 MHz, VACTIVE 6 with two blanking lines
(``FR_FRAME_LINES`` 8), every other register at its reset value and the panel
locked. Segment 0 is the slowest, and its lane 1 is 16 symbols behind lane 0.
Segments 1 and 2 lead it by 165 and 385 clocks, and segment 3 by two lines
less 2 clocks, so segment 3's line 3 BS reaches the pins 2 clocks after
segment 0's line 1 BS. Segment 0 is disabled 250 clocks into its line 1 of a
frame. In the next frame it is enabled again 255.6 clocks after the BS of its
line 2, measured at the write's response, while the panel waits for line 2.
Port 0 must show lines 0 to 2 of that frame blank and lines 3 to 5 as sent,
the other ports must show every line, and ``OVERFLOW_COUNT`` must not move.

On b766ef4 segment 0 is ready at once at the enable, and line 2 is blank on
port 0 as it should be. We probed the aligner with a scratch module added to
the bench's file list, which we did not keep. Segment 3 took its line 5
header at 136,052 ns, segment 0's ``flag_overtaken`` was set a clock later,
and in the next clock, the one that took segment 0's line 3 header, segment 0
was latched ready and blank for line 3. Line 3 then started 131 clocks before
its last pair reached segment 0's pins, and line 4 waited for segment 0
again:

.. code-block:: text

   ERROR at 142436.610 ns: port 0 line 3 of source frame 4 is blank
   ERROR at 142436.610 ns: line 3 started 1010.5 ns before its last segment had been sent
   NOTE: after segment 0 was disabled in line 1 and enabled 255.6 clocks after the BS of its line 2, the panel waiting for line 2,
     segment 3 leading segment 0 by two lines less 2 clocks: 3 errors, OVERFLOW_COUNT 00000000,
     lines 0 to 5 start -132.1 -132.8 -133.9 -131.4 35.9 34.9 clocks after the last pair of segment 0
   NOTE: port 0 lines 0 to 5 of source frame 4: blank blank blank blank sent sent, headers after the enable from line 3, 1 of them lost

``fix_reenable_boundary_sweep`` repeats the case with segment 3 leading by
two lines less 0, 1, 2, 3 and 4 clocks. At each lead segment 0 is enabled at
four times, 100 clocks apart, and the times move by 20 clocks from one lead to
the next, so the 20 draws cover 65.6 to 445.6 clocks after the BS of line 2,
clear of segment 0's headers. A lead needs its own sources, so the run
resets the block and starts the sources again for each lead. Each draw checks
as the single run does and prints what port 0 showed. On b766ef4, 13 of the
20 draws lose line 3 on port 0, and none overflows:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Segment 3's lead
     - Draws
     - Lost a line on b766ef4
     - After the mend
   * - Two lines
     - 4
     - 4
     - 0
   * - Two lines less 1 clock
     - 4
     - 4
     - 0
   * - Two lines less 2 clocks
     - 4
     - 4
     - 0
   * - Two lines less 3 clocks
     - 4
     - 1 (enable at 326.6 clocks)
     - 0
   * - Two lines less 4 clocks
     - 4
     - 0
     - 0

We did not trace why only one draw loses the line at two lines less 3
clocks. With ``+trigger_off`` the CTRL writes leave segment 0 enabled, and
both runs pass on b766ef4, so the checks ask no more than the interface does
in the same traffic without the fault.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Run
     - b766ef4
     - After the mend
   * - ``fix_reenable_boundary``
     - fail: port 0 line 3 blank, no overflow
     - pass
   * - ``fix_reenable_boundary_sweep``
     - fail: 13 of 20 draws lose line 3, no overflow
     - pass, 0 of 20 lose a line
   * - ``fix_reenable_lead``
     - pass
     - pass
   * - ``fix_reenable_sweep``
     - pass, 8 of 8
     - pass, 8 of 8

The mend (commit 0fda996) sets the overtaken flag only once the segment
ahead has held three lines besides the one being read for 8 clocks, which
covers the few clocks by which the lane deskew and the crossings can put the
awaited header behind the leading one at two lines of skew. The "after"
columns are the same command with the mended aligner, and the aligner's unit
bench passes too. A header later than the margin is still treated as more
than two lines late, so the runs of segment 2 behind leading segments keep
their results.

The enable check is now one task for any segment, and the two runs of
segment 2 keep their stimulus and verdicts. The runs on segment 0 leave out
the line-time check. While the slowest segment is disabled the panel follows
segment 1 and gains 10 clocks a line at ``MIN_LINE_PERIOD``. Once segment 0
is shown again the panel falls back to it in one line, from about 132 clocks
before segment 0's last pair to 35 clocks after it in these runs. The
interface allows that, and it would fail the 20 clocks of slack.

To start the sources again, the bench asserts every reset, halts the lane
clocks, clears its logs and brings the block up as at the start of a run,
with the resets released at the same phase of the core clock. A restart
places the stream by real time, so it fails for a source with spread. The
sweep takes 2.3 ms of simulated time, so it has a watchdog of 4 ms and an
error limit of 100, which lets its log name every draw that fails. Each shown
line now keeps its start time, and the NOTE's line starts are taken from it.
They used to come from the monitor's clock count, which starts at the reset
release, and read 12 clocks low, as do the NOTE lines quoted in the section
above. On b766ef4 ``fix_reenable_lead`` now prints 35.4 for line 0, where it
printed 23.4. The other 24 runs of the sign-off, review and fix lists give
the same logs as before the change.

The two runs take 2 s and 5 s in the simulator, and 3 s and 36 s in
Verilator 5.046, which gives the same errors and the same 13 of 20. The
twelve sign-off runs and ``fix_reenable_lead`` and ``fix_reenable_sweep``
pass in both.

Commands, on bench commit 18b3ebc with the RTL of b766ef4:

.. code-block:: text

   make fix-runs
   TESTS="fix_reenable_boundary fix_reenable_boundary_sweep fix_reenable_lead fix_reenable_sweep" tests/bench/run_bench.sh build/xsim/boundary
   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module mso_tb \
     -f tb/bench.f -f tb/models.f -Mdir build/verilator_boundary
   build/verilator_boundary/Vmso_tb +test=fix_reenable_boundary_sweep

The second line runs with the simulator variables of ``sim_environment``,
once more with ``+trigger_off`` added to the simulator command. After the
mend the same line takes the mended ``line_aligner.sv`` after the output
folder.

``make fix-runs`` now fails on b766ef4 and stops before its two crossing
draws. ``make ci`` and the sign-off's own checks run it, so both fail there
until the mend is in. Only segment 0, the slowest, is enabled again, only
its lane 1 is late, and the enable always falls between its line 2 and line
3 headers, so the awaited line is line 2 or 3. A line whose header comes
within 30 clocks of the enable may be either, and no draw has one. The
sweep starts the sources again at other phases of the lane clocks against
the core clock, which we did not vary on purpose. The layout and sign-off of
the mended design are in the record *Release run from a clean checkout*.
