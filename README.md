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
the layout of commit db480ab; the layout of the present head differs from it
in detail, not in arrangement.

## Release 1.0

Release 1.0 is the last commit on main, with the RTL, constraints and flow of
commit 708944c. Its figures come from the release run, `make signoff` on a
clean checkout of 708944c with an empty HOME, which built both levels and
the hand-off views; before the sign-off runs the checkout was brought to
82f2a88, whose changes touch only `signoff/pending` and a record (record
*Release run from a clean checkout*, section *Release 1.0*). The run ended
with every own check passed or listed:

* `mso_segment`: **SIGNOFF PASS**.
* `mso_top`: **SIGNOFF OPEN**, not signed off. Every check passed but the
  die-area goal and the recorded figures, both listed in `signoff/pending`
  with their cause.
* own checks: equivalence, scan shift, four-state reset check (RTL and
  netlists), the netlist check's bad cases, flat reports, review runs and
  the stricter antenna check passed; the four-state run with unknown lanes
  and the capture-mode setup of `scan_en` failed and are listed.

The release run ended with exit status 0 after 4,262 s. CI (`.ci/run` on
a fresh clone with an empty HOME) passed on c172039 in 1,851 s, sharing the
machine with the release run; later commits change only documents and
records.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | OPEN (die area, record) | whole `signoff run` |
| Testbench, 12 runs on the RTL | all pass, under 40 s | pass in 41.8 s | pass in 32.6 s | sign-off `bench`, machine shared with CI |
| Testbench on the synthesized and final netlists | all pass | pass | pass | sign-off `gatesim` |
| Pairs per 1,000 core clocks, each port | at least 960 | | 960 | sign-off `goals` |
| Line start to first pair at the pins | at most 8 clocks | | 7 | sign-off `goals` |
| Setup slack at 130 MHz, slow corner, 5% OCV | at least 0 | +1.606 ns | +0.602 ns | sign-off `slack` |
| Hold slack, every mode and corner | at least 0 | +0.071 ns | +0.054 ns | sign-off `slack` |
| Equivalence of the routed netlists to the RTL | proved | proved | proved | `make equiv`; sign-off `equiv` and `rtl` |
| Line and branch coverage | at least 90% | 99.4%, 97.4% | 99.4%, 97.8% | sign-off `coverage` |
| Mutants caught, all and control | 85%, 70% | 26 of 30, 18 of 20 | 27 of 30, 16 of 20 | sign-off `mutants` |
| Core clock insertion and skew | 5.1 ns, 0.8 ns | 2.806 ns, 0.616 ns across both levels | | `make clock-report` |
| Config and core registers together | spread 0.8 ns | 0.395 ns | | `make clock-report` |
| Lane clock insertion and skew | 2.7 ns, 0.5 ns | 2.199 ns, 0.118 ns | | `make clock-report` |
| Gray bus spread and delay | 1.0 ns, 6.0 ns | 0.578 ns, 1.084 ns | | `make gray-report` |
| Flat setup and hold, func and shift, both corners | at least 0 | +0.604 ns, +0.044 ns | | `make flat-timing` |
| Flat capture, `scan_en` at the slow corner | at least 0 | -0.608 ns (listed) | | `make flat-timing` |
| Scan shift through 20 chains | all pass | pass | pass | `make scan-sim` |
| Control outputs known after reset, lanes carrying the stream | none unknown | pass | pass | `make xcheck`, `xcheck-netlist` |
| Static IR drop | 1.0%, 2.0% | 0.090% | 0.219% | sign-off `ir` |
| Power on the workload, typical corner | | 33.37 mW | 181.7 mW with the partitions | sign-off `power` |
| Die outline (um) | about 2:1 | 439.20 x 1650.00 | 3782.88 x 1685.88 | final DEF |
| Die area | 753,000 and 6,245,000 um2 | 724,680 um2 | 6,377,482 um2 (listed) | sign-off `goals` |
| Utilization at placement | 68%, 62% | 71% | 46% (listed) | `check_floorplan` |
| Cells, buffers and ties aside (synthesis) | about 23,000 and 22,000 | 15,735 | 12,628 | sign-off `size` |
| Cells placed, fillers and diodes aside | | 21,570 | 24,126 | `make counts-placed` |
| Antenna ratios of the merged GDS, stricter deck | no finding | none | none | `make antenna-strict` |
| DRC and LVS of the filled GDS | clean | clean | clean | sign-off `drc`, `lvs` |

The block holds 75,568 cells of logic, buffers and ties aside (four
partitions and the top). The top is timed with the partition's timing views,
so its slack leaves out paths inside the partitions, which the partition's
own figures and `make flat-timing` cover. Placed, the block holds 110,406
standard cells (4 x 21,570 + 24,126) and the 16 SRAMs (record *Sizing run:
ELASTIC_ENTRIES*, section *Counts of the release build*).

## What is closed and what is open

