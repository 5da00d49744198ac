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

The picture is the routed top from `make doc/images/mso_top.png`, made at
commit e55a2d4.

## Targets and results

The figures come from runs on commit e55a2d4 (RTL of commit 916f643 and the
flow with the RAM clock fix), made in this repository's build folder, except
the mutant figures, which come from runs of the bench of commit 23b72ed, and
the clock and Gray-bus figures, which come from the flat reports on the layout
of commit 69e8e63 (record *Flat reports of the routed levels*); `runs/`
has the table of runs and a record of each. "Sign-off" means the `signoff`
command run with `--only` on the named groups, so no figure below is a
sign-off verdict.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Testbench, 11 runs on the RTL | all pass | pass (tested in the top) | pass | sign-off `bench` |
| Pairs per 1,000 core clocks, each port | at least 960 | | 960 | bench `workload` |
| Line start to first pair at the pins | at most 8 clocks | | 7 | bench `workload` |
| Setup slack at 130 MHz, slow corner, 5% OCV | at least 0 | +1.648 ns | +0.696 ns | sign-off `timing` |
| Hold slack, slow and fast corners | at least 0 | +0.053 ns | +0.072 ns | sign-off `timing` |
| Equivalence of the routed netlist to the RTL | proved | proved | proved | `make equiv` |
| Line coverage and branch coverage | at least 90% | pass | pass | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | 27 of 30, 19 of 20 | sign-off `mutants` on the bench of commit 23b72ed |
| Core clock insertion | at most 5.1 ns | 2.540 ns slow across both levels | | `make clock-report`, commit 69e8e63 |
| Core clock skew | at most 0.8 ns | 0.544 ns with the RAMs, 0.291 ns among flops | | `make clock-report`, commit 69e8e63 |
| Lane clock insertion and skew | 2.7 ns, 0.5 ns | 2.072 ns, 0.121 ns | | `make clock-report`, commit 69e8e63 |
| Gray bus spread and delay | 1.0 ns, 6.0 ns | 0.679 ns, 1.159 ns | | `make gray-report`, commit 69e8e63 |
| Flat setup and hold, three modes, both corners | at least 0 | +0.613 ns, +0.089 ns | | `make flat-timing`, commit 69e8e63 |
| Scan shift through 20 chains | all pass | pass | pass | `make scan-sim`, commit 69e8e63 |
| Control outputs known after reset | none unknown | pass on the RTL, fails on the netlist with unknown lane data | | `make xcheck`, `xcheck_entries` |
| Utilization | 68%, 62% | 70.3% | 44.8% (open) | `check_floorplan`, `flow_first_full` |
| Partition channels | at most 40 um | | 20.2 um | `check_floorplan` |
| Static IR drop | 1.0%, 2.0% | 0.09% | 0.16% | sign-off `ir` |
| Power on the workload | | 33.0 mW | 46.2 mW | sign-off `power` |
| Router DRC markers | 0 | 0 | 0 | `check_route` |
| DRC and LVS of the GDS | clean | clean | DRC clean, LVS open | sign-off `decks` on the layout of RTL commit d54521c, `signoff_trial` |
| Cells, buffers and ties apart | about 23,000 and 22,000 | 15,463 | 11,937 | `make counts`, `sizing` |

The top is timed with the partition's Liberty views, not flat, so its slack
leaves out paths inside the partitions; the partition's own figures cover
those. The top's slack check passes all 39 items, at every corner in both
modes.

## What is closed and what is open

The block is **not signed off**: no whole `signoff run` has been made at
either level, and the open items below stand in `signoff/pending` with their
figures.

Closed: the specification, interface and review table; the full RTL at the
sizing parameter of 30 entries; the testbench and reference model, whose
eleven runs pass on the RTL; constraints of both levels in both modes; the
flow at full size from synthesis to GDS at both levels, on the planned
floorplan, with timing met in the flow at both corners and in both modes and
no router DRC marker; the equivalence of both routed netlists to the RTL.

Open:

* Whole sign-off runs: none has been made on the final layouts of the present
  commit. The partition's whole run on the layout of commit 389730e (same
  partition netlist) recorded its figures in `runs/signoff.csv` but was not
  signed off, because the mutants were then open. The top's DRC and LVS,
  gate-level simulation and `levels` check wait for whole runs.
* The four-state reset check fails on the final netlists when the lane data
  is unknown; it passes on the RTL and on the netlists with the lane data
  held at 0 (record *Four-state reset check and elastic-buffer depths*).
* Gate-level simulation: not rerun since the RAM clock fix, which made the
  workload pass on the top's netlist.
* The top's utilization is 44.8% against 62%, because the top holds about
  12,400 cells against the planned 22,000, and the corrected planned size of
  the block is about 74,000 cells rather than 114,000 (run record *Sizing
  run*).
* The top's `test_mode` net into the partitions is 0.07 ns over the
  partition view's slew limit after the last tree rerun.
* The top's global route leaves congestion at the north pins above the
  vertical channel; the detailed router clears it.
* `LOCK_DELAY` is capped at 12 clocks, below the plan's 16, to keep two lines
  of skew with reduced horizontal blanking (run record *Crossing run*).
* The top's shift mode cannot time the partitions' clock pins, because the
  partition has one timing view for all modes (listed as a limit of the
  sign-off command).
* The RTL is not frozen yet: the freeze waits for passing whole sign-off
  runs at both levels.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `mso_pkg.sv` holds the sizing parameter |
| `tb/`, `model/` | the self-checking top-level testbench and the reference model |
| `tests/unit/` | unit testbenches of the RTL units |
| `tests/cases/`, `tests/check_route_cases.sh` | bad inputs that the project's own checks must reject |
| `constraints/` | SDC of each level and mode (`func`, `shift`) |
| `flow/` | the layout flow: a Tcl library with setup, floorplan, clock and ECO files per level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations, the locked limits and the open items (`signoff/pending`) |
| `designs/` | the design descriptions that the sign-off command reads |
| `scripts/` | the project's own checks (floorplan and scan targets, route gate) |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD for
pictures, KLayout, Verilator, Tcl and GNU make. The IHP SG13G2 kit is read
from `$PDK_ROOT/ihp-sg13g2` and the OpenROAD flow platform from
`/opt/orfs/flow/platforms/ihp-sg13g2`; no kit file is copied into the
repository. Only `SIGNOFF PASS` from `signoff run` counts as signed off.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's function checks (lock, design, bench, mutants) at both levels, the
flow at full size through detailed routing at both levels, the route gate
(`scripts/check_route.tcl`) against `signoff/pending`, the floorplan and scan
check (`scripts/check_floorplan.tcl`), `signoff run --early` on each placed
level, and the equivalence check of the routed netlists against the RTL.

Other targets: `make` builds every level to GDS with the partition's views
and the pictures, `make counts` prints cell counts, `make signoff` runs the
whole sign-off of the partition and then the top. `build/` may be a link to a
folder outside the checkout; every result is rebuilt from committed files.
