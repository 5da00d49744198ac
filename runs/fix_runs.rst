Bench runs of four faults of release 1.0
========================================

Four faults of the RTL of release 1.0 (commit 708944c) each have a run of
the top-level bench now, so that a mended RTL can be shown to pass them. The
runs check what the interface promises at the pins, port by port and line
by line, and they are not in the sign-off lists. ``make fix-runs`` runs them
in the simulator. Every run below fails on the RTL of 708944c. No mended RTL
was at hand, so the pass after the mend is still to be shown.

Unless a run says otherwise, the sources are the bench's clean ones: lines of
519 lane clocks (499.8 core clocks), VACTIVE 8 with 3 blanking lines, an SR on
the first blanking line and the attributes on the second, and every register
at its reset value. The bench's transfer units carry 56 data symbols on
average, in pairs of 56+k and 56-k, so every line ends at the same symbol as
with units of 56.

Runs
----

``fix_acquisition_stale_line0``
   VACTIVE 2 and one blanking line, segments 0, 1, 2 and 3 leading by 0, 30,
   60 and 15 clocks, lane 1 without its usual wander so that every frame
   repeats the one before exactly. The run acquires four times. The first time,
   segment 2's source is silent for line 1 and the blanking line after it.
   The panel times out 700 clocks after line 0 (``LINE_TIMEOUT`` 700), and
   the free-run blanking after the time-out is timed by ``FR_LINE_PERIOD`` to
   end 16 to 19 clocks after the last data symbol of the latest segment's
   line 0 reaches the pins. The other three times, ``CTRL.FREERUN`` is set in a
   locked frame, and ``FR_FRAME_LINES`` and ``FR_LINE_PERIOD`` of the
   following free-run frame are chosen so that it ends 16 to 19 clocks after
   that line 0. ``CTRL.FREERUN`` is cleared in that frame. After each
   acquisition every port must show every line of the first two locked
   frames as sent, the line starts must keep the source's times, and
   ``OVERFLOW_COUNT`` must read 0.

``fix_lane_bs_lost``
   The BS of active line 2 replaced in one frame by a code error on lane 0 of
   segment 0, then two frames later on lane 1 of segment 1, then by a data
   symbol on lane 0 of segment 2 and on lane 1 of segment 3. Every other
   symbol is clean. The damaged segment's port may show line 2 blank or as
   sent. Every other line of that frame and the next must be shown as sent
   on every port, and ``OVERFLOW_COUNT`` must read 0.

``fix_last_blank_bs_lost``
   The BS of the last blanking line before line 0 lost on both lanes: by a
   code error in segment 1, by a data symbol in segment 2, and 3 lane clocks
   late in segment 3 (``+late_symbols=N`` sets the delay in symbols), two
   frames apart. A late BS shifts its blanking line's content, and the next BS
   comes on time. The frame after the lost BS must be shown whole on every
   port.

``fix_mid_frame_enable``
   VACTIVE 5 and two blanking lines. Segment 2 is disabled 250 clocks into
   its line 1 or line 2, so that the line is cut after its header. In the
   next frame it is enabled again 42 to 48 clocks after its line 3's BS
   reaches the pins, three times. Line 3's header reaches the top about 25
   clocks after that BS, and panel line 2 starts before the enable. Port 2
   must show lines 0 to 3 of that frame blank and every later line as sent.

Every run checks the line times the same way. Within a frame each locked
line must start one source line period (499.8 clocks) after the line before,
and line 0 one period more than the blanking lines after the last line, each
within 20 clocks. Whole and lost lines differ by a few clocks, while a line
that waits for a later header or mark is late by a whole line.

Segment 2 lags the others by 12 clocks in ``fix_mid_frame_enable``. With the
segments in step, the others' line 3 completes a few clocks after segment 2's
line 4 header reaches the top, so the panel's line 3 cannot start before that
header. The stale-line latch then never shows, and the run passes on 708944c.
We took the lagging segment because the fault's timing is given by the
segment's own BS.

Results on 708944c
------------------

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Run
     - 708944c
     - 708944c with ``+trigger_off``
   * - ``fix_acquisition_stale_line0``
     - fail, all four cases: port 0 shows line 0 of the frame before, and segment 0's overflow count rises by 4 in each FREERUN case
     - pass (acquisition 40.6 to 43.6 clocks after line 0)
   * - ``fix_lane_bs_lost``
     - fail, all four cases: lines 3 (and 4) blank, line 2 starts 1,004 to 1,498 clocks after line 1
     - pass
   * - ``fix_last_blank_bs_lost``
     - fail, all three cases: line 0 blank, line P shown as source line P-1
     - pass
   * - ``fix_mid_frame_enable``
     - fail, all three cases: line 4 of port 2 blank
     - pass (segments in step)

With ``+trigger_off`` the runs leave out the injections, acquire 25 clocks
later, after the latest line 0 has completed in the top, and run segment 2
in step. Each then passes on 708944c. So the checks are no stricter than the
interface in the same traffic without the fault.

The acquisition run on 708944c. The line 0 that completes in the top just
after the mode change is kept through the silent frame and shown beside the
other segments' next line 0:

