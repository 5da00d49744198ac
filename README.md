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
the layout of the release run of release 1.1.

## Release 1.1

Release 1.1 is the last commit on main, with the RTL and flow of commit
f12b3a6. It mends nine faults of release 1.0 in the line aligner, the stream
parser, the deskew, the AXI front end and the reset value of `sts_freerun`,
each with a run that fails on the RTL of release 1.0. The block was laid out
anew from the mended RTL; no ECO or metal change was made, so none is kept.

Its figures come from the release run: a clean clone of f12b3a6 with an
empty HOME built both levels and the hand-off views (`make all handoff
check-floorplan`, 1,110 s on 8 threads), and then, in the same checkout,
`make signoff SIGNOFF_FLAGS=--record` ran the sign-off of both levels, which
wrote their figures to `runs/signoff.csv`, and the project's own checks
(record *Release run from a clean checkout*, section *Release 1.1*). It ended with:

* `mso_segment`: **SIGNOFF PASS**.
* `mso_top`: **SIGNOFF OPEN**, not signed off. Every check passed but the
  die-area goal and the mutant draw, both listed in `signoff/pending` with
  their cause.
* own checks: equivalence, scan shift, the four-state reset check (RTL and
  netlists), the netlist check's bad cases, flat reports, review runs, the
  runs of the faults of release 1.0 (`make fix-runs`) and the stricter
  antenna check passed; the four-state run with unknown lanes failed and is
  listed.

The release run ended with exit status 0 after 5,170 s in all. CI (`.ci/run`
on a fresh clone with an empty HOME) passed on 7425077 in 1,850 s, sharing
the machine with the release run for its first minutes. That commit adds to
f12b3a6 only a fix to the layout check's bad case `empty`, whose database
edit the held scan enable nets refused; later commits change only
documents, records and `signoff/pending`.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | OPEN (die area, mutants) | whole `signoff run` |
| Testbench, 12 runs on the RTL | all pass, under 40 s | pass in 43.0 s | pass in 37.9 s | sign-off `bench` |
| Testbench on the synthesized and final netlists | all pass | pass | pass | sign-off `gatesim` |
| Runs of the faults of release 1.0 | all pass | pass | | `make fix-runs` |
| Pairs per 1,000 core clocks, each port | at least 960 | | 960 | sign-off `goals` |
| Line start to first pair at the pins | at most 8 clocks | | 7 | sign-off `goals` |
| Setup slack at 130 MHz, slow corner, 5% OCV | at least 0 | +1.519 ns | +0.546 ns | sign-off `slack` |
| Hold slack, every mode and corner | at least 0 | +0.061 ns | +0.071 ns | sign-off `slack` |
| Equivalence of the routed netlists to the RTL | proved | proved | proved | `make equiv`; sign-off `equiv` and `rtl` |
| Line and branch coverage | at least 90% | 99.1%, 97.6% | 99.2%, 97.7% | sign-off `coverage` |
| Mutants caught, all and control | 85%, 70% | 26 of 30, 17 of 20 | 24 of 30 (listed), 16 of 20 | sign-off `mutants` |
| Core clock insertion and skew | 5.1 ns, 0.8 ns | 2.406 ns, 0.528 ns across both levels | | `make clock-report` |
| Config and core registers together | spread 0.8 ns | 0.214 ns | | `make clock-report` |
| Lane clock insertion and skew | 2.7 ns, 0.5 ns | 2.094 ns, 0.148 ns | | `make clock-report` |
| Gray bus spread and delay | 1.0 ns, 6.0 ns | 0.485 ns, 1.147 ns | | `make gray-report` |
| Flat setup and hold, func and shift, both corners | at least 0 | +0.546 ns, +0.067 ns | | `make flat-timing` |
| Flat capture, `scan_en` at the slow corner | at least 0 | +5.612 ns | | `make flat-timing` |
| Scan shift through 20 chains | all pass | pass | pass | `make scan-sim` |
| Control outputs known after reset, lanes carrying the stream | none unknown | pass | pass | `make xcheck`, `xcheck-netlist` |
| Static IR drop | 1.0%, 2.0% | 0.095% | 0.201% | sign-off `ir` |
| Power on the workload, typical corner | | 33.36 mW | 182.1 mW with the partitions | sign-off `power` |
| Die outline (um) | about 2:1 | 443.52 x 1650.00 | 3799.68 x 1685.88 | final DEF |
| Die area | 753,000 and 6,245,000 um2 | 731,808 um2 | 6,405,805 um2 (listed) | sign-off `goals` |
| Utilization at placement | 68%, 62% | 71% | 47% (listed) | `check_floorplan` |
| Cells, buffers and ties aside (synthesis) | about 23,000 and 22,000 | 16,150 | 12,596 | sign-off `size` |
| Cells placed, fillers and diodes aside | | 22,234 | 23,602 | `make counts-placed` |
| Antenna ratios of the merged GDS, stricter deck | no finding | none | none | `make antenna-strict` |
| DRC and LVS of the filled GDS | clean | clean | clean | sign-off `drc`, `lvs` |

