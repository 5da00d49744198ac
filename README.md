# Yamdrok-MSO

Yamdrok-MSO is the two-link eDP multi-SST receive and raster-realignment block
of a split-panel timing controller, in IHP SG13G2. It takes a 3840 x 2160,
120 Hz, 30-bit image as four single-stream transports over two four-lane HBR2
links, one transport for each 960-column segment of the panel, realigns the
four segments through 16 line SRAMs, and scans them out in step to the
column-driver transmitters on the south edge. The core clock is 130 MHz. The
block is one hardened segment partition (`mso_segment`), placed four times,
inside the top level (`mso_top`).

![Routed top level: four partitions in the west half, four clusters of four
turned SRAMs in the east half](doc/images/mso_top.png)

The picture is the routed top from `make doc/images/mso_top.png`, made from
the layout of the release run of release 1.3.

## Release 1.3

Release 1.3 is the last commit on main, with the RTL and flow of commit
1d1ac0e. It mends the fault left in release 1.2 (at exactly two lines of
skew a segment enabled again could show a line blank whose header came after
the enable) and the flat hold miss of its layout, whose cause was the top's
port budgets: the flow counted them from the top's own registers, while the
flat block counts the partitions' registers too. The top's repair now holds
every port to both budgets, and repairs setup and hold on copies of the
extraction rules at the slow and fast corners' capacitance. The aligner's
mend has a test that fails on the RTL of release 1.2 (b766ef4) and passes
now. The partition's layout is that of release 1.2, and the top was laid out
anew from the mended RTL. No ECO or metal change was made, so none is kept.

Its figures come from the release run: a clean clone of 1d1ac0e with an
empty HOME built both levels and the hand-off views (`make all handoff
check-floorplan`, 1,150 s on 8 threads, with a mutant run of the top sharing
the machine), and then, in the same checkout brought to 91aa6f7, which adds
records only, `make signoff SIGNOFF_FLAGS=--record` ran the sign-off of both
levels, which wrote their figures to `runs/signoff.csv`, and the project's
own checks (record *Release run from a clean checkout*, section *Release
1.3*). It ended with:

* `mso_segment`: **SIGNOFF PASS**.
* `mso_top`: **SIGNOFF OPEN**, not signed off. Every check passed but the
  die-area goal and the mutant draw, both listed in `signoff/pending` with
  their cause.
* own checks: equivalence, scan shift, the four-state reset check (RTL and
  netlists), the netlist check's bad cases, flat timing, clock and Gray-bus
  reports, review runs, the runs of the faults of releases 1.0 to 1.2 (`make
  fix-runs`) and the stricter antenna check passed; the four-state run with
  unknown lanes failed and is listed.

