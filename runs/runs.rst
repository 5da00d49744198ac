Runs
====

One row for each run that decided something. WNS and TNS are setup slack at
the slow corner and hold is the worst hold slack at either corner, in ns, from
the flow's own timing (5% derates, uncertainty, functional and shift modes)
unless the row names the sign-off command. Overflow is the global router's
count of congested cells after its repair passes, DRC the detailed router's
markers, and area the die. A dash is a figure that the run does not give.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 10 8 8 8 10 6 12

   * - Run
     - RTL commit
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Die (mm)
   * - sizing
     - 331a23b
     - both
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - -
   * - lock_delay
     - d54521c
     - top
     - RTL bench
     - -
     - -
     - -
     - -
     - -
     - -
   * - flow_first_full
     - 916f643
     - mso_segment
     - place
     - 0.00
     - 0.00
     - -0.005
     - -
     - -
     - 0.435 x 1.650
   * - flow_first_full
     - 916f643
     - mso_segment
     - route
     - 0.00
     - 0.00
     - 0.00
     - 2
     - 0
     - 0.435 x 1.650
   * - flow_first_full
     - 916f643
     - mso_top
     - place
     - -3.69 (reset recovery), +0.34 (data)
     - -133.0
     - -0.672
     - -
     - -
     - 3.766 x 1.686
   * - flow_first_full
     - 916f643
     - mso_top
     - route
     - 0.00
     - 0.00
     - 0.00
     - 8,329
     - 0
     - 3.766 x 1.686
   * - signoff_trial
     - d54521c
     - mso_segment
     - sign-off layout, timing, decks
     - +1.65
     - 0
     - +0.053
     - -
     - 0
     - 0.435 x 1.650
   * - signoff_trial
     - d54521c
     - mso_top
     - sign-off layout, timing, decks
     - +0.022
     - 0
     - +0.065
     - -
     - 0
     - 3.766 x 1.686
   * - ram_clock
     - 916f643
     - mso_top
     - route, sign-off power and IR
     - 0.00
     - 0.00
     - 0.00
     - -
     - 0
     - 3.766 x 1.686
   * - parser_packing
     - 6aa9b4f
     - mso_segment
     - RTL mutants, route, equivalence
     - -
     - -
     - -
     - -
     - 0
     - 0.435 x 1.650
   * - signoff_whole
     - f5d1a44
     - mso_segment
     - whole sign-off
     - +1.587
     - 0
     - +0.068
     - -
     - 0
     - 0.435 x 1.650
   * - signoff_whole
     - f5d1a44
     - mso_top
     - whole sign-off
     - +0.631
     - 0
     - +0.067
     - -
     - 0
     - 3.766 x 1.686
   * - shift_views
     - f5d1a44
     - mso_top
     - whole sign-off
     - +0.631
     - 0
     - +0.062
     - -
     - 0
     - 3.766 x 1.686
   * - signoff_final
     - 89ed052
     - mso_segment
     - whole sign-off
     - +1.440
     - 0
     - +0.071
     - -
     - 0
     - 0.436 x 1.650
   * - signoff_final
     - 89ed052
     - mso_top
     - whole sign-off
     - +0.630
     - 0
     - +0.066
     - -
     - 0
     - 3.769 x 1.686
   * - floorplan_channels
     - f5d1a44
     - mso_top
     - place, trial
     - -22.89
     - -839.7
     - -0.579
     - -
     - -
     - 3.636 x 1.686
   * - floorplan_channels
     - 89ed052
     - mso_top
     - final, trial 1
     - -0.098
     - -3.44
     - met
     - -
     - 0
     - 3.666 x 1.686
   * - floorplan_channels
     - 89ed052
     - mso_top
     - route, trial 2, stopped
     - -2.180
     - -3561
     - met
     - -
     - 319
     - 3.665 x 1.682
   * - floorplan_channels
     - 89ed052
     - mso_top
     - final, trial 3
     - +0.288
     - 0
     - +0.075
     - -
     - 0
     - 3.677 x 1.682
   * - floorplan_channels
     - 89ed052
     - mso_top
     - whole sign-off of trial 3 (16f6162), DRC failed
     - +0.013
     - 0
     - +0.065
     - -
     - 1560 (sign-off NW.b1)
     - 3.677 x 1.682
   * - floorplan_channels
     - 89ed052
     - mso_top
     - final, 4.8 um gaps
     - +0.006
     - 0
     - +0.035
     - -
     - 0
     - 3.688 x 1.682
   * - floorplan_channels
     - 89ed052
     - mso_top
     - route, 4.8 um gaps and 20.16 um partition channels, failed
     - -
     - -
     - -
     - -
     - -
     - 3.717 x 1.682
   * - floorplan_channels
     - 89ed052
     - mso_top
     - final, 2.4 um gaps
     - +0.499
     - 0
     - +0.080
     - -
     - 0
     - 3.681 x 1.682
   * - floorplan_channels
     - 89ed052
     - mso_top
     - sign-off drc, electrical, slack of 2.4 um gaps, DRC failed
     - +0.403
     - 0
     - +0.071
     - -
     - 3096 (sign-off NW.b1)
     - 3.681 x 1.682
   * - signoff_filled
     - 89ed052
     - mso_segment
     - whole sign-off, filled GDS (587b798)
     - +1.440
     - 0
     - +0.071
     - -
     - 0
     - 0.436 x 1.650
   * - signoff_filled
     - 89ed052
     - mso_top
     - whole sign-off, filled GDS (587b798)
     - +0.630
     - 0
     - +0.066
     - -
     - 0
     - 3.769 x 1.686
   * - lane_reset
     - 89ed052
     - top
     - RTL bench
     - -
     - -
     - -
     - -
     - -
     - -
   * - density
     - 89ed052
     - both
     - fill and density deck on the layouts of f9a1f34 and dd3e879, Activ fill on those of f12e0fe
     - -
     - -
     - -
     - -
     - 0 (density, top)
     - -
   * - unit_benches
     - 89ed052
     - both
     - RTL unit benches
     - -
     - -
     - -
     - -
     - -
     - -
   * - bench_time
     - 89ed052
     - both
     - RTL bench, mutants and coverage
     - -
     - -
     - -
     - -
     - -
     - -
   * - release_run
     - 89ed052
     - both
     - release runs, clean checkouts (be6c97b, 8268c6f, bc55752, c50ad93; d739256 with the scan enable tree at +0.324)
     - +0.630
     - 0
     - +0.066
     - -
     - 0
     - 3.769 x 1.686
   * - mutants
     - 89ed052
     - both
     - RTL mutants, unit benches and their bad cases
     - -
     - -
     - -
     - -
     - -
     - -
   * - placed_timing
     - 89ed052
     - both
     - placement of the final layouts (dd3e879)
     - +0.09 (top, data), -3.16 (top, reset bypass)
     - -
     - -
     - -
     - -
     - 3.769 x 1.686
   * - check_cases
     - 89ed052
     - both
     - bad cases of the clock report and the floorplan check
     - -
     - -
     - -
     - -
     - -
     - -
   * - layout_check
     - 89ed052
     - both
     - macros, supplies and routing of the routed levels
     - -
     - -
     - -
     - -
     - 0
     - -
   * - scan_enable_tree
     - 89ed052
     - both
     - flow and sign-off runs with the scan enable tree (8735a34, recorded on d739256)
     - +0.324 (top), +1.460 (partition)
     - 0
     - +0.066 (top), +0.054 (partition)
     - -
     - 0
     - 3.769 x 1.686
   * - second_review
     - 89ed052
     - both
     - review cases on the RTL, probe runs and three failing bench runs
     - -
     - -
     - -
     - -
     - -
     - -
   * - bench_sim
     - 89ed052
     - top
     - RTL bench in the project's simulator, 12 runs
     - -
     - -
     - -
     - -
     - -
     - -
   * - review_fixes
     - db480ab
     - both
     - fixes of R16 to R18, the top's register read multicycle, reset tree and clock slew ECO; sign-off record runs
     - +0.390 (top), +1.633 (partition)
     - 0
     - +0.069 (top), +0.057 (partition)
     - -
     - 0
     - 3.779 x 1.686

   * - antenna_strict
     - db480ab
     - both
     - filled GDS, stricter antenna deck: no finding
     - -
     - -
     - -
     - -
     - -
     - -

   * - floorplan_outline
     - 47316f9
     - top
     - nine floorplan attempts against the die-area goal, each to the global route: none passes
     - -
     - -
     - -
     - 6% to 12% above 115% (all failed)
     - -
     - 3.704 to 3.894 x 1.603 to 1.686
   * - xcheck_netlist
     - 1f53698
     - both
     - four-state reset check on the final netlists with the sources' stream: pass
     - -
     - -
     - -
     - -
     - -
     - -
   * - scan_enable
     - 1f53698
     - both, flat
     - ``scan_en`` in the flat capture analysis: setup 0.984, hold 0.355 at worst
     - -
     - -
     - -
     - -
     - -
     - -
   * - views_by_corner, parasitic_correlation
     - 1f53698
     - both
     - views from each corner's extraction, port arcs within 4 ps of flat; flow against sign-off gap 0.414 ns
     - -
     - -
     - -
     - -
     - -
     - -
   * - handoff_constraints
     - 1f53698
     - both
     - stand-alone constraints of 12 level, mode and corner sets: agree with sign-off within 0.05 ps
     - -
     - -
     - -
     - -
     - -
     - -
   * - release a884237
     - a691d98
     - both
     - whole sign-off: partition PASS, top FAIL (clocks, record), die-area goal open
     - +0.499 (top), +1.606 (partition)
     - 0
     - +0.070 (top), +0.071 (partition)
     - -
     - 0
     - 3.783 x 1.686
   * - aligner_fixes
     - 43c156f
     - top
     - aligner unit bench and probes: acquisition of one frame's line 0, a segment enabled again
     - -
     - -
     - -
     - -
     - -
     - -
   * - scan_enable_tree (held)
     - a691d98
     - both, flat
     - ``scan_en`` tree held from repair, config balance mended (b2a3371): ``scan_en`` setup +5.462, flat func setup +0.379, corner extraction
     - -
     - -
     - -
     - -
     - -
     - -
   * - parser_fixes
     - 764b7df
     - partition
     - parser and deskew unit benches and bench runs: the faults of release 1.0 in the parser and deskew
     - -
     - -
     - -
     - -
     - -
     - -
   * - reset_fixes
     - 70d6d9d
     - top
     - AXI front end unit bench and the core reset run: reset races and ``sts_freerun``
     - -
     - -
     - -
     - -
     - -
     - -
   * - fix_runs
     - 04ee199
     - top
     - bench runs of four faults of release 1.0: fail on 708944c, pass after the mends
     - -
     - -
     - -
     - -
     - -
     - -
   * - release f12b3a6
     - f12b3a6
     - both
     - whole sign-off: partition PASS, top OPEN (die-area goal, mutants)
     - +0.546 (top), +1.519 (partition)
     - 0
     - +0.071 (top), +0.061 (partition)
     - 0
     - 0
     - 3.800 x 1.686
   * - reset_edges
     - fce1bd4
     - top
     - AXI front end unit bench: edge monitors and short resets of both sides fail on f12b3a6, pass after the mend
     - -
     - -
     - -
     - -
     - -
     - -
   * - aligner_reenable
     - 6628d4c
     - top
     - bench runs fix_reenable_lead and fix_reenable_sweep and the aligner unit bench: fail on f12b3a6, pass after the mend
     - -
     - -
     - -
     - -
     - -
     - -
   * - segment_reset_edges
     - 112cf82
     - partition
     - unit benches of the FIFO, elastic buffer, rate recovery and status: fail on f12b3a6, pass after the mend; 6 entries keep full rate
     - -
     - -
     - -
     - -
     - -
     - -
   * - floorplan 1,620 um partition
     - 439c344
     - top
     - global route: fails (9% of the die over capacity among the RAM clusters)
     - -
     - -
     - -
     - fail
     - -
     - 3.846 x 1.656
   * - floorplan vertical channel 40 um
     - 439c344
     - top
     - detailed route: 57 violations left
     - -
     - -
     - -
     - 0
     - 57
     - 3.794 x 1.686
   * - floorplan margins 2.4 and 7.2 um
     - 439c344
     - top
     - final: routed, timing missed
     - -0.124
     - -0.124
     - -0.148
     - 0
     - 0
     - 3.809 x 1.678
   * - release 1fe5e9c
     - 1fe5e9c
     - both
     - whole sign-off: partition PASS; top gate simulations from random starts failed (IRQ_STATUS.SEGMENT_ERROR after reset), run stopped
     - -
     - -
     - -
     - 0
     - 0
     - 3.840 x 1.686
   * - release c129a84
     - c129a84
     - partition
     - build: floorplan check failed, 71.4% at placement against 68% within 3 points
     - -
     - -
     - -
     - -
     - -
     - 0.454 x 1.650
   * - release c55077f
     - c55077f
     - both
     - whole sign-off: partition PASS; top shift-mode hold -0.083 ns on 23 paths from partition 3, run stopped
     - -
     - -
     - -0.083 (top)
     - 0
     - 0
     - 3.842 x 1.686
   * - release b766ef4
     - b766ef4
     - both
     - whole sign-off: partition PASS, top OPEN (die-area goal, mutants); flat hold -0.052 ns listed
     - +0.564 (top), +1.536 (partition)
     - 0
     - +0.065 (top), +0.058 (partition)
     - 0
     - 0
     - 3.842 x 1.686
   * - budgets trial
     - 0fda996
     - top
     - sign-off timing and flat check, the block's port budgets: flat hold met, setup down on one long path
     - +0.164 (top)
     - 0
     - +0.053 (top)
     - 0
     - 0
     - 3.842 x 1.686
   * - old flow, mended RTL
     - 0fda996
     - top
     - sign-off timing with the flow of release 1.2: the same setup path, so the budgets did not cause it
     - +0.151 (top)
     - -
     - +0.055 (top)
     - 0
     - 0
     - 3.842 x 1.686
   * - slow-corner pass
     - 0fda996
     - top
     - sign-off timing, setup repaired on the slow corner's capacitance
     - +0.652 (top)
     - 0
     - +0.053 (top)
     - 0
     - 0
     - 3.842 x 1.686
   * - fast-corner pass
     - 0fda996
     - top
     - sign-off timing and flat check, hold repaired on the fast corner's capacitance: flat setup +0.650, flat hold +0.081
     - +0.649 (top)
     - 0
     - +0.094 (top)
     - 0
     - 0
     - 3.842 x 1.686