The RTL was frozen at commit f5d1a44. Three changes have followed, each from
a failing run: since commit 89ed052 the stream parser delivers no line after
a lane reset until the source's next SR (record *Lines after a lane reset in
mid-frame*); since commits f763d4c and a0001a0 the three faults of the
second review are fixed (record *Fixes of the second review's faults*); and
since commit a691d98 the parser tracks the line period to the symbol, takes
the last line start in its window and counts a damaged blanking VB-ID as
blanking (review rows R18 and R19).

Closed:

* the specification, interface, review table and integration notes
* the full RTL, the reference model and the testbench, which also runs in
  full in the project's simulator (`make bench-sim`); the crossing run
  carries 0.5% triangular down-spread at 30 to 33 kHz on every lane clock
* the line period under that spread: the worst tracking error is 1 lane
  clock against the 2-clock window, and the window holds to about 1.1%
  spread (specification, *Line period under spread*)
* a false BS within a line's last 8 lane clocks, and a code error on a
  blanking VB-ID, now cost the damaged line alone (`make review-runs`)
* the four-state reset check on both final netlists with the segment
  sources' stream on the lanes (`make xcheck-netlist`, in CI and in `make
  signoff`); lock is reached and lines are shown, and no control output is
  unknown after reset
* the constraints of both levels in both modes, and stand-alone hand-off
  constraints of each level, mode and corner, read back by `make handoff`
  with the hand-off views (record *Hand-off constraints*)
* timing views of each corner from that corner's own extraction, which agree
  with flat timing within 4 ps at the top's ports (record *Timing views by
  corner*), and the top's ECO margin set from the measured gap between the
  flow's extraction and the sign-off's (record *Parasitics of the flow
  against the sign-off's*)
* `scan_en` timed flat in the capture analysis at both corners (record
  *Scan enable in the flat capture analysis*), though it now misses at the
  slow corner (open, below), and the lane input hold window derived again
  from the built lane trees (lane 0 at 2.199 ns, under its 2.41 ns ceiling)
* the `cells` limit, a ceiling at twice each level's estimate by the
  specification's size section, with the counts compared with the estimates
  in the sizing record
* the project's flat timing, clock, Gray-bus, scan shift, layout, antenna,
  floorplan and four-state checks, each with bad cases that it must fail on

Open:

* **Top sign-off.** The top's verdict is SIGNOFF OPEN, so release 1.0 is
  not signed off at the top. Beside the die area, its recorded figures moved
  with the new layout (wire length, excepted endpoints and setup slack), and
  the record run that would renew them needs the partition's report in the
  same build, which the one made here lacked (row `mso_top:record`).
* **Die area of the top**, 6,377,482 um2 against the goal of 6,245,000 um2,
  2.1% over (row `mso_top:goals:die_area_um2`). Nine floorplan attempts of
  five kinds reached the goal's area at placement, but none passed the
  global route (record *Floorplan attempts: the top's outline against its
  die-area goal*).
* **Top utilization**, 46% at placement against 62% (row
  `floorplan/mso_top/utilization`). The one attempt that reached 62% failed
  the global route.
* **Four-state check with unknown lanes.** `make
  xcheck-netlist-unknown-lanes`, the netlists with the lane data unknown for
  the whole run, fails because lock follows the lane data, as the
  specification says it must (row `xcheck-netlist-unknown-lanes`). It stays
  in as a listed miss; `make xcheck-netlist` is the reset check. That check
  covers the power-up reset alone, and it showed that `sts_freerun` resets
  low for three core clocks while `STATUS.FREERUN_ACTIVE` resets high.
* **Mutants.** Six draws survive in the partition and seven at the top,
  within the bars
  (partition 8, 22, 23, 25, 98, 102; top 11, 13, 29, 95, 97, 101, 108). The
  parser survivors fail the parser's unit bench, which the sign-off figures
  do not count. The top-level bench corrupts no RAM word, so the line
  reader's parity check is tested only by its unit bench.
* **Spread margins.** A BS lost under spread can cost the next line as well
  (about 1 in 128 in unit runs), and with `LOCK_DELAY` at 12 two of 32
  other spread draws of the crossing run overflowed one line of segment 3
  (they passed at 11).
* **Layout flow limits.** The top's flow times its shift mode with the
  partition's functional views; its ECO takes the partitions 20% earlier
  for hold to cover that, and the config tree aims 0.6 ns below the top's
  own core registers, whose mean the clock stage sees later than the flat
  timing does. The ECO repairs on the nominal extraction with a 0.42 ns
  setup margin for the measured gap.
* **Scan enable in capture.** `scan_en` settles 17.6 ns after its port at
  the slow corner, in a partition's scan enable tree that grew with the new
  parser, and misses setup at the falling-edge scanout registers by
  0.608 ns (rows `flat:capture:slow:*`). Until the tree is rebuilt, the
  tester must keep `scan_clk` high for 20.7 ns or more, or change `scan_en`
  earlier (integration notes, *Test*).
* **Bench time.** The partition's sign-off bench took 41.8 s in the release
  run, on a machine shared with CI, against a target of 40 s (the top's
  32.6 s, and both about 38 s alone).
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
