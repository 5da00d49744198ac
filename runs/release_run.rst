Release run from a clean checkout
=================================

The release run is ``make signoff`` on a fresh clone, with
an empty build folder, an empty HOME and only the kit's and the flow's paths
in the environment, on 8 threads:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release THREADS=8

It built both levels from the RTL to the filled GDS with the partition's
views and the hand-off views, ran the floorplan check, the sign-off command
on the partition and then the top under the release bars, and then the
project's own checks on the same layouts with the parasitics of those
sign-off runs. It ran four times on the earlier layouts, each ending with exit status 0: on
commit be6c97b after 4,277 s, on commit 8268c6f after the faster bench
(record *Bench run time*) after 3,282 s, on commit bc55752 after the unit
checks of the surviving mutants (record *Surviving mutants and their
tests*) after 3,346 s, and on commit c50ad93, the first with Activ fill at
the top (record *Metal density of the final GDS*, section *Activ fill*),
after 2,703 s. All four gave the lines below. The final netlists came out the same,
bit for bit, as those of the whole runs on commit 587b798 and the layouts
of dd3e879 (SHA-1 99fafb96 and 6ff77bd8).

.. code-block:: text

   SIGNOFF PASS mso_segment: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS mso_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   signoff: equiv passed
   signoff: scan-sim passed
   signoff: xcheck passed
   signoff: xcheck-netlist failed, open in signoff/pending
   signoff: flat-reports passed

``lock`` is not applicable in a clone outside the project's working
folder, where the locked limits cannot be compared; the limits files
themselves are the committed ones. Under the release bars the command
skipped the kit's extra DRC rules on both levels ("the kit's extra rules
were not run: this is a release of over 10,000 cells") and ran 590 rules in
place of 862. The whole runs on 587b798, without the release bars, ran all
862 on the same layouts and passed. The ``record`` check found every figure
within its bar of ``runs/signoff.csv``.

Figures
-------

Every figure but the bench's time was the same in all four runs. The
top's DRC on c50ad93 read the Activ density of the filled GDS as 37.12%,
against 35.09% before the Activ fill::

   Activ      Density % = 37.12%  [Min = 35.00%,  Max = 55.00%]

The sign-off command's DRC alone (``--only drc``) without the release bars
then ran all 862 rules of the kit, density included, on the filled top of
the run on c50ad93 and passed (record *Metal density of the final GDS*,
section *Activ fill*).

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup slack, slow corner
     - +1.440 ns
     - +0.630 ns
   * - hold slack, every mode and corner
     - +0.071 ns
     - +0.066 ns
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20 (one more of each proved equivalent)
   * - power on the workload, typical corner
     - 32.29 mW
     - 175.3 mW with the partitions
   * - static drop, VDD
     - 0.096%
     - 0.257%
   * - die
     - 435.84 x 1,650.00 um
     - 3,768.96 x 1,685.88 um
   * - cells, buffers and ties aside
     - 15,482
     - 11,935
   * - the bench's twelve runs on the RTL (``rtl_simulation_s``), be6c97b
     - 50.3 s
     - 35.6 s
   * - the same on 8268c6f, with the faster bench
     - 31.9 s
     - 24.5 s
   * - the same on bc55752, beside a DRC run of the kit's deck on 4 cores
     - 36.1 s
     - 43.0 s
   * - the same on c50ad93, alone on the machine
     - 30.1 s
     - 31.5 s

The own checks gave the figures of the record *Flat reports of the routed
levels* (section *On the layouts after the parser change*): flat setup
+0.630 ns and hold +0.066 ns in the functional mode, +6.698 ns and +0.066 ns
in the shift and capture modes; core insertion 2.244 ns with 0.570 ns of
skew (0.181 ns among flops alone), the RAM clocks 0.387 to 0.508 ns early,
the configuration tree at 1.920 to 1.936 ns; lane insertion at most
2.176 ns with 0.170 ns of skew; Gray buses at most 0.417 ns of spread and
1.107 ns of delay. The scan shift passed all 20 chains (2,726 shifts), and
the equivalence check proved both final netlists equal to the RTL.

