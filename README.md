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
the mutant figures, which come from the CI run at commit 0efbd26 after the
parser change; `runs/`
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
| Mutants caught | 26 of 30, 14 of 20 | 23 of 30, 12 of 20 (open) | 25 of 30 (open), control passes | sign-off `mutants` in CI at commit 0efbd26, `parser_packing` |
| Core clock insertion | at most 5.1 ns | 2.03 to 2.65 ns across both levels | | flow clock report on the layout of RTL commit d54521c, `flow_first_full` |
| Core clock skew | at most 0.8 ns | 0.62 ns with the RAMs, 0.37 ns among flops | | flow clock report on the layout of RTL commit d54521c, `flow_first_full` |
| Lane clock insertion | at most 2.7 ns | 2.08 to 2.20 ns | | flow clock report on the layout of RTL commit d54521c, `flow_first_full` |
| Gray bus spread and delay | 1.0 ns, 6.0 ns | not measured | | |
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

* Mutants: the partition's benches catch 23 of 30 mutants and 12 of 20 in
  control logic, short of 26 and 14, and the top's 25 of 30, short of 26
  (run record *Mutants: the parser's packing read two ways*). The survivors
  need sharper bench runs.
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
* Not written yet: the Gray-bus report, the flat timing of the whole block
  (including the scan capture cycle, see the specification's *Test*
  section), the cross-level clock report, the scan shift simulation, the
  four-state simulation, and the simulation builds at 6 and 30 elastic-buffer
  entries. The whole sign-off runs, DRC and LVS of the final top, and the
  partition's gate-level check have not been run on the final layouts.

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