The release run's `make signoff` ended with exit status 0 after 3,757 s.
CI (`.ci/run` on a fresh clone with an empty HOME) passed on 8ff2ce5 in
2,020 s. Commits after 91aa6f7 change only `runs/signoff.csv`, records,
documents, the picture and `signoff/pending`.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | OPEN (die area, mutants) | whole `signoff run` |
| Testbench, 12 runs on the RTL | all pass, under 40 s | pass in 38.5 s | pass in 39.6 s (1.2: 38.2 s) | sign-off `bench` |
| Testbench on the synthesized and final netlists | all pass | pass | pass | sign-off `gatesim` |
| Runs of the faults of releases 1.0 to 1.2 | all pass | pass | | `make fix-runs` |
| Pairs per 1,000 core clocks, each port | at least 960 | | 960 | sign-off `goals` |
| Line start to first pair at the pins | at most 8 clocks | | 7 | sign-off `goals` |
| Setup slack at 130 MHz, slow corner, 5% OCV | at least 0 | +1.536 ns | +0.649 ns | sign-off `slack` |
| Hold slack, every mode and corner | at least 0 | +0.058 ns | +0.094 ns | sign-off `slack` |
| Equivalence of the routed netlists to the RTL | proved | proved | proved | `make equiv`; sign-off `equiv` and `rtl` |
| Line and branch coverage | at least 90% | 99.1%, 97.8% | 99.3%, 98.0% | sign-off `coverage` |
| Mutants caught, all and control | 85%, 70% | 26 of 30, 17 of 20 | 22 of 30 (listed), 15 of 20 | sign-off `mutants` |
| Core clock insertion and skew | 5.1 ns, 0.8 ns | 2.550 ns, 0.562 ns across both levels | | `make clock-report` |
| Config and core registers together | spread 0.8 ns | 0.288 ns (1.2: 0.286) | | `make clock-report` |
| Lane clock insertion and skew | 2.7 ns, 0.5 ns | 1.913 ns, 0.138 ns | | `make clock-report` |
| Gray bus spread and delay | 1.0 ns, 6.0 ns | 0.507 ns, 0.768 ns | | `make gray-report` |
| Flat setup and hold, func and shift, both corners | at least 0 | +0.650 ns, +0.081 ns | | `make flat-timing` |
| Flat capture, `scan_en` at the slow corner | at least 0 | +5.641 ns (1.2: +5.849) | | `make flat-timing` |
| Scan shift through 20 chains | all pass | pass | pass | `make scan-sim` |
| Control outputs known after reset, lanes carrying the stream | none unknown | pass | pass | `make xcheck`, `xcheck-netlist` |
| Static IR drop | 1.0%, 2.0% | 0.102% | 0.181% (1.2: 0.165%) | sign-off `ir` |
| Power on the workload, typical corner | | 35.14 mW | 188.9 mW with the partitions | sign-off `power` |
| Die outline (um) | about 2:1 | 454.08 x 1650.00 | 3841.92 x 1685.88 | final DEF |
| Die area | 753,000 and 6,245,000 um2 | 749,232 um2 | 6,477,016 um2 (listed) | sign-off `goals` |
| Utilization at placement | 68%, 62% | 70.9% | 47.4% (listed) | `check_floorplan` |
| Cells, buffers and ties aside (synthesis) | about 23,000 and 22,000 | 16,327 | 12,650 | sign-off `size` |
| Cells placed, as sign-off counts them | | 23,016 | 25,043 (1.2: 24,304) | sign-off `placed_cells` figure |
| Antenna ratios of the merged GDS, stricter deck | no finding | none | none | `make antenna-strict` |
| DRC and LVS of the filled GDS | clean | clean | clean | sign-off `drc`, `lvs` |

The block holds 77,958 cells of logic, buffers and ties aside (four
partitions and the top). The top is timed with the partition's timing views,
so its slack leaves out paths inside the partitions, which the partition's
own figures and `make flat-timing` cover. Placed, the block holds 117,107
cells as sign-off counts them (4 x 23,016 + 25,043) and the 16 SRAMs.

Figures that came out worse than in release 1.2 are stated here with their
1.2 value and cause. The top's repair on the corners' capacitance and the
flat block's port budgets add 739 placed cells to the top, and with the new
top layout its IR drop rose from 0.165% to 0.181%, and the spread of the
config and core registers from 0.286 to 0.288 ns. The flat capture-mode
setup of `scan_en` fell from +5.849 to +5.641 ns with the new top layout, a
path that the flow leaves to the tree built at placement; it was not traced
further. The bench figures are summed wall times, which move by a few
seconds with the load on the machine: the top's rose from 38.2 to 39.6 s in
the run in which the partition's fell from 41.9 to 38.5 s. The die area and
the top's mutant draw are as in release 1.2, both listed.

## What is closed and what is open