With the scan enable tree
-------------------------

The fifth release run, on commit d739256, came after the scan enable tree
(record *Scan shift on the final netlists*, section *Scan enable network*),
the second review's bench runs (record *Second review of the later
changes*) and the figures recorded with them. It ended with exit status 0
after 2,746 s, with final netlists equal, bit for bit, to those of the
layouts of commit 8735a34 (SHA-1 b6c5bc09 and 52a0ce3f):

.. code-block:: text

   SIGNOFF PASS mso_segment: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS mso_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   signoff: equiv passed
   signoff: scan-sim passed
   signoff: xcheck passed
   signoff: xcheck-netlist failed, open in signoff/pending
   signoff: flat-reports passed
   signoff: review-runs failed, open in signoff/pending

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup slack, slow corner
     - +1.460 ns
     - +0.324 ns
   * - hold slack, every mode and corner
     - +0.054 ns
     - +0.066 ns
   * - line and branch coverage
     - 99.3%, 98.0%
     - 99.3%, 98.1%
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - power on the workload, typical corner
     - 33.00 mW
     - 178.3 mW with the partitions
   * - static drop, VDD
     - 0.107%
     - 0.188%
   * - cells, buffers and ties aside
     - 15,482
     - 11,935 (73,863 for the block)
   * - the bench's twelve runs on the RTL
     - 33.0 s
     - 27.8 s

The own checks gave: flat setup +0.329 ns and hold +0.066 ns in the
functional mode, +5.799 ns and +0.063 ns in the shift and capture modes;
core insertion at most 2.512 ns with 0.587 ns of skew across flops and RAMs
(0.241 ns among flops alone), the RAM clocks 0.372 to 0.498 ns early, the
configuration tree at 2.045 to 2.080 ns; lane insertion at most 2.290 ns
with 0.149 ns of skew; Gray buses at most 0.542 ns of spread and 1.098 ns of
delay. The scan shift passed all 20 chains, and the equivalence check
proved both final netlists equal to the RTL.

What failed or went unchecked
-----------------------------

* The second review's three bench runs failed on d739256 as listed in
  ``signoff/pending``.
* The four-state reset check on the netlists failed as listed in
  ``signoff/pending`` (``sts_locked`` unknown from 307.68 ns of simulation
  time, 191 ns after the release), so the design is not signed off as a
  whole.
* On be6c97b the bench's runs took 50.3 s in the partition's run, over the
  40 s asked for, and 35.6 s in the top's, and 41.1 s in a bench-only run
  of the top on commit 6422fc6 on an otherwise idle machine. The faster
  bench of 68ed0cf brought them to 31.9 s and 24.5 s in the run on
  8268c6f. The run on bc55752 shared the machine with a DRC run of the
  kit's full deck on 4 cores, and the top's bench took 43.0 s there. The
  bench did not change between 8268c6f and c50ad93, and the run on
  c50ad93, alone on the machine, gave 30.1 s and 31.5 s.
* The kit's extra DRC rules were not run here, as above.

The run on 81c1861
------------------

After the fixes of the second review's faults and the top's layout changes
(record *Fixes of the second review's faults*) the release run ran on commit
81c1861 and ended with exit status 0 after 3,519 s. It shared the machine
with the CI run for its last 30 minutes. Its final netlists are the same,
bit for bit, as those of the record runs on db480ab (SHA-1 9ebdabe51a4e and
2e0e3517d355).

.. code-block:: text

   SIGNOFF PASS mso_segment: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS mso_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   signoff: equiv passed
   signoff: scan-sim passed
   signoff: xcheck passed
   signoff: xcheck-netlist failed, open in signoff/pending
   signoff: flat-reports passed
   signoff: review-runs passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup slack, slow corner
     - +1.633 ns
     - +0.390 ns
   * - hold slack, every mode and corner
     - +0.057 ns
     - +0.069 ns
   * - line and branch coverage
     - 99.5%, 98.3%
     - 99.4%, 98.3%
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - power on the workload, typical corner
     - 32.75 mW
     - 179.3 mW with the partitions
   * - static drop, VDD
     - 0.098%
     - 0.156%
   * - cells, buffers and ties aside
     - 15,601
     - 12,628 (75,032 for the block)
   * - the bench's twelve runs on the RTL, sum of the runs' wall times
     - 34.7 s
     - 31.9 s

The own checks gave: flat setup +0.390 ns and hold +0.069 ns, the worst over
the three modes and both corners; core insertion at most 2.467 ns with
0.647 ns of skew across flops and RAMs (0.212 ns among flops alone), the RAM
clocks 0.377 to 0.497 ns early; lane insertion at most 2.105 ns with
0.138 ns of skew; Gray buses at most 0.381 ns of spread and 0.745 ns of
delay. The scan shift passed all 20 chains, the equivalence check proved
both final netlists equal to the RTL, and the three review runs passed.

Not checked in this run: the kit's extra DRC rules (skipped under the
release bars as above), and the bench times on an idle machine.