The block holds 77,196 cells of logic, buffers and ties aside (four
partitions and the top). The top is timed with the partition's timing views,
so its slack leaves out paths inside the partitions, which the partition's
own figures and `make flat-timing` cover. Placed, the block holds 112,538
standard cells (4 x 22,234 + 23,602) and the 16 SRAMs.

## What is closed and what is open

The RTL was frozen at commit f5d1a44. Before release 1.0 three changes
followed, each from a failing run (specification, introduction). After it,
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

The interface and the specification state what the mended design does: the
counting of a missed period, the lost-line margin and the cap of
`LOCK_DELAY` at 10, the spread figures, the readiness of a segment enabled
again, acquisition of one frame's line 0, and the resets. The interface also
now gives the source's obligations (shared frame parity, at most one pair a
core clock, at least 5 clocks between lines, every line period as long as an
active one), the reference points of the first frame start, the time-out
while holding for line 0, the access time of the AXI port, the deskew
field's sign and the status words across resets.

Closed:

* the specification, interface, review table and integration notes
* the full RTL, the reference model and the testbench, which also runs in
  full in the project's simulator (`make bench-sim`); the crossing run
  carries 0.5% triangular down-spread at 30 to 33 kHz on every lane clock
* the nine faults above, and the two spread misses that release 1.0 listed
  (a lost BS costing the next line, and overflows at `LOCK_DELAY` 12)
* the capture-mode setup of `scan_en`: its trees are now held from repair
  once built, with stronger leaves at the top, and it meets setup by
  5.61 ns at the slow corner (record *Scan enable tree held through
  repair*); the config tree is balanced on insertions read with
  `test_mode` low
* the lane rows under the partitions are a fence around the lane port
  buffers, which kept the mended RTL's top routable (record *Release run
  from a clean checkout*, section *Release 1.1*)
* the top's recorded figures, renewed by the release run
* the four-state reset check on both final netlists with the segment
  sources' stream on the lanes (`make xcheck-netlist`)
* the constraints of both levels in both modes, stand-alone hand-off
  constraints of each level, mode and corner, and timing views of each
  corner from that corner's own extraction, each written in a session of its
  own
* the project's flat timing, clock, Gray-bus, scan shift, layout, antenna,
  floorplan and four-state checks, each with bad cases that it must fail on

Open:

* **Top sign-off.** The top's verdict is SIGNOFF OPEN, so release 1.1 is
  not signed off at the top.
* **Top mutants**, 24 of 30 caught against the bar of 85% (row
  `mso_top:mutants:all`). Four survivors act on the parser's new end-mark
  logic in one partition instance each, where the sign-off bench loses
  lines only with the segments in step; the fix runs test that timing with
  segment 0 lagging, but stay out of the sign-off bench to keep it short
  (record *Surviving mutants and their tests*, section *The draw on the
  mended RTL*).
* **Die area of the top**, 6,405,805 um2 against the goal of 6,245,000 um2,
  2.6% over (row `mso_top:goals:die_area_um2`). The partitions grew to
  443.52 um with the mended parser. Nine floorplan attempts on the layout of
  release 1.0 reached the goal's area at placement, but none passed the
  global route (record *Floorplan attempts: the top's outline against its
  die-area goal*).
* **Top utilization**, 47% at placement against 62% (row
  `floorplan/mso_top/utilization`).
* **Four-state check with unknown lanes.** `make
  xcheck-netlist-unknown-lanes` fails because lock follows the lane data, as
  the specification says it must (row `xcheck-netlist-unknown-lanes`). The
  check covers the power-up reset alone.
* **Bench time.** The partition's sign-off bench took 43.0 s in the release
  run against the target of 40 s, after the errors run gained its line-time
  check and two more damaged lines; the top's took 37.9 s.
* **Weaknesses found and not mended.** The parser marks a lost line's end
  by the timing of the last whole line, so a source that moves its BE later
  within a line could have a line marked ended before its header. With the
  cap of `LOCK_DELAY` at 10, the worst spread draw tried leaves 1 clock in
  hand. A segment enabled again in mid-frame delays the start of the line
  under way until its next header, up to a source line (interface, *Locked
  timing*), and in 3 of 400 random enable changes at 560 to 760 clocks of
  skew a leading segment overflowed (as on release 1.0). A BS more than
  4 lane clocks late was not tested. In the AXI front end, a reset edge that
  meets a clock edge can still leave `answer_due` metastable, and
  `answer_sync` and `answer_copy` share one clear net. Twice, with the unit
  benches and the fix runs started together in one build folder,
  `fix_last_blank_bs_lost` failed as on the old parser; it passed in 17
  runs alone or side by side and in every make target, and the cause was not
  found. The partition's mutant survivors are 8, 22, 23 and 25, and 94, 99
  and 103 in the control draw.
* **Layout flow limits.** The top's flow times its shift mode with the
  partition's functional views; its ECO takes the partitions 20% earlier
  for hold to cover that, and repairs on the nominal extraction with a
  0.42 ns setup margin for the measured gap.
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