Each run above has a record in this folder under its title: *Sizing run:
ELASTIC_ENTRIES*, *Crossing run: overflow at the longest lock delay*, *First
full flow at the frozen plan*, *Sign-off trial on the first routed layouts*,
*RAM clocks on the capture gate*, *Mutants: the parser's packing read two
ways*, *Whole sign-off runs of both levels*, *Shift-mode views of the
partition at the top*, *Lines after a lane reset in mid-frame*, *Whole
sign-off runs after the parser change*, *Floorplan trial: narrower
cluster channels* (with its sections *Channels sized by their logic* and
*Sign-off of trial 3, and two rebuilds*), *Whole sign-off runs on the filled
GDS*, the density run of *Metal density of the final GDS* and the
*Release run from a clean checkout*, the bench's *Bench run time*, and *Surviving mutants and their tests*.
The project's own checks have
records of their own: *Flat reports of the routed levels*, *Scan shift on the
final netlists* (with its section *Scan enable network*), *Four-state reset check and elastic-buffer depths*,
*Gate-level simulation from random register values*, *Unit testbenches
in make and CI* and *Bench in the project's simulator*. *Placed timing of the
final layouts* gives both levels' placed timing and pictures, *Bad cases of
the clock report and the floorplan check* the newer bad cases, and *Layout
check of the routed levels* the macro, supply and routing check, and *Second
review of the later changes* the review of rows R16 to R23, and *Fixes of the
second review's faults* the fixes of R16 to R18 and the layout changes that
their sign-off runs called for. *Stricter antenna check of the filled GDS*
gives the antenna run on the merged GDS of both levels and its bad cases.
*Floorplan attempts: the top's outline against its die-area goal* gives the
floorplan attempts, *Four-state reset check with the sources' stream* the
netlist reset check, *Scan enable in the flat capture analysis* the timing
of ``scan_en``, *Timing views by corner* and *Parasitics of the flow against
the sign-off's* the views and the correlation of extractions,
*Hand-off constraints* the stand-alone constraints, and *Scan enable tree
held through repair* the scan enable tree and the config balance. *Aligner:
stale line 0 in acquisition, and a segment enabled again* gives the
aligner's two fixes and their unit bench runs, *Parser and deskew fixes
after release 1.0* and *Reset races of the configuration path and the reset
value of sts_freerun* the other mends, and *Bench runs of four faults of
release 1.0* the bench runs written for them. *Resets of the other side at the AXI handshake's clock edges* and
*Resets of the other side at the segment's crossings* give the reset mends
after release 1.1, and the aligner record's section *A segment enabled again
behind leading segments* the aligner's. *Flat hold at the top's scan inputs,
and repair on each corner's extraction* gives the four trial layouts of the
top after release 1.2, and the aligner record's section *A segment enabled
again at two lines of skew* the runs of the aligner's mend.