The run on 1f53698
------------------

With the stricter antenna check among the own checks (record *Stricter
antenna check of the filled GDS*), the release run ran on commit 1f53698 and
ended with exit status 0 after 4,059 s, of which the antenna check took
about 15 minutes. It shared the machine with the CI run of the same commit
(1,561 s, passed) for its first 26 minutes. Its final netlists are again
those of db480ab bit for bit (SHA-1 9ebdabe51a4e and 2e0e3517d355), and
every sign-off figure of the table above came out the same.

.. code-block:: text

   SIGNOFF PASS mso_segment: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS mso_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   signoff: equiv passed
   signoff: scan-sim passed
   signoff: xcheck passed
   signoff: xcheck-netlist failed, open in signoff/pending
   signoff: flat-reports passed
   signoff: review-runs passed
   antenna-strict: mso_segment: 31 rules read, 0 findings
   antenna-strict: mso_top: 31 rules read, 0 findings
   signoff: antenna-strict passed

The bench's twelve runs took 35.8 s and 36.7 s of wall time summed over the
runs (partition and top), on the shared machine. The own checks' figures
(flat timing, clock trees, Gray buses) equal those of the run on 81c1861.
Not checked in this run: the kit's extra DRC rules, as above.

The run on a884237
------------------

This run was the first after the parser change of a691d98, the timing views
of each corner, the hand-off constraints and the closed lane-buffer rows. It
ran without ``--release``, since the top's die-area goal is listed as open,
and it shared the machine with CI for about 30 minutes. It stopped after
the top's sign-off run, 3,816 s from the start, so the project's own checks
did not run.

.. code-block:: text

   SIGNOFF PASS mso_segment: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL mso_top (not signed off): 27 passed; failed: clocks, record; open: goals; not applicable: lock, frozen, rebuilt, faults
   fail port_skew/shift/slow_1p08V_125C_rcmax/scan_clk: 1.2952 ns (at most 1.2), u_axi_slave.axi_bresp[0]$_DFFE_PP0P_/CLK at 3.94, mean 2.645; 70 of 350 port registers over
   fail excepted_endpoints: 210, recorded as 186 (within 0.02)
   fail wire_length_um: 4.0083e+06, recorded as 3.8302e+06 (within 7.66e+04)
   die_area_um2 fail 6.3775e+06 (at most 6.245e+06)

The port skew came from the config tree. The clock stage balances it to the
mean insertion of the top's own core registers, which the new placement made
about 0.7 ns later than before, while the partitions' registers, four fifths
of the block's, sit earlier. CI on the same commit failed on the same cause
in the flat clock report (spread of config and core registers 1.200 ns
against 0.8 ns). Commit bdfb6c0 aims the config tree 0.6 ns below the top's
core mean. On its rebuilt top the sign-off's ``parasitics``, ``slack`` and
``clocks`` checks pass (setup +0.602 ns, hold +0.054 ns) and the flat clock
report gives a spread of 0.469 ns. The record check failed because the
layout had changed; it needs a record run of the rebuilt top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup, hold slack (ns)
     - +1.606, +0.071
     - +0.499, +0.070
   * - Coverage, lines and branches
     - 99.4%, 97.4%
     - 99.4%, 97.8%
   * - Mutants, all and control
     - 26 of 30, 18 of 20
     - 27 of 30, 16 of 20
   * - Bench, summed wall time
     - 39.8 s
     - 41.3 s
   * - Power, IR drop
     - 33.37 mW, 0.090%
     - 181.9 mW, 0.225%
   * - Die (um)
     - 439.20 x 1650.00
     - 3782.88 x 1685.88
   * - Cells, buffers and ties aside
     - 15,735
     - 12,628