.. code-block:: text

   NOTE: time-out at cycle 8951, free-run blanking of 2 periods of 1141 clocks ends at cycle 11233, 16.56 clocks after line 0 of source frame 6
   ERROR at 141659.718 ns: port 0 line 0 of source frame 7 shown as line 0 of the source frame before after a line time-out and free-run blanking ending 16.56 clocks after line 0 of source frame 6 reached the pins: every port must show line 0 of one frame
   NOTE: free-run frame of 4 lines of 814 clocks ends at cycle 32223, 16.20 clocks after line 0 of source frame 20
   ERROR at 290161.470 ns: port 0 line 0 of source frame 21 shown as line 0 of the source frame before after free-run ending 16.20 clocks after line 0 of source frame 20 reached the pins: every port must show line 0 of one frame
   ERROR at 290161.470 ns: line 1 of source frame 21 started 1998 clocks after the line before, the source takes 499.8 after free-run ending 16.20 clocks after line 0 of source frame 20 reached the pins: the panel must keep its line times
   ERROR at 290316.310 ns: OVERFLOW_COUNT 03000305 after free-run ending 16.20 clocks after line 0 of source frame 20 reached the pins: a stale line must never hide a later one

The FREERUN cases at 17.10 and 18.68 clocks fail in the same way, with
``OVERFLOW_COUNT`` at 03000309 and 0300030d. In the time-out case
``LINE_TIMEOUT`` 700 is still in force after the stale line. The panel times
out again at line 1 before any line overflows, so ``OVERFLOW_COUNT`` reads 0
there. The overflows of segments 1 and 3 and the first five of segment 0
come from the frames after that case, before the FREERUN cases.

The lane BS run, lane 0 of segment 0 (the other three cases read alike, the
data symbol on lane 0 with line 3 alone blank):

.. code-block:: text

   ERROR at 135890.718 ns: port 0 line 3 of source frame 3 is blank
   ERROR at 139659.798 ns: port 0 line 4 of source frame 3 is blank
   ERROR at 201418.866 ns: line 2 of source frame 3 started 1496 clocks after the line before, the source takes 499.8 after the BS of line 2 was replaced by a code error on lane 0 of segment 0: the panel must keep its line times
   NOTE: after the BS of line 2 was replaced by a code error on lane 0 of segment 0, line 2 shown blank, sts_locked 1101

The last blanking BS, the late case (the code error and the data symbol
read alike on ports 1 and 2):

.. code-block:: text

   ERROR at 328283.022 ns: port 3 line 0 of source frame 7 shown blank after the BS of the last blanking line came 3.00 lane clocks late in segment 3: one damaged line must stay one damaged line
   ERROR at 328283.022 ns: port 3 line 1 of source frame 7 shown as source line 0 after the BS of the last blanking line came 3.00 lane clocks late in segment 3: one damaged line must stay one damaged line
   ERROR at 328283.022 ns: port 3 line 7 of source frame 7 shown as source line 6 after the BS of the last blanking line came 3.00 lane clocks late in segment 3: one damaged line must stay one damaged line

The mid-frame enable, first case:

.. code-block:: text

   NOTE: after segment 2 was disabled in line 1 and enabled 43.1 clocks after the BS of line 3, line 2 started 20.0 clocks after that BS
   ERROR at 155189.946 ns: port 2 line 4 of source frame 5 is blank

A probe of the aligner in a scratch copy of the RTL, which we did not keep,
showed that this is the named cause. Right after panel line 3 started,
segment 2 was latched ready and blank for line 4 on the cut line of the
previous frame (``flag_later``). Its line 4 header reached the aligner five
clocks later and did not revise the latch.

Bench changes
-------------

The sources take the number of blanking lines and the attribute line from
the run, and two new injections send a control symbol as blanking data on
one lane, or the BS of a blanking line late. The scanout monitor keeps each
shown line's start clock, and it names a line of the frame before or after
shown in its place. It also bounds two waits as the interface gives them.
An acquisition may take one silent free-run frame and ``LINE_TIMEOUT``
more. A locked wait for line 0 may take the free-run vertical blanking and
``LINE_TIMEOUT``. Both limits were stricter before and held only because
every run had a ``LINE_TIMEOUT`` of 2,600 or more. The twelve sign-off runs
and the five review runs still pass in the simulator (17 s and 7 s).

In Verilator the four runs give the same first errors at the same times on
708944c, and each passes there with ``+trigger_off``, in 2 to 7 s a run. The
twelve sign-off runs pass in Verilator in 29 s together, with the workload's
figures unchanged (960 pairs a kilocycle, line start latency 7).

Commands
--------

The runs, on bench commit 44f3f59 with the RTL of 708944c::

   make fix-runs

The bench stops a run at 12 errors, so the counts and the lines above come
from the simulator command that ``make fix-runs`` uses, run by hand on
``build/xsim/fix/bench.f`` with ``+test=NAME +error_limit=1000``, and with
``+trigger_off`` for the last column.

The bench builds in Verilator as the sign-off command builds it::

   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module mso_tb \
     -f tb/bench.f -f tb/models.f -Mdir build/verilator_fix
   build/verilator_fix/Vmso_tb +test=fix_lane_bs_lost +period_ns=7.692

Not checked
-----------

The pass after the mend is not shown yet. The runs must be repeated on the
mended RTL, and their failures on 708944c kept as the record above.

In ``fix_acquisition_stale_line0`` only the latest segment's line 0 completes
after the mode change, since the segments are 15 to 60 clocks apart. The
case in which three segments complete theirs in the clock after the change
and one in the clock before is not set up. The offsets of 16 to 19 clocks
are counted to the rising edge at which the next frame strobe would come at
the pins, and we do not know how the fault's own count was taken.

In ``fix_lane_bs_lost`` the port of the damaged segment may show line 2
blank or whole, as the fault allows, so the run does not check whether the
mended parser delivers a line whose BS was lost on lane 1 alone. Lock is
only noted.

A lost last active line whose BS and the next BS are both lost must keep its
end mark after the mend. No run sets this up.
