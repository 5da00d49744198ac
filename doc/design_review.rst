Design review
=============

Each row gives a case in which the plan failed a requirement, its
severity, the fix that the plan and the specification now carry, and the
test or run for it with its result. Cases R1 to R10 were found before
design work started, R11 to R14 in a later reading of the plan, and R15 in
a probe run of the bench after the RTL freeze. R16 to R23 come from a
second review of the changes of R11 to R15, made with only the requirements
and the specification in hand, whose cases were then run against the RTL
(record *Second review of the later changes*). R16 to R18 were faults of
the RTL, fixed after that review (record *Fixes of the second review's
faults*), and R19 to R23 were gaps in the specification's text, which now
states what the RTL does. Runs added later found more in two of them: the
line period of R19 had no margin under the down-spread, and a false BS
within the last 8 clocks of a line (R18) or a code error on a blanking
VB-ID cost more than the damaged line. The stream parser of commit a691d98
fixes all three.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run, and result
   * - R1
     - Segments two lines apart with fixed 500-clock panel lines. The leading segment finds no free RAM for line n+4 unless panel line n starts within about 37 clocks of the lagging segment completing it, and a source 300 ppm off drifts 0.15 clock a line into overflow after about 270 lines.
     - high
     - Locked panel lines start ``LOCK_DELAY`` (at most 10) clocks after every segment holds the line, and not before ``MIN_LINE_PERIOD`` after the previous start. Free-run keeps fixed lines.
     - Bench runs ``crossing`` (two lines of skew at the worst phase), ``lock_delay``, ``line_rate`` and ``overflow``: pass. The crossing run first overflowed at a lock delay of 16. The delay is capped at 10, which the crossing run with spread meets in all 32 draws (run records *Crossing run: overflow at the longest lock delay* and *Parser and deskew fixes after release 1.0*).
   * - R2
     - The PLL trim word cannot come from 2·Mvid/Nvid, which is in lane clocks, and spread and ppm leave the core up to 2,700 clocks a frame off.
     - medium
     - The aligner measures the source line period in core clocks (``LINE_PERIOD``); software trims the PLL on it. The M/N rate stays a status value.
     - Bench run ``line_rate`` checks ``LINE_PERIOD`` against the model: pass (4,083 read, 4,082.9 expected, in the release run on commit be6c97b).
   * - R3
     - A 24-entry (or 6-entry) FIFO with a plain reflected Gray pointer of 48 (or 12) states changes three bits at the wrap, so a synchronizer can capture a wrong pointer.
     - high
     - Cyclic Gray codes of 2N states for both FIFOs.
     - Assertion in the FIFO on every pointer step, wrap included, from each side's first reset on, in every bench run at 30 entries and in ``make sim-entries`` at 6 and 30 entries: pass. ``make gray-cases`` runs the FIFO's unit test at 6 and 30 entries: it passes on the RTL and fails at the assertion on a copy with binary pointers (run record *Gate-level simulation from random register values*).
   * - R4
     - At 6 entries the writer sees a slot free only 5 to 8.6 lane clocks after writing it, so 6 entries carry too little and pairs are lost, since the link cannot stall.
     - high
     - Flags straight from the second synchronizer stage, a lane-side skid queue of at least 4 entries, no drop on a pessimistic full, true overflow detected and reported.
     - The FIFO's unit test carries 963 to 968 entries a thousand lane clocks at full demand, at every depth from 6 to 30 (one run a depth on commit ad371f3); ``make sim-entries`` runs the workload and the crossing run at 6 and 30 entries, both passing with 960 pairs a kilocycle (run record *Four-state reset check and elastic-buffer depths*).
   * - R5
     - Lane 1 16 symbols late passes the FIFO alone, which adds 8 to 16 symbols of its own, so the aligner sees up to 32 and fails; a late pointer slips lane 1 after alignment.
     - medium
     - A matching delay on lane 0, and alignment on BS after the FIFO, for 16 symbols either way at any phase.
     - Bench run ``crossing`` with 16 symbols each way at both phase extremes: pass.
   * - R6
     - Config and core as one pair with no phase signal: a one-clock core event is missed on a shared edge, a write-one-to-clear acts twice, and a config reset returns the timing registers and the trim word mid-frame.
     - medium
     - The AXI front end alone is on ``cfg_clk`` and hands each access over by a toggle. Events are sticky in core. Timing and trim registers live in core, are reset by ``core_rst_n`` only, and apply at a frame start after a commit.
     - Bench runs ``axi_races`` and ``reset_core_cfg``: pass.
   * - R7
     - A config tree of about 1.4 ns against 3 to 5 ns of core insertion misses hold on every config-to-core bit by over 1 ns.
     - low
     - The config tree is built to the core tree's insertion.
     - ``make clock-report`` on the layouts of commit dd3e879 gives the configuration registers 1.920 to 1.936 ns against 1.674 to 2.244 ns for the core's flops and RAMs at the slow corner, all within the 0.8 ns skew limit (record *Flat reports of the routed levels*): pass. The release run on commit d739256 gives 2.045 to 2.080 ns against 1.924 to 2.512 ns, within the same limit (record *Release run from a clean checkout*): pass.
   * - R8
     - An outline of 3.6 by 1.9 mm with unturned RAM rows leaves the top at 32% utilization against 62%.
     - high
     - RAMs turned R90 and R270 in four clusters, each channel above its scanout port; outline about 3.7 by 1.7 mm, sized from the utilization targets.
     - Floorplan check on the placed top of commit dd3e879: everything passes but utilization, 44.7% against 62%, listed as open (44.8% on the layouts of 8735a34). Trials with narrower channels reached 53% to 57% but each failed setup, DRC, a load limit or the global route (run record *Floorplan trial: narrower cluster channels*). No one-cluster routing trial of the turned RAMs was run before the first full route of the top. That route was the first test of their pin access in both orientations, and it left no router marker, and the sign-off LVS of the filled top passed.
   * - R9
     - SRAM input hold of up to 1.1 ns against 0.45 ns of clock-to-output misses on about 1,200 pins, and the read path keeps only 0.19 ns; capture flops on the RAM's leaf net break the fanout limit.
     - high
     - RAM clock 0.4 ns early, delay cells on the RAM inputs from hold repair, RAM and capture registers on one local branch.
     - Routed timing of the top met at every corner in the whole sign-off run on commit 587b798 (setup slack +0.630 ns, hold slack +0.066 ns). ``make clock-report`` on the layouts of commit dd3e879 puts each RAM clock 0.387 to 0.508 ns ahead of its capture registers at the slow corner, and ``make flat-timing`` there gives +0.630 ns of flat setup slack (record *Flat reports of the routed levels*): pass. In the release run on commit d739256 the top's setup slack is +0.324 ns, on a reset recovery path, the RAM clocks are 0.372 to 0.498 ns early, and flat setup is +0.329 ns: pass.
   * - R10
     - A north band over the partitions would carry about 863 wires where Metal3 and Metal5 give 524 tracks.
     - medium
     - No north band: partition status is read through an addressed 32-bit port, and the core-side pins sit on the east edge, crossing east on Metal5.
     - Global route of the top still reports congestion at the north pins over the vertical channel; detailed routing ends with no marker. Open.
   * - R11
     - Loss of the source in mid-frame stops a locked panel for good, because free-run can only begin at a frame start that never comes.
     - high
     - A line timeout in locked mode: the panel finishes the frame with blank lines, runs the free-run blanking and goes to free-run.
     - Bench run ``source_loss`` removes one link's source in mid-frame: pass.
   * - R12
     - A reset of core or config alone breaks the AXI toggle handshake, which then loses or invents an access, depending on the toggle parity.
     - medium
     - Either reset clears the toggles and copies on both sides, ready stays low until both sides have left reset, and an access cut by a core reset ends with SLVERR.
     - Bench run ``reset_core_cfg`` and the register file's unit test, every reset offset at both toggle parities: pass.
   * - R13
     - One lost line shifts a segment against the others for the rest of the frame, because the aligner counts lines, and no rule brings it back.
     - medium
     - Each line carries its line number and frame parity in a header entry; the segment keeps numbering through a lost line with a flywheel on the line period; a segment that has skipped a line is shown blank for it.
     - Bench run ``errors`` damages one line of one segment: pass.
   * - R14
     - The scan capture cycle (``test_mode`` 1, ``scan_en`` 0) is timed in neither mode, so hold between a partition's flops and the top's can fail on the tester.
     - medium
     - A flat capture timing run with ``scan_clk`` everywhere and no functional crossing exceptions, in the project's own timing scripts.
     - ``make flat-timing`` on the layouts of commit dd3e879: the shift and capture modes meet setup (+6.698 ns) and hold (+0.066 ns) at both corners, so no repair was needed (record *Flat reports of the routed levels*). In the release run on commit d739256 they meet with +5.799 ns and +0.063 ns. Bench run ``test_mode`` runs the block in that mode on ``scan_clk`` on the RTL and on both netlists, with no timing: pass.
   * - R15
     - A lane reset in mid-frame. The descramblers restart from their seed while the source's scrambler runs on, so until the next SR every VB-ID and data byte is garbage. A garbage VB-ID that reads as blanking sets the line count, and later garbage lines were delivered and shown as the next frame's line 0; a garbage attribute set could also be stored and give lock.
     - high
     - The stream parser takes a blanking VB-ID, and stores an attribute set, only after an SR since its lane reset (record *Lines after a lane reset in mid-frame*).
     - Bench run ``reset_lanes`` resets a link in mid-frame and skips the next SR: it fails on the RTL before the change (garbage line headers in ``COUNTS``) and passes after it. The same run then resets the link with a 2 ns pulse between two lane 0 clock edges, four lane clocks after an SR, and skips the next SR: the SR before the reset must not count. It passes on the RTL.
   * - R16
     - One line lost in the lagging segment, in the crossing run's set-up (segments two lines apart, lane 1 sixteen symbols late, 5 clocks of blanking) at a ``LOCK_DELAY`` of 12. The lagging segment becomes ready for the lost line only when the next line's header claims a RAM, one blanking later, which uses up the ownership margin, and the leading segment's line n+4 overflows. One damaged line becomes two.
     - medium
     - Each segment now marks the end of every counted line period in its entries (``pix_line_end``), also when the line came short or not at all, and the aligner takes the mark as readiness for that line while no complete line is at the head of the segment's queue. The mark is judged in the clock it arrives, so panel line n starts at the same clock as after a whole line. The cap on ``LOCK_DELAY`` is 10 (row R1).
     - Bench run ``review_skipped_line`` (``make review-runs``): passes, and the twelve sign-off runs pass. In probes on a scratch copy of the bench, line 0, 3 or 7 lost by its BE or its BS in segment 0, 1 or 3, and a line lost to an elastic overflow in segment 0, all passed, and with a line lost the leading segment could be as far ahead as with none (2 clocks at a ``LOCK_DELAY`` of 12, 6 at 8). The ``crossing`` run now also loses line 3 of a frame in the lagging segment at the capped ``LOCK_DELAY`` and checks the two frames, and it fails when the aligner ignores the marks. Fixed.
   * - R17
     - A link reset released after lane 1's SR but before lane 0's (lane 1 up to 16 symbols early). The parser takes the SR from lane 0 alone, so it delivers lines while lane 1's descrambler still runs from its seed, and every odd pixel is wrong for up to 512 lines, shown in locked mode with no error.
     - high
     - Each lane's descrambler notes the first SR that it takes after a reset, and lane 1's note crosses the deskew FIFO with its symbols. The parser delivers lines only once lane 0 has taken an SR and lane 1's note is set. Requiring both SRs in one deskewed word had failed, since the first SR after a reset can come before the deskew has aligned the lanes.
     - Bench run ``review_lane1_sr`` (``make review-runs``): passes, as do the twelve sign-off runs. The unit benches of the descrambler and the deskew check the note. Fixed.
   * - R18
     - A false BS in the active region of a line. It counts as a line start, the line ends short and the count advances, so the later lines of the frame are numbered one high and shown one line late, and one line is dropped.
     - medium
     - Once line framing is held, a BS or SR more than 8 lane clocks before its expected time ends the line short and is otherwise ignored. It counts no line and leaves the expected time and the period measurement alone. A BS or SR from 8 clocks before the expected time to 2 after it starts a line at once, but only the first counts the line. A later one starts the line again under the same number, and the timing takes the last one once the window has passed. Before, a false BS within the last 8 clocks of a line was taken as the start, the real BS then counted as a false one and the next as a miss, and its data could read as a blanking VB-ID and renumber the frame from 0.
     - Bench runs ``review_false_bs`` and ``review_late_false_bs`` (``make review-runs``): pass, and ``review_late_false_bs`` fails on the RTL before the change (lines 3 to 7 of the frame wrong or blank with the false BS 4 clocks early, line 3 blank at 1 clock). In probes it passed with the false BS 1 to 9 clocks early. The parser's unit testbench puts a false BS 3 to 29 symbols ahead of the BS that ends the last blanking line or an active line, in twelve frames: all 65 lines come with their numbers and bytes, and every line end names the line just delivered. On the RTL before, 49 lines came, most of them misnumbered. The twelve sign-off runs pass. Fixed.
   * - R19
     - Under the 0.5% down-spread the line period swings by 2.6 lane clocks, more than the 2-clock window, so a period learned once would make lines count as missed.
     - low
     - The period was learned in whole clocks and applied one line late, so the error reached two line-to-line changes plus 1.5 clocks of rounding, the whole window. The parser now measures each BS-to-BS time to the symbol and, once line framing is held, expects the next BS one such time after each BS on time. At 0.5% and 33 kHz a BS then lands within 1 clock of its expected time, and the window holds up to about 1.1% of spread (specification, *Line period under spread*).
     - The parser's unit testbench drives BS-to-BS times of 0.5% triangular spread at 30 and 33 kHz, four phases each: no miss and a worst error of 1 clock (2 clocks on the RTL before). At 1.0% the worst error is 2 clocks with no miss, where the RTL before missed 5 periods in each case, and at 2.0% periods are missed, as they must be. The ``crossing`` run, with 0.5% spread on every lane clock, passes. In probes with other modulation rates and phases it passed at 0.5% for seeds 0 to 8 but seed 6, which fails the same way on the RTL before the change (a blank line and an overflow in segment 3), at 1.0% for seeds 0 to 3 and at 1.25%, and failed at 1.5%. The RTL before failed it at 0.75% and 1.0%. Fixed. Open: a BS lost under spread can cost the next line too, in 1 of 128 probe cases at 0.5% and 33 kHz (18 before).
   * - R20
     - A lost last active line with 7 vertical blanking lines: the segment is ready for it only at the next frame's line 0 header, about (V+1) lines later, past the default ``LINE_TIMEOUT`` of 4,000 clocks, so the panel gives up the source.
     - medium
     - The interface now gives the bound (V+1 line periods plus the horizontal blanking) and says that the reset value covers up to six blanking lines. Software must raise ``LINE_TIMEOUT`` for a longer vertical blanking. Since the fix of R16 the segment is ready for a lost last line at its end, and the bound holds only when the segment gives no end for that line either.
     - Probe run of the second review: with V = 3 a ``LINE_TIMEOUT`` of 2,000 timed out and 2,002 did not. After the fix of R16, a probe that lost the last line in the crossing run's set-up passed at 2,000, where the RTL before it timed out. Not kept as a test.
   * - R21
     - A core reset while a write response is already valid and the master holds ``bready`` low: "an access under way ends with SLVERR" would change a valid response, which AXI forbids.
     - low
     - None needed in the RTL, which never rewrites a valid response. The interface now says that only an access whose response is not yet valid ends with SLVERR.
     - Read in the RTL by the second review. No run.
   * - R22
     - The line time-out changes mode in mid-frame, against the rule that modes change only between frames.
     - low
     - The interface now states the time-out as the one mid-frame change, with the timing of the first blank line and what happens to the lines held.
     - Bench run ``source_loss``: pass.
   * - R23
     - Outcomes the specification left open: a start and a time-out in one clock, ``LINE_TIMEOUT`` below ``MIN_LINE_PERIOD``, numbering before the period is known, the ``STATE`` bits after a lane reset, a word in the lane clock of a reset's release, and the reset synchronizers in the capture cycle.
     - low
     - The interface and specification now give the RTL's outcome for each.
     - Read in the RTL by the second review. No run.