Release 1.0
-----------

Release 1.0 carries the RTL, constraints and flow of commit 708944c. The
release run cloned 708944c into an empty folder, built both levels and the
hand-off views with ``make all handoff check-floorplan`` (1,197 s, 8
threads, empty HOME), and then, in the same checkout brought to 82f2a88,
ran ``make signoff``. The commits between change only ``signoff/pending``
and a record, so no stage was rebuilt. A record run of the top made from
this build before the sign-off lacked the partition's report (its power
read 48.2 mW and its levels check failed), so its figures were not kept,
and the top's recorded figures stay open. The run shared the machine with
CI.

.. code-block:: text

   SIGNOFF PASS mso_segment: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF OPEN mso_top (not signed off): 28 passed; open: goals, record; not applicable: lock, frozen, rebuilt, faults
   die_area_um2 fail 6.3775e+06 (at most 6.245e+06)
   excepted_endpoints fail 206, recorded as 186 (within 0.02)
   setup_slack_ns fail 0.6024, recorded as 0.38992 (within 0.154)
   wire_length_um fail 4.0744e+06, recorded as 3.8302e+06 (within 7.66e+04)
   signoff: equiv passed
   signoff: scan-sim passed
   signoff: xcheck passed
   signoff: xcheck-netlist passed
   signoff: xcheck-netlist-unknown-lanes failed, open in signoff/pending
   signoff: xcheck-netlist-cases passed
   signoff: flat-reports passed
   signoff: review-runs passed
   capture  slow   setup     -0.608      -0.608        1  known miss

The flat reports pass with the capture-mode setup of ``scan_en`` listed as
a known miss. The final netlists have SHA-1 c2c9ff944ed0 (partition) and
716ba9545781 (top).

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup, hold slack (ns)
     - +1.606, +0.071
     - +0.602, +0.054
   * - Coverage, lines and branches
     - 99.4%, 97.4%
     - 99.4%, 97.8%
   * - Mutants, all and control
     - 26 of 30, 18 of 20
     - 27 of 30, 16 of 20
   * - Bench, summed wall time
     - 41.8 s
     - 32.6 s
   * - Power, IR drop
     - 33.37 mW, 0.090%
     - 181.7 mW, 0.219%
   * - Die (um)
     - 439.20 x 1650.00
     - 3782.88 x 1685.88
   * - Cells, logic and placed
     - 15,735 and 21,570
     - 12,628 and 24,126

Flat reports: setup +0.604 ns and hold +0.044 ns over the functional and
shift modes at both corners; core insertion 2.806 ns with 0.616 ns of skew;
config and core registers within 0.395 ns; lane insertion 2.199 ns with
0.118 ns of skew; Gray buses within 0.578 ns of spread and 1.084 ns of
delay.

The hand-off views of ``build/handoff/`` and the first 12 digits of their
SHA-1 follow. ``make handoff`` read each of the 12 constraint files back
with the hand-off views and passed.

