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
the layout of commit 587b798.

## Targets and results

The figures come from the release run, `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of commit c50ad93, which built
both levels from the RTL, gave SIGNOFF PASS at both under the release bars,
and ran the project's own checks on the same layouts (record *Release run
from a clean checkout*). Its netlists are those of commit dd3e879, bit for
bit, and its figures but the bench's time and the top's Activ density
equal those of the whole runs on commit 587b798 (record *Whole sign-off
runs on the filled GDS*), which also ran the kit's extra DRC rules that the
release bars leave out. Later commits change only records. `runs/` has the
table of runs and a record of each.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | whole `signoff run` |
| Testbench, 12 runs on the RTL | all pass, under 40 s | pass in 30.1 s (tested in the top) | pass in 31.5 s | sign-off `bench` |
| Testbench on the synthesized and final netlists | all pass | pass | pass | sign-off `gatesim` |
| Pairs per 1,000 core clocks, each port | at least 960 | | 960 | sign-off `goals` |
| Line start to first pair at the pins | at most 8 clocks | | 7 | sign-off `goals` |
| Setup slack at 130 MHz, slow corner, 5% OCV | at least 0 | +1.440 ns | +0.630 ns | sign-off `slack` |
| Hold slack, every mode and corner | at least 0 | +0.071 ns | +0.066 ns | sign-off `slack` |
| Equivalence of the netlists to the RTL | proved | proved | proved | sign-off `equiv`, `rtl`; `make equiv` |
| Line coverage and branch coverage | at least 90% | 99.3%, 98.0% | 99.3%, 98.1% | sign-off `coverage` |
| Mutants caught, all and control | 85%, 70% | 27 of 30, 19 of 20 | 28 of 30, 19 of 20 | sign-off `mutants` |
| Core clock insertion | at most 5.1 ns | 2.244 ns slow across both levels | | `make clock-report` |
| Core clock skew | at most 0.8 ns | 0.570 ns with the RAMs, 0.181 ns among flops | | `make clock-report` |
| Lane clock insertion and skew | 2.7 ns, 0.5 ns | 2.176 ns, 0.170 ns | | `make clock-report` |
| Gray bus spread and delay | 1.0 ns, 6.0 ns | 0.417 ns, 1.107 ns | | `make gray-report` |
| Flat setup and hold, three modes, both corners | at least 0 | +0.630 ns, +0.066 ns | | `make flat-timing` |
| Scan shift through 20 chains | all pass | pass | pass | `make scan-sim` |
| Control outputs known after reset | none unknown | pass on the RTL, fails on the netlist with unknown lane data | | `make xcheck`, `xcheck-netlist` |
| Utilization at placement | 68%, 62% | 70.6% | 44.7% (open) | `check_floorplan` on the layouts of dd3e879 |
| Partition channels | at most 40 um | | 20.2 um | `check_floorplan` |
| Static IR drop | 1.0%, 2.0% | 0.096% | 0.257% | sign-off `ir` |
| Power on the workload, typical corner | | 32.29 mW | 175.3 mW with the partitions | sign-off `power` |
| DRC and LVS of the filled GDS | clean | clean, density left to the top | clean, with density | sign-off `drc`, `lvs` |
| Cells, buffers and ties aside | about 23,000 and 22,000 | 15,482 | 11,935 | sign-off `size` |

The top is timed with the partition's timing views, not flat, so its slack
leaves out paths inside the partitions. The partition's own figures and the
flat runs of `make flat-timing` cover those.

## What is closed and what is open

Both levels are signed off by the sign-off command: the whole runs on commit
587b798 gave `SIGNOFF PASS` for the partition and for the top, on the filled
GDS, with the kit's density rules at the top, and so did the release runs
from clean checkouts of be6c97b, 8268c6f, bc55752 and c50ad93 under the
release bars, the last on the top's GDS with Activ fill. The top's shift
mode is timed with the partition's shift-mode timing views (record
*Shift-mode views of the partition at the top*). The design is not yet
signed off as a whole, because `make signoff` also runs the project's own
checks, and the four-state reset check on the netlists fails (below).

The RTL was frozen at commit f5d1a44. One change has followed, with its
reason from a failing probe run: since commit 89ed052 the stream parser
delivers no line and stores no attributes after a lane reset until the
source's next SR, because until then the descramblers are out of step with
the source (record *Lines after a lane reset in mid-frame*). Later RTL
changes need a reason from a report, a review or a failing test, and each
names it in its run record.

Closed: the specification, interface, review table and integration notes;
the full RTL at the sizing parameter of 30 entries; the testbench and
reference model; the constraints of both levels in both modes; the flow at
full size from synthesis to filled GDS at both levels on the planned
floorplan, and the hand-off views; every check of the sign-off command at
both levels; the project's own flat timing, clock, Gray-bus, scan shift and
RTL four-state reports, and the floorplan check except the top's
utilization; the unit testbenches (`make unit`), which also catch the seven
mutants that survive the top-level bench; the Activ density of
the top; the bench's time, 30.1 s and 31.5 s inside the release run's two
sign-off runs against 40 s, since the faster bench of 68ed0cf (record
*Bench run time*).

Open:

* The top's utilization is 44.7% at placement against 62%, because the top
  holds about 11,900 cells, buffers and ties aside, against the planned
  22,000, and the corrected
  planned size of the block is about 74,000 cells rather than 114,000
  (record *Sizing run: ELASTIC_ENTRIES*). Narrower channels reached 53% to
  57% at placement in trials, and one of them passed every sign-off check
  but DRC, but each failed on the kit's well spacing between neighbouring
  RAMs, a partition output's load limit, setup or the global route (record
  *Floorplan trial: narrower cluster channels*), so the top keeps the plan's
  channels.
* The locked limits plan 46,000 and 44,000 cells for the partition and the
  top, twice the requirements' 23,000 and 22,000, so the size check passes
  against a limit twice the requirement (row `limits/cells`).
* The four-state reset check fails on the final netlists when the lane data
  is unknown (row `xcheck-netlist`); it passes on the RTL and on the
  netlists with the lane data held at 0 (record *Four-state reset check and
  elastic-buffer depths*). Lock depends on what the lanes carry, so on the
  netlists an unknown lane makes the lock status unknown, while the RTL's
  decoder hides it by taking its default.
* Seven mutants survive the top-level bench, all within the mutant bars
  (record *Surviving mutants and their tests*). By our reading of the RTL,
  which no run has proved, none of them changes an outcome that the
  interface gives at the ports, so the bench has nothing to compare
  against. All seven (partition 6, 18, 29 and 98, top 11, 13 and 95) are
  caught by the unit testbenches, and `make unit` applies each of these
  changes to a copy of the RTL and sees its unit bench fail. These unit
  checks do not count in the sign-off command's mutant figures. The check
  for partition mutant 98 (rate recovery capturing without the
  acknowledge) reads the unit's capture enable, since the change can only
  alter what is loaded while `scan_en` toggles, for which the interface
  defines no function. The top-level
  bench corrupts no RAM word, so the line reader's parity check is tested
  only by its unit bench.
* The bench's mid-frame lane reset catches the old parser's fault through
  the segments' `COUNTS`, not at the scanout pins, because its short frames
  let the panel give up the link before a garbage line reaches them.
* The top's layout flow times its shift mode with the partition's
  functional views, since its sessions load one view a corner; only the
  sign-off runs and the flat reports time the top's shift mode with the
  partition's shift behaviour. The partition's views are written from the
  flow's one extraction at every corner; the sign-off command's parasitics
  also come from one extraction, copied to each corner.
* The lane 0 trees reach 2.16 to 2.18 ns from the top's pins to the
  partitions' flops at the slow corner, within the 2.7 ns limit but above
  the plan's 1.2 to 2.0 ns (record *Flat reports of the routed levels*).
  The lane inputs still meet hold; the worst hold path of the partition
  lies inside its elastic buffer.
* `LOCK_DELAY` is capped at 12 clocks, below the plan's 16, to keep two lines
  of skew with reduced horizontal blanking (record *Crossing run: overflow at
  the longest lock delay*).
* The top's global route ends with congestion at the AXI and status pins on
  the north edge, above the vertical channel; the detailed router clears it,
  with no marker left.
* The metal fill comes from our own script (`make fill`), not from the
  kit's, which fills nothing outside a seal ring (record *Metal density of
  the final GDS*). The partition's density is judged only at the top, since
  it leaves Metal5 and the top metals to the top's fill. The script also
  fills Activ at the top, outside the partitions and RAMs, which took the
  top's Activ density from 35.09% to 37.12% against at least 35% in the
  kit's density deck (section *Activ fill* of that record). The kit's
  Activ fill rules are among its extra rules, which the release bars leave
  out, so the sign-off command's DRC alone (`--only drc`, without the
  release bars) ran on the release run's filled top of c50ad93: it passed
  with all 862 rules and density. No whole run without the release bars
  has read that GDS.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `mso_pkg.sv` holds the sizing parameter |
| `tb/`, `model/` | the self-checking top-level testbench and the reference model |
| `tests/unit/` | unit testbenches of the RTL units, run by `make unit`; the FIFO's Gray-step runs in `make gray-cases` |
| `tests/xcheck/`, `tests/scan/`, `tests/entries/` | the four-state reset check, the scan shift simulation and the elastic-buffer depth runs |
| `tests/cases/`, `tests/check_*_cases.sh` | bad inputs that the project's own checks must reject |
| `constraints/` | SDC of each level and mode (`func`, `shift`) |
| `flow/` | the layout flow: a Tcl library with setup, floorplan, clock and ECO files per level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations, the locked limits and the open items (`signoff/pending`) |
| `designs/` | the design descriptions that the sign-off command reads |
| `scripts/` | the project's own checks and reports (floorplan and scan targets, route gate, flat timing, clocks, Gray buses) |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in the README of `tools/`, OpenROAD for
pictures, KLayout, Verilator, Tcl and GNU make. The IHP SG13G2 kit is read
from `$PDK_ROOT/ihp-sg13g2` and the OpenROAD flow platform from
`/opt/orfs/flow/platforms/ihp-sg13g2`; no kit file is copied into the
repository. Only `SIGNOFF PASS` from `signoff run` counts as signed off.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's function checks (lock, design, bench, mutants, coverage) at both
levels, the flow at full size through detailed routing at both levels, the
route gate (`scripts/check_route.tcl`) against `signoff/pending`, the
floorplan and scan check (`scripts/check_floorplan.tcl`), `signoff run
--early` on each placed level, the equivalence check of the routed netlists
against the RTL, the four-state reset check on the RTL, the bench at 6 and 30
elastic-buffer entries, the FIFO's Gray-step check, the unit testbenches of
the RTL units (`make unit`), the scan shift
simulation, the flat timing, clock and Gray-bus reports, and the bad cases of
each of the project's own checks. `.ci/run` passed on a fresh clone
of commit c50ad93 with an empty HOME in 1,087 s on 8 threads, and its
final netlists were the same, bit for bit, as those of the signed-off runs
on dd3e879.

Other targets: `make` builds every level to GDS with the partition's views
and the pictures. `make handoff` collects the hand-off views of both levels
(GDS, LEF, Liberty by mode and corner, netlist, SPEF, SDC) under
`build/handoff/`, `make fill` writes the filled GDS of both levels that the
sign-off reads and the hand-off carries, and `make counts` prints cell counts. `make signoff` runs the
whole sign-off of the partition and then the top, and then the project's own
checks on the same layouts (equivalence, scan shift, both four-state reset
checks and the flat reports on the sign-off runs' extraction); a check that
fails while `signoff/pending` lists it under its name is reported as open.
`build/` may be a link to a
folder outside the checkout; every result is rebuilt from committed files.
