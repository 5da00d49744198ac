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
the layout of commit db480ab, which the release run rebuilt bit for bit.

## Targets and results

The figures come from the release run, `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of commit 1f53698, which built
both levels from the RTL in 4,059 s and gave SIGNOFF PASS at both (record
*Release run from a clean checkout*, section *The run on 1f53698*). The
RTL, constraints and flow are those of commit db480ab; later commits add
the stricter antenna check and change documents and records, and the
release run rebuilt db480ab's final netlists bit for bit. CI passed on
1f53698 in 1,561 s and on 042c9f5 in 1,659 s. The bench times are from the release run on 81c1861,
on a less loaded machine (35.8 s and 36.7 s on 1f53698, beside CI).
`runs/` has the table of runs and a record of each.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | whole `signoff run` |
| Testbench, 12 runs on the RTL | all pass, under 40 s | pass in 34.7 s | pass in 31.9 s | sign-off `bench` |
| Testbench on the synthesized and final netlists | all pass | pass | pass | sign-off `gatesim` |
| Pairs per 1,000 core clocks, each port | at least 960 | | 960 | sign-off `goals` |
| Line start to first pair at the pins | at most 8 clocks | | 7 | sign-off `goals` |
| Setup slack at 130 MHz, slow corner, 5% OCV | at least 0 | +1.633 ns | +0.390 ns | sign-off `slack` |
| Hold slack, every mode and corner | at least 0 | +0.057 ns | +0.069 ns | sign-off `slack` |
| Equivalence of the routed netlists to the RTL | proved | proved | proved | `make equiv`; sign-off `equiv` and `rtl` |
| Line and branch coverage | at least 90% | 99.5%, 98.3% | 99.4%, 98.3% | sign-off `coverage` |
| Mutants caught, all and control | 85%, 70% | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | sign-off `mutants` |
| Core clock insertion and skew | 5.1 ns, 0.8 ns | 2.467 ns, 0.647 ns across both levels | | `make clock-report` |
| Lane clock insertion and skew | 2.7 ns, 0.5 ns | 2.105 ns, 0.138 ns | | `make clock-report` |
| Gray bus spread and delay | 1.0 ns, 6.0 ns | 0.381 ns, 0.745 ns | | `make gray-report` |
| Flat setup and hold, three modes, both corners | at least 0 | +0.390 ns, +0.069 ns | | `make flat-timing` |
| Scan shift through 20 chains | all pass | pass | pass | `make scan-sim` |
| Control outputs known after reset | none unknown | RTL pass, netlists fail (open) | | `make xcheck`, `xcheck-netlist` |
| Die outline (um) | about 2:1 | 438.24 x 1650.00 | 3778.56 x 1685.88 | final DEF |
| Core outline (um) | | 428.64 x 1632.96 | 3759.36 x 1663.20 (6.253 mm2) | final DEF |
| Utilization at placement | 68%, 62% | 70.9% | 46.1% (open) | `check_floorplan` |
| Partition channels | at most 40 um | | 20.2 um | `check_floorplan` |
| Static IR drop | 1.0%, 2.0% | 0.098% | 0.156% | sign-off `ir` |
| Power on the workload, typical corner | | 32.75 mW | 179.3 mW with the partitions | sign-off `power` |
| Antenna ratios of the merged GDS, stricter deck | no finding | none | none, partitions and RAMs included | `make antenna-strict` |
| DRC and LVS of the filled GDS | clean | clean, density judged at the top | clean, with density | sign-off `drc`, `lvs` |
| Cells, buffers and ties aside | about 23,000 and 22,000 | 15,601 | 12,628 | sign-off `size` |

The block holds 75,032 cells, buffers and ties aside (four partitions and
the top). The top is timed with the partition's timing views, so its slack
leaves out paths inside the partitions, which the partition's own figures
and `make flat-timing` cover.

## What is closed and what is open

Both levels pass the sign-off command in the release run on 1f53698, as they
did in the release runs of 81c1861, be6c97b, 8268c6f, bc55752, c50ad93 and d739256.
The design is not yet signed off as a whole, because `make signoff` also
runs the project's own checks, and the four-state reset check on the
netlists fails.

The RTL was frozen at commit f5d1a44. Two changes have followed, each from a
failing run: since commit 89ed052 the stream parser delivers no line after a
lane reset until the source's next SR (record *Lines after a lane reset in
mid-frame*), and since commits f763d4c and a0001a0 the three faults of the
second review are fixed (record *Fixes of the second review's faults*).
Commit f9c3254 added an assertion to the register file, which synthesis does
not read. Later RTL changes need a reason from a report, a review or a
failing test.

Closed:

* the specification, interface, review table and integration notes
* the full RTL at 30 elastic-buffer entries, the reference model and the
  testbench, which also runs in full in the project's simulator (`make
  bench-sim`)
* the second review's faults R16 to R18: a line lost in the lagging segment
  no longer makes the leading one overflow, no line is delivered before both
  lanes' descramblers have taken an SR, and a false BS in the active region
  no longer shifts the frame. Their review runs pass (`make review-runs`),
  and each case is also part of one of the twelve sign-off runs
* the constraints of both levels in both modes, with the register reads
  timed as a four-clock multicycle that an assertion in the register file
  checks
* the flow from synthesis to filled GDS at both levels, and the hand-off
  views, with buffer trees for `scan_en` and, at the top, the core reset
* every check of the sign-off command at both levels
* the project's flat timing, clock, Gray-bus, scan shift, layout, antenna
  and RTL four-state checks, and the floorplan check except the top's utilization,
  each with bad cases that it must fail on
* the unit testbenches (`make unit`), which catch every mutant that survives
  the top-level bench

Open:

* **Top utilization**, 46.1% at placement against 62%. The top holds about
  12,600 cells where the plan expected 22,000, and the RAM clusters and
  partitions fix the outline. Three trials with narrower channels reached
  53% to 57% but failed on the RAMs' well spacing, a load limit, setup or
  the global route (record *Floorplan trial: narrower cluster channels*).
  The corrected planned size of the block is about 75,000 cells (record
  *Sizing run: ELASTIC_ENTRIES*).
* **Cell limits.** The locked limits plan 46,000 and 44,000 cells for the
  partition and the top, twice the 23,000 and 22,000 of the requirements'
  size item, and the sign-off size check allows up to 69,000 and 66,000
  (row `limits/cells`).
* **Four-state reset check on the netlists.** With the lane data unknown for
  the whole run, `sts_locked` becomes unknown, and the scanout strobes follow
  at the end of the first free-run frame. Lock depends on what the lanes
  carry, and the RTL's decoder hides the unknown by taking its default. The
  check passes on the RTL (record *Four-state reset check and elastic-buffer
  depths*).
* **Mutants.** Eight of the sign-off draws survive the top-level bench,
  within the mutant bars: partition mutants 8, 20, 22 and 97 and top
  mutants 11, 13, 30 and 95, of which 22 and 30 act on one symbol position
  of the parser's word. Their unit checks do not count in the sign-off
  figures (records *Surviving mutants and their tests* and *Fixes of the
  second review's faults*). The top-level bench corrupts no RAM word, so the
  line reader's parity check is tested only by its unit bench.
* **Second review risks.** The line period's 2-clock window has no margin
  left under the 0.5% down-spread (R19). A false BS within the last 8 lane
  clocks of a line still costs the two lines after it, and a code error that
  turns a blanking VB-ID into an active one can make a segment show line 0
  blank; no run has that case.
* **Scan enable timing.** No sign-off mode times changes of `scan_en`; it
  settles about 11 ns after the port at the slow corner.
* **Lane clock trees** of the lane 0 clocks reach 1.88 to 2.11 ns at the
  slow corner, within the 2.7 ns limit but up to 0.11 ns above the planned
  1.2 to 2.0 ns.
* **`LOCK_DELAY`** is capped at 12 clocks, below the planned 16, to keep two
  lines of skew with reduced blanking (record *Crossing run: overflow at the
  longest lock delay*).
* **Placed top.** The placement report shows recovery misses of up to
  4.0 ns on the test-mode reset bypass, which the clock tree stage's repair
  fixes.
* **Layout flow limits.** The top's flow times its shift mode with the
  partition's functional views, the partition's views come from one
  extraction at every corner, and the flow's extraction read up to 0.43 ns
  more slack than sign-off's on long wires at the top, which the top's ECO
  covers with a 0.3 ns margin.
* **Metal fill** comes from our own script (`make fill`), since the kit's
  fills nothing outside a seal ring (record *Metal density of the final
  GDS*).
* **Process.** The reference model and the top-level bench were committed
  after the RTL, not before it, and the turned RAMs' pin access was first
  tested by the full top route, with no one-cluster trial ahead of it.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `mso_pkg.sv` holds the sizing parameter |
| `tb/`, `model/` | the self-checking top-level testbench and the reference model |
| `tests/` | unit testbenches, the four-state, scan, depth and bench runners, and the bad cases of every own check (`tests/cases/`) |
| `constraints/` | SDC of each level and mode (`func`, `shift`) and of the flat runs |
| `flow/` | the layout flow: a Tcl library with setup, floorplan, clock and ECO files per level |
| `scripts/` | the project's own checks and reports |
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
each placed level, the equivalence check of the routed netlists, and the
project's simulation runs, flat reports and bad cases, the antenna check's
bad cases included. `.ci/run` passed on a fresh clone of commit 1f53698 with
an empty HOME in 1,561 s on 8 threads, sharing the machine with the release
run, and on 042c9f5 in 1,659 s.

`make` builds every level to GDS with the partition's views and the
pictures, `make handoff` collects the hand-off views (GDS, LEF, Liberty by
mode and corner, netlist, SPEF, SDC) under `build/handoff/`, and `make
signoff` runs the whole sign-off of the partition and then the top and the
project's own checks on the same layouts. A check that fails while
`signoff/pending` lists it is reported as open. `build/` may be a link to a
folder outside the checkout; every result is rebuilt from committed files.