.. code-block:: text

   ed61ca310084  mso_segment/mso_segment.func.fast.sdc
   e035aff98c5c  mso_segment/mso_segment.func.slow.sdc
   3a60219dd1f0  mso_segment/mso_segment.func.typ.sdc
   0a6a828fb101  mso_segment/mso_segment.gds
   b0a3fc40ef86  mso_segment/mso_segment.lef
   896db323f0d8  mso_segment/mso_segment.shift.fast.sdc
   25fc3bf25017  mso_segment/mso_segment.shift.slow.sdc
   a0b04ec50c7c  mso_segment/mso_segment.shift.typ.sdc
   c2c9ff944ed0  mso_segment/mso_segment.v
   997f86f02c8d  mso_segment/mso_segment_fast.spef
   fec515670d6d  mso_segment/mso_segment_func_fast.lib
   07ed377bd6c3  mso_segment/mso_segment_func_slow.lib
   534e834aeeb8  mso_segment/mso_segment_func_typ.lib
   abfd916075fd  mso_segment/mso_segment_shift_fast.lib
   24d9d72b347e  mso_segment/mso_segment_shift_slow.lib
   b0f0374ffe31  mso_segment/mso_segment_shift_typ.lib
   f22fefe7fc5c  mso_segment/mso_segment_slow.spef
   c54974c669c1  mso_segment/mso_segment_typ.spef
   6a71f866b65f  mso_top/mso_top.func.fast.sdc
   d3ed59e1ab1c  mso_top/mso_top.func.slow.sdc
   03186ac268d9  mso_top/mso_top.func.typ.sdc
   cabcb6b2b683  mso_top/mso_top.gds
   1a7a6c11d91a  mso_top/mso_top.lef
   83fc48a59cc6  mso_top/mso_top.shift.fast.sdc
   536171b692aa  mso_top/mso_top.shift.slow.sdc
   81b11bc6b75e  mso_top/mso_top.shift.typ.sdc
   716ba9545781  mso_top/mso_top.v
   be0c31e64bcc  mso_top/mso_top_fast.spef
   3028172affa0  mso_top/mso_top_func_fast.lib
   d884668c08cd  mso_top/mso_top_func_slow.lib
   d0e6f48cd08d  mso_top/mso_top_func_typ.lib
   84e7fd7fe16f  mso_top/mso_top_shift_fast.lib
   783ca76049b7  mso_top/mso_top_shift_slow.lib
   b66539c77b5e  mso_top/mso_top_shift_typ.lib
   ccd6e0a615e0  mso_top/mso_top_slow.spef
   27da2aff146d  mso_top/mso_top_typ.spef

The stricter antenna check read 31 rules on each level's merged GDS and
found nothing (``signoff: antenna-strict passed``). ``make signoff`` ended
with exit status 0 after 4,262 s. The run was made without ``--release``,
because the top's die-area goal and recorded figures are listed as open and
the release bars allow nothing open; under them the top would fail. Not
checked in this run: the kit's extra DRC rules beyond the sign-off decks,
the shift and typical views against flat timing, and a reset in mid-run in
the four-state check.

CI passed on c172039 in 1,851 s (``.ci/run`` on a fresh clone with an empty
HOME, sharing the machine with the release run). That commit adds to
708944c only the listed rows and a stronger slowed lane leaf in the clock
report's bad cases, whose old one no longer failed on the new partition's
short leaf net.

Release 1.1
-----------

Release 1.1 carries the RTL, constraints and flow of commit f12b3a6, with
the nine fixes after release 1.0 and a new layout of both levels. The
release run cloned f12b3a6 into an empty folder, built both levels and the
hand-off views with ``make all handoff check-floorplan`` (1,110 s, 8
threads, empty HOME), and then ran ``make signoff SIGNOFF_FLAGS=--record``
in the same checkout, so that the sign-off of each level wrote its figures
to ``runs/signoff.csv``; that file was then committed as it came out. The
partition's sign-off report was in the build when the top's ran, so the
top's power and levels figures count the partitions.

