Design review
=============

Each row gives a case in which the plan failed a requirement, its
severity, the fix that the plan and the specification now carry, and the
test or run for it with its result. Cases R1 to R10 were found before
design work started, R11 to R14 in a later reading of the plan, and R15 in
a probe run of the bench after the RTL freeze.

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
     - Locked panel lines start ``LOCK_DELAY`` (at most 12) clocks after every segment holds the line, and not before ``MIN_LINE_PERIOD`` after the previous start. Free-run keeps fixed lines.
     - Bench runs ``crossing`` (two lines of skew at the worst phase), ``lock_delay``, ``line_rate`` and ``overflow``: pass. The crossing run first overflowed at a lock delay of 16, which is now capped at 12 (run record *Crossing run: overflow at the longest lock delay*).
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
     - ``make clock-report`` on the layouts of commit dd3e879 gives the configuration registers 1.920 to 1.936 ns against 1.674 to 2.244 ns for the core's flops and RAMs at the slow corner, all within the 0.8 ns skew limit (record *Flat reports of the routed levels*): pass.
   * - R8
     - An outline of 3.6 by 1.9 mm with unturned RAM rows leaves the top at 32% utilization against 62%.
     - high
     - RAMs turned R90 and R270 in four clusters, each channel above its scanout port; outline about 3.7 by 1.7 mm, sized from the utilization targets.
     - Floorplan check on the placed top of commit dd3e879: everything passes but utilization, 44.7% against 62%, listed as open. Trials with narrower channels reached 53% to 57% but each failed setup, DRC, a load limit or the global route (run record *Floorplan trial: narrower cluster channels*). No one-cluster routing trial of the turned RAMs was run before the first full route of the top. That route was the first test of their pin access in both orientations, and it left no router marker, and the sign-off LVS of the filled top passed.
   * - R9
     - SRAM input hold of up to 1.1 ns against 0.45 ns of clock-to-output misses on about 1,200 pins, and the read path keeps only 0.19 ns; capture flops on the RAM's leaf net break the fanout limit.
     - high
     - RAM clock 0.4 ns early, delay cells on the RAM inputs from hold repair, RAM and capture registers on one local branch.
     - Routed timing of the top met at every corner in the whole sign-off run on commit 587b798 (setup slack +0.630 ns, hold slack +0.066 ns). ``make clock-report`` on the layouts of commit dd3e879 puts each RAM clock 0.387 to 0.508 ns ahead of its capture registers at the slow corner, and ``make flat-timing`` there gives +0.630 ns of flat setup slack (record *Flat reports of the routed levels*): pass.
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
     - ``make flat-timing`` on the layouts of commit dd3e879: the shift and capture modes meet setup (+6.698 ns) and hold (+0.066 ns) at both corners, so no repair was needed (record *Flat reports of the routed levels*). Bench run ``test_mode`` runs the block in that mode on ``scan_clk`` on the RTL and on both netlists, with no timing: pass.
   * - R15
     - A lane reset in mid-frame. The descramblers restart from their seed while the source's scrambler runs on, so until the next SR every VB-ID and data byte is garbage. A garbage VB-ID that reads as blanking sets the line count, and later garbage lines were delivered and shown as the next frame's line 0; a garbage attribute set could also be stored and give lock.
     - high
     - The stream parser takes a blanking VB-ID, and stores an attribute set, only after an SR since its lane reset (record *Lines after a lane reset in mid-frame*).
     - Bench run ``reset_lanes`` resets a link in mid-frame and skips the next SR: it fails on the RTL before the change (garbage line headers in ``COUNTS``) and passes after it. The same run then resets the link with a 2 ns pulse between two lane 0 clock edges, four lane clocks after an SR, and skips the next SR: the SR before the reset must not count. It passes on the RTL.