The RTL was frozen at commit f5d1a44. Before release 1.0 three changes
followed, each from a failing run (records *Lines after a lane reset in
mid-frame* and *Fixes of the second review's faults*). After it,
nine faults were mended, each with a run that fails on the RTL of release
1.0 and passes now, in the project's bench (`make fix-runs`) or a unit
bench (`make unit`):

| Fault of release 1.0 | Mend | Runs | Record |
|---|---|---|---|
| acquisition kept a stale line 0 beside another segment's next one | a line 0 of a frame that an enabled segment began without it is freed everywhere, and acquisition starts only one frame's line 0 | `fix_acquisition_stale_line0`, aligner unit bench | *Aligner: stale line 0 in acquisition, and a segment enabled again* |
| a BS lost on one lane stalled the panel | one differing line start no longer drops the deskew's alignment; two in a row do | `fix_lane_bs_lost`, deskew unit bench | *Parser and deskew fixes after release 1.0* |
| a lost or late BS of the last blanking line shifted the next frame by a line | a missed period counts as blanking unless a BE comes in it, and a late start only moves the expected time | `fix_last_blank_bs_lost`, parser unit bench | same |
| a segment enabled in mid-frame lost a line whose header came after the enable | a line cut off by a disable is no candidate until the segment's next header | `fix_mid_frame_enable`, aligner unit bench | *Aligner: ...* |
| a lost line 0 or other lost lines in the lagging segment overflowed a leading one | the end mark carries its own frame's parity and comes when the lost line's last pair would have come; `LOCK_DELAY` is capped at 10 | `fix_line0_vbid`, `fix_lost_lines`, crossing at `LOCK_DELAY` 12 in two spread draws | *Parser and deskew fixes after release 1.0* |
| under 0.5% down-spread a lost BS often cost the next line too | after a miss the window reaches 4 clocks late and the period is half the two-period time | `fix_spread_lost_bs`, parser unit bench | same |
| a core reset just before an accept edge lost the access | the readies, `pending` and the responses change only at `cfg_clk` edges; a ready already high is answered with SLVERR | AXI front end unit bench | *Reset races of the configuration path and the reset value of sts_freerun* |
| `cfg_rst_n` near a performing core edge could load a mixture | the held request clears only after the register file has dropped the access | AXI front end unit bench | same |
| `sts_freerun` was low after the core reset | it resets high, as `STATUS.FREERUN_ACTIVE` does | `reset_core_cfg` | same |

After release 1.1, three more faults were mended, with the same reset fault
wherever else it occurred, each with a test that fails on the RTL of release
1.1 (f12b3a6) and passes now:

| Fault of release 1.1 | Mend | Tests | Record |
|---|---|---|---|
| a segment enabled again in mid-frame held the line start for its next header, so a segment ahead overflowed | a segment enabled again with no header since is ready, and blank, once another enabled segment has held three lines besides the one shown for 8 clocks | `fix_reenable_lead`, `fix_reenable_sweep`, aligner unit bench | *Aligner: stale line 0 in acquisition, and a segment enabled again*, section *A segment enabled again behind leading segments* |
| a core reset at a `cfg_clk` edge could load a read answer with stale data | the front end sees the core reset through a synchronizer (`core_running`), clears its handshake at its own edges, and the answer path has two more stages | AXI front end unit bench (edge monitors, short resets of both sides, a late synchronizer stage) | *Resets of the other side at the AXI handshake's clock edges* |
| `cfg_rst_n` at a core edge could write part of a register | the register file sees the configuration reset as `cfg_running` and clears its access stages at core edges; a write is performed whole up to the fourth core edge | same | same |
| the same fault at the segment's crossings: the elastic buffer's FIFO and overflow toggle, the rate recovery and the error-count handshakes | each side clears at once only on its own reset and sees the other side's through a synchronizer; the elastic buffer holds entries two clocks and drops those taken before the FIFO's `read_ready` falls; the status core end takes no capture while a lane side is in reset | unit benches of the FIFO, the elastic buffer, the rate recovery and the segment status; the sign-off gate simulations from random starts | *Resets of the other side at the segment's crossings* |

After release 1.2, one more fault was mended, with a test that fails on the
RTL of release 1.2 (b766ef4) and passes now, and the top's layout flow was
mended for a flat hold miss:

| Fault of release 1.2 | Mend | Tests | Record |
|---|---|---|---|
| at exactly two lines of skew a segment enabled again was taken as overtaken two clocks before its own header arrived, so a line whose header came after the enable was blank on its port | the segment ahead must have held three lines besides the one shown for 8 clocks, which covers the lane deskew and the crossings | `fix_reenable_boundary`, `fix_reenable_boundary_sweep` (13 of 20 draws lose a line on b766ef4, none now) | *Aligner: stale line 0 in acquisition, and a segment enabled again*, section *A segment enabled again at two lines of skew* |
| the layout missed flat hold by 0.052 ns from `scan_in[18]`, since the top's flow counted port budgets from its own registers and the flat block counts the partitions' registers too | the top's repair also holds every port to budgets counted from the whole block's mean clock arrival, and repairs setup and hold on copies of the extraction rules at the slow and fast corners' capacitance | `make flat-timing` on the release layout | *Flat hold at the top's scan inputs, and repair on each corner's extraction* |

The interface and the specification state what the mended design does: the
counting of a missed period, the lost-line margin and the cap of
`LOCK_DELAY` at 10, the spread figures, the readiness of a segment enabled
again, the lag of the attribute words behind the lock, acquisition of one frame's line 0, when `CTRL.FREERUN` takes effect
in locked mode, and the resets, with the clock edges at which each side sees
the other side's reset. The interface also gives the source's obligations
(shared frame parity, at most one pair a core clock, at least 5 clocks
between lines, every line period as long as an active one), the reference
points of the first frame start, the time-out while holding for line 0, the
access time of the AXI port, the deskew field's sign and the status words
across resets.

Closed:

* the specification, interface, review table and integration notes
* the full RTL, the reference model and the testbench, which also runs in
  full in the project's simulator (`make bench-sim`); the crossing run
  carries 0.5% triangular down-spread at 30 to 33 kHz on every lane clock
* the thirteen faults above and the reset fault at the segment's crossings,
  and the two spread misses that release 1.0 listed (a lost BS costing the
  next line, and overflows at `LOCK_DELAY` 12)
* the partition's mutant draw, which the new logic moved to 24 of 30: two
  lane-reset checks in `reset_lanes` bring it back to 26 of 30 (record
  *Surviving mutants and their tests*, section *The draw after the segment's
  reset crossings*)
* the capture-mode setup of `scan_en`: its trees are held from repair once
  built, with stronger leaves at the top (record *Scan enable tree held
  through repair*); the config tree is balanced on insertions read with
  `test_mode` low
* the lane rows under the partitions are a fence around the lane port
  buffers, which keeps the top routable (record *Release run from a clean
  checkout*, section *Release 1.1*)
* the recorded figures of both levels, renewed by the release run
* the four-state reset check on both final netlists with the segment
  sources' stream on the lanes (`make xcheck-netlist`)
* the constraints of both levels in both modes, stand-alone hand-off
  constraints of each level, mode and corner, and timing views of each
  corner from that corner's own extraction, each written in a session of its
  own
* flat timing in every mode at both corners, with the top's ports repaired
  to the flat block's budgets (record *Flat hold at the top's scan inputs,
  and repair on each corner's extraction*)
* the project's flat timing, clock, Gray-bus, scan shift, layout, antenna,
  floorplan and four-state checks, each with bad cases that it must fail on

Open:

* **Top sign-off.** The top's verdict is SIGNOFF OPEN, so release 1.3 is
  not signed off at the top.
* **Top mutants**, 22 of 30 caught against the bar of 85% (row
  `mso_top:mutants:all`), the same draw and survivors as in release 1.2.
  Survivors 12 and 28 sit in the test-mode bypasses of the mended crossings, which no sign-off run
  exercises with lane resets in test mode. Four survivors act on the
  parser's end-mark logic in one partition instance each, where the sign-off
  bench loses lines only with the segments in step; the fix runs test that
  timing with segment 0 lagging, but stay out of the sign-off bench to keep
  it short (record *Surviving mutants and their tests*).
* **Die area of the top**, 6,477,016 um2 against the goal of 6,245,000 um2,
  3.7% over and 1.1% more than release 1.1 (row
  `mso_top:goals:die_area_um2`), for the cause above.
* **Top utilization**, 47.4% at placement against 62% (row
  `floorplan/mso_top/utilization`).
* **Four-state check with unknown lanes.** `make
  xcheck-netlist-unknown-lanes` fails because lock follows the lane data, as
  the specification says it must (row `xcheck-netlist-unknown-lanes`). The
  check covers the power-up reset alone.
* **Bench time.** Both sign-off benches ran under the target of 40 s in the
  release run (38.5 s and 39.6 s), but the partition's took 41.9 s in the
  run of release 1.2, so the margin depends on the load on the machine.
* **Weaknesses found and not mended.** The parser marks a lost line's end
  by the timing of the last whole line, so a source that moves its BE later
  within a line could have a line marked ended before its header. With the
  cap of `LOCK_DELAY` at 10, the worst spread draw tried leaves 1 clock in
  hand. The runs of a segment enabled again at two lines of skew enable only
  segment 0, the slowest, with only its lane 1 late, between its line 2 and
  line 3 headers, and leave out the line-time check, since the panel falls
  back to segment 0 by about 165 clocks in one line when it is shown again;
  no draw puts a header within the 30 clocks around the enable. A BS more than 4 lane clocks late was not tested. If a lane clock
  stops without its lane reset across a short core reset, the elastic
  buffer's write side never sees the core side stop and the segment delivers
  nothing until a lane reset; the interface asserts the lane reset while the
  PHY is unlocked, which avoids it, and no run can stop a lane clock (record
  *Surviving mutants and their tests*, section *The draw after the segment's
  reset crossings*). The reset mends rest on zero-delay benches that show
  the order of events, with a synchronizer stage forced to resolve a clock
  late, not on a model of a metastable flop, and on the FIFO's two clocks
  being within a factor of two. Twice, with the unit benches and the fix
  runs started together in one build folder, `fix_last_blank_bs_lost`
  failed as on the old parser; it passed in every run alone and in every
  make target, and the cause was not found. The partition's mutant
  survivors are 3, 8, 17 and 25, and 94, 99 and 102 in the control draw.
* **Layout flow limits.** The top's flow times its shift mode with the
  partition's functional views; its ECO takes the partitions 40% earlier
  for hold to cover that. It repairs setup on a copy of the extraction rules
  at the slow corner's capacitance (margin 0.6 ns), then on the kit's rules
  with a 0.42 ns setup margin, then hold on a copy at the fast corner's
  capacitance. Its estimate of the flat block's mean clock arrival reads the
  partitions' inner arrivals from an ideal edge at their clock pins, which
  puts it about 0.05 ns early, on the safe side for input hold.
* **Metal fill** comes from our own script (`make fill`), since the kit's
  fills nothing outside a seal ring (record *Metal density of the final
  GDS*).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `mso_pkg.sv` holds the sizing parameter |
| `tb/`, `model/` | the self-checking top-level testbench and the reference model |
| `tests/` | unit testbenches, the four-state, scan, depth and bench runners, and the bad cases of every own check |
| `constraints/` | SDC of each level and mode (`func`, `shift`) and of the flat runs |
| `flow/` | the layout flow: a Tcl library with setup, floorplan, clock and ECO files per level |
| `scripts/` | the project's own checks, reports and the hand-off constraints |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations, the locked limits and the open items (`signoff/pending`) |
| `designs/` | the design descriptions that the sign-off command reads |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
KLayout, Verilator, Tcl, Python 3 and GNU make. The IHP SG13G2 kit is read
from `$PDK_ROOT/ihp-sg13g2` and the OpenROAD flow platform from
`/opt/orfs/flow/platforms/ihp-sg13g2`; no kit file is copied here. Only
`SIGNOFF PASS` from `signoff run` counts as signed off.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, mutants and coverage checks at both levels,
the flow through detailed routing at both levels, the route gate against
`signoff/pending`, the layout and floorplan checks, `signoff run --early` on
each placed level, the equivalence check of the routed netlists, the
four-state reset check on the final netlists, and the project's simulation
runs, flat reports and bad cases.

`make` builds every level to GDS with the partition's views and the
pictures. `make handoff` collects the hand-off views under `build/handoff/`:
GDS, LEF, netlist, parasitics of each corner, Liberty by mode and corner, and
for each mode and corner a stand-alone SDC whose port budgets are resolved
from the committed constraints; it reads each SDC back with the hand-off
views and the kit and fails on any error, unmatched name or unconstrained
port (`make handoff-cases` shows it failing). `make signoff` runs the whole
sign-off of the partition and then the top and the project's own checks on
the same layouts. A check that fails while `signoff/pending` lists it is
reported as open. `build/` may be a link to a folder outside the checkout;
every result is rebuilt from committed files.