.. code-block:: text

   SIGNOFF PASS mso_segment: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
   SIGNOFF OPEN mso_top (not signed off): 27 passed; open: mutants, goals; not applicable: lock, frozen, rebuilt, faults, record
   fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   fail die_area_um2: 6.4058e+06 (at most 6.245e+06)
   signoff: equiv passed
   signoff: scan-sim passed
   signoff: xcheck passed
   signoff: xcheck-netlist passed
   signoff: xcheck-netlist-unknown-lanes failed, open in signoff/pending
   signoff: xcheck-netlist-cases passed
   signoff: flat-reports passed
   signoff: review-runs passed
   signoff: fix-runs passed
   antenna-strict: mso_segment: 31 rules read, 0 findings
   antenna-strict: mso_top: 31 rules read, 0 findings
   signoff: antenna-strict passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup, hold slack (ns)
     - +1.519, +0.061
     - +0.546, +0.071
   * - Coverage, lines and branches
     - 99.1%, 97.6%
     - 99.2%, 97.7%
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - 24 of 30, 16 of 20
   * - Bench, summed wall time
     - 43.0 s
     - 37.9 s
   * - Power, IR drop
     - 33.36 mW, 0.095%
     - 182.1 mW, 0.201%
   * - Die (um)
     - 443.52 x 1650.00
     - 3799.68 x 1685.88
   * - Cells, logic and placed
     - 16,150 and 22,234
     - 12,596 and 23,602

Flat reports on the sign-off's extraction: setup +0.546 ns and hold
+0.067 ns over the functional and shift modes at both corners; capture mode
+5.545 ns of setup at the slow corner, with ``scan_en`` settling 6.19 ns
after its port and 5.61 ns to spare; core insertion 2.406 ns with 0.528 ns
of skew; config and core registers within 0.214 ns; lane insertion 2.094 ns
with 0.148 ns of skew (lane 0, under its 2.41 ns hold ceiling) and
1.627 ns for lane 1; Gray buses within 0.485 ns of spread and 1.147 ns of
delay. The final netlists have SHA-1 2cacf2fd1540 (partition) and
356ded26d97a (top). The hand-off views of ``build/handoff/`` and the first
12 digits of their SHA-1 follow, and ``make handoff`` read each of the 12
constraint files back with the hand-off views and passed.

.. code-block:: text

   1e0d2bea1afa  mso_segment/SHA1SUMS
   4393d6ed73bd  mso_segment/mso_segment.func.fast.sdc
   fba855753fe7  mso_segment/mso_segment.func.slow.sdc
   786afb4b006a  mso_segment/mso_segment.func.typ.sdc
   b23ea07428f8  mso_segment/mso_segment.gds
   1e0091850e20  mso_segment/mso_segment.lef
   6a0702030fe0  mso_segment/mso_segment.shift.fast.sdc
   58458ecc3451  mso_segment/mso_segment.shift.slow.sdc
   633ee6a341ea  mso_segment/mso_segment.shift.typ.sdc
   2cacf2fd1540  mso_segment/mso_segment.v
   5f7ea5ba2acd  mso_segment/mso_segment_fast.spef
   5b86512981f3  mso_segment/mso_segment_func_fast.lib
   0ac90b2944b5  mso_segment/mso_segment_func_slow.lib
   70afed73b619  mso_segment/mso_segment_func_typ.lib
   57b9b830a26b  mso_segment/mso_segment_shift_fast.lib
   351078fd0479  mso_segment/mso_segment_shift_slow.lib
   3e1ed2af3b1c  mso_segment/mso_segment_shift_typ.lib
   fe4106c3c95e  mso_segment/mso_segment_slow.spef
   c8f99cd3e274  mso_segment/mso_segment_typ.spef
   53d1d9e9a987  mso_top/SHA1SUMS
   e651dac6929c  mso_top/mso_top.func.fast.sdc
   b7b494fbf99a  mso_top/mso_top.func.slow.sdc
   5a1a5382544b  mso_top/mso_top.func.typ.sdc
   45f2669e26bd  mso_top/mso_top.gds
   62fc99123c6e  mso_top/mso_top.lef
   59cf10977c85  mso_top/mso_top.shift.fast.sdc
   b805ea8cb09e  mso_top/mso_top.shift.slow.sdc
   820b75fced13  mso_top/mso_top.shift.typ.sdc
   356ded26d97a  mso_top/mso_top.v
   01f9edca2a0b  mso_top/mso_top_fast.spef
   eab8388b4d39  mso_top/mso_top_func_fast.lib
   b58c988f4d7e  mso_top/mso_top_func_slow.lib
   f9cc4f7f96e8  mso_top/mso_top_func_typ.lib
   a4cf58bd44fa  mso_top/mso_top_shift_fast.lib
   f4cd4393e420  mso_top/mso_top_shift_slow.lib
   1508b8743351  mso_top/mso_top_shift_typ.lib
   32833231d581  mso_top/mso_top_slow.spef
   a6769f9cabc0  mso_top/mso_top_typ.spef

