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