Two earlier attempts on this RTL were stopped. The first, on ba875b0,
was stopped in its build once the partition's mutant pre-check gave 25 of
30 (83%), under the bar; the errors run then gained its line-time check
(record *Surviving mutants and their tests*). The second, built on 264b418
and given a listed row and records before its sign-off, signed off the
partition (PASS, with the same figures as above) and failed the top's
electrical check: the scan enable tree, now held from repair, kept its
sg13g2_buf_1 leaves as placed, and one leaf among the RAM read registers
reached 3.44 ns of slew against 2.51 ns at the slow corner. The top's
leaves became sg13g2_buf_4 (f12b3a6), which changed the top alone. Before
these, the first build of the mended RTL in the working checkout had
overflowed the top's global route along the strip under the partitions,
where the legalizer had pushed 116 registers from the crowded partition
channels into the lane rows; the lane rows are now a fence around the lane
port buffers (f67c15c), and the top routed with no overflow.

``make signoff`` ended with exit status 0 after 4,060 s, so the release
run took 5,170 s in all. Not checked in this run: the kit's extra DRC rules beyond the sign-off
decks, the shift and typical views against flat timing, and a reset in
mid-run in the four-state check. The lock was not compared in this
checkout, which has no lock beside it; CI and the working checkout compare
it.

Release 1.2
-----------

Release 1.2 carries the RTL, constraints and flow of commit b766ef4, with
the mends of the three faults left in release 1.1, the reset mend at the
segment's crossings, and a new layout of both levels. As for release 1.1,
the release run cloned b766ef4 into an empty folder, built both levels and
the hand-off views with ``make all handoff check-floorplan`` (828 s, 8
threads, empty HOME), and then ran ``make signoff SIGNOFF_FLAGS=--record`` in
the same checkout; its ``runs/signoff.csv`` was committed as it came out.
CI (``.ci/run`` on a fresh clone) ran beside the first part of that run.

.. code-block:: text

   SIGNOFF PASS mso_segment: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
   SIGNOFF OPEN mso_top (not signed off): 27 passed; open: mutants, goals; not applicable: lock, frozen, rebuilt, faults, record
   fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
   fail die_area_um2: 6.477e+06 (at most 6.245e+06)
   signoff: equiv passed
   signoff: scan-sim passed
   signoff: xcheck passed
   signoff: xcheck-netlist passed
   signoff: xcheck-netlist-unknown-lanes failed, open in signoff/pending
   signoff: xcheck-netlist-cases passed
   flat_timing: FAIL 2 negative slacks that the known misses do not name: flat:shift:fast:hold, flat:capture:fast:hold
   signoff: flat-reports failed
   signoff: review-runs passed
   signoff: fix-runs passed
   antenna-strict: mso_segment: 31 rules read, 0 findings
   antenna-strict: mso_top: 31 rules read, 0 findings
   signoff: antenna-strict passed
   make: *** [Makefile:308: signoff] Error 1

The flat hold miss, -0.052 ns on one path from ``scan_in[18]`` to the head of
its chain in the top, was listed in ``signoff/pending`` after the run, so
``make signoff`` ended with exit status 2 after 3,663 s here and would report the two rows as
open now. The run before it, on c55077f, stopped at the top's shift-mode hold
(-0.083 ns on 23 paths from partition 3's status outputs), which the top's
ECO now covers by taking the partitions 40% earlier in hold; the one before,
on 1fe5e9c, stopped at the top's gate simulations from random starts
(record *Resets of the other side at the segment's crossings*, section *A
lane end with no clock since its reset*), and one build on c129a84 stopped
at the partition's utilization at placement (71.4%), which the placement
density of 0.78 brought to 70.9%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup, hold slack (ns)
     - +1.536, +0.058
     - +0.564, +0.065
   * - Coverage, lines and branches
     - 99.1%, 97.8%
     - 99.3%, 98.0%
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - 22 of 30, 15 of 20
   * - Bench, summed wall time
     - 41.9 s
     - 38.2 s
   * - Power, IR drop
     - 35.14 mW, 0.102%
     - 189.3 mW, 0.165%
   * - Die (um)
     - 454.08 x 1650.00
     - 3841.92 x 1685.88
   * - Cells, logic and placed
     - 16,327 and 23,016
     - 12,662 and 24,304

Flat reports on the sign-off's extraction: setup +0.582 ns over the
functional and shift modes at both corners, hold +0.071 ns in the functional
mode and -0.052 ns in shift and capture at the fast corner (listed);
capture mode ``scan_en`` setup +5.849 ns at the slow corner; core insertion
2.601 ns with 0.578 ns of skew; config and core registers within 0.286 ns;
lane insertion 1.914 ns with 0.138 ns of skew; Gray buses within 0.516 ns of
spread and 0.768 ns of delay.

Release 1.3
-----------

Release 1.3 carries the RTL, constraints and flow of commit 1d1ac0e: the
aligner's mend for a segment enabled again at two lines of skew, and the
top's flow with the flat block's port budgets and its repair on each
corner's capacitance (record *Flat hold at the top's scan inputs, and repair
on each corner's extraction*). The release run cloned 1d1ac0e into an empty
folder and built both levels and the hand-off views with ``make all handoff
check-floorplan`` (1,150 s, 8 threads, empty HOME; a mutant run of the top on
6 threads shared the machine for most of it). The same checkout was then
brought to 91aa6f7, which adds records only, and ran ``make signoff
SIGNOFF_FLAGS=--record``; its ``runs/signoff.csv`` was committed as it came
out. The partition's final DEF and netlist equal those of release 1.2.

.. code-block:: text

   SIGNOFF PASS mso_segment: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
   SIGNOFF OPEN mso_top (not signed off): 27 passed; open: mutants, goals; not applicable: lock, frozen, rebuilt, faults, record
   fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
   fail die_area_um2: 6.477e+06 (at most 6.245e+06)
   signoff: equiv passed
   signoff: scan-sim passed
   signoff: xcheck passed
   signoff: xcheck-netlist passed
   signoff: xcheck-netlist-unknown-lanes failed, open in signoff/pending
   signoff: xcheck-netlist-cases passed
   signoff: flat-reports passed
   signoff: review-runs passed
   signoff: fix-runs passed
   antenna-strict: mso_segment: 31 rules read, 0 findings
   antenna-strict: mso_top: 31 rules read, 0 findings
   signoff: antenna-strict passed

``make signoff`` ended with exit status 0 after 3,757 s, and no row was
added to ``signoff/pending`` for it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup, hold slack (ns)
     - +1.536, +0.058
     - +0.649, +0.094
   * - Coverage, lines and branches
     - 99.1%, 97.8%
     - 99.3%, 98.0%
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - 22 of 30, 15 of 20
   * - Bench, summed wall time
     - 38.5 s
     - 39.6 s
   * - Power, IR drop
     - 35.14 mW, 0.102%
     - 188.9 mW, 0.181%
   * - Die (um)
     - 454.08 x 1650.00
     - 3841.92 x 1685.88
   * - Cells, logic and placed
     - 16,327 and 23,016
     - 12,650 and 25,043

Flat reports on the sign-off's extraction: setup +0.650 ns over the
functional and shift modes at both corners, hold +0.089 ns in the functional
mode and +0.081 ns in shift and capture at the fast corner, on a path across
a partition's pins; capture mode ``scan_en`` setup +5.641 ns at the slow
corner; core insertion 2.550 ns with 0.562 ns of skew; config and core
registers within 0.288 ns; lane insertion 1.913 ns with 0.138 ns of skew;
Gray buses within 0.507 ns of spread and 0.768 ns of delay.
