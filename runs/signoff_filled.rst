Whole sign-off runs on the filled GDS
=====================================

Both levels ran in full (signoff 1.6d, 8 cores, with ``--record``) on commit
587b798, from a checkout whose build folder ``make all`` had built from that
commit. Since commit 16f6162 both configurations read each level's
``6_filled.gds``, which ``make all`` now writes with the project's fill
script, and the top's DRC runs the kit's density rules as well. The
partition's density is left to the top, which fills Metal5 and the top
metals over it. The layouts are those of commit dd3e879, rebuilt bit for
bit; the bench differs from that commit by the checks of commit ecc3618. The
partition took 14 minutes and the top 23. Both gave ``SIGNOFF PASS``.

Partition
---------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   N/A   macros       the layout holds no macro
   PASS  placement    3 of 3 items passed
   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  equiv        5 of 5 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      12 of 12 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          25 of 25 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        18 of 18 items passed
   PASS  rtl          5 of 5 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          9 of 9 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mso_segment: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

The DRC ran the kit's 862 rules on the filled GDS, density aside ("density
was not checked"), and LVS compared 42,809 instances, 26,883 nets and 201
ports.

Top
---

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  placement    3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  parasitics   5 of 5 items passed
   PASS  electrical   16 of 16 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      14 of 14 items passed
   PASS  crossings    5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  clocks       11 of 11 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  bench        25 of 25 items passed
   PASS  sdc          32 of 32 items passed
   PASS  macros       11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        12 of 12 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mso_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The DRC ran the kit's 862 rules and its density rules on the filled GDS
("ran 862 KLayout rules, density"), with the partitions and the RAMs as
black boxes, and found nothing. LVS compared 59,481 instances, 28,134 nets
and 759 ports.

Figures
-------

The figures equal those of the runs on dd3e879 (record *Whole sign-off runs
after the parser change*) but for the partition's control mutants, and
``runs/signoff.csv`` did not change.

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
   * - line and branch coverage
     - 99.3%, 98.0%
     - 99.3%, 98.1%
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 28 of 30 (one more proved equivalent), 19 of 20 (one more proved equivalent)
   * - power on the workload, typical corner
     - 32.29 mW
     - 175.3 mW with the partitions
   * - static drop, VDD and VSS
     - 0.096%, 0.080%
     - 0.257%, 0.204%
   * - cells, buffers and ties aside
     - 15,482
     - 11,935
   * - die
     - 435.84 x 1,650.00 um
     - 3,768.96 x 1,685.88 um

Before these runs, the whole run of the top on commit 16f6162, with the
narrower floorplan of commit b4d365d, failed its DRC on the kit's well
spacing between neighbouring RAMs (NW.b1, 1,560 markers) and passed every
other check, with setup +0.013 ns and hold +0.065 ns. The partition's run on
16f6162 passed with the figures above. Record *Floorplan trial: narrower
cluster channels* tells why the top went back to the floorplan of dd3e879.

Surviving mutants
-----------------

The partition's mutant 102 (a second BE in a line taken as a line header
again) is now caught by the workload run, which sends a second BE in every
line of one frame on two segments. These survive, each for the reason
given. The reasons are our reading of each mutant against the RTL and the
specification, not a proof, and none was checked with a formal tool.

.. list-table::
   :header-rows: 1

   * - Level and number
     - Mutant
     - Why no run sees it
   * - partition 6
     - the elastic buffer's write-side reset synchronizer keeps its first stage through a reset
     - writes wait for the read side's running flag, which rises at the third core edge after the release; the extra sample comes at the second lane edge, which is always earlier for the lane periods allowed, so it reads the reset value
   * - partition 18
     - the deskew's lane 0 input register is never reset
     - the lane reset synchronizer releases the lane side only after two lane 0 edges, however short the reset at the pin; at the first of them the register loads the word before it, which the reset holds at 0, while its readers are still in reset. The lane reset run's 2 ns pulse between two lane 0 edges did not catch it. In test mode, with the synchronizers bypassed, a stale BS can start a deskew search that finds no partner in a compliant stream and gives up after six words
   * - partition 29
     - the unpacker's write pointer is never reset
     - accept stays low for at least two lane clocks after the release, and the pointer's next value is 0 whenever accept is low
   * - partition 98
     - rate recovery captures whether or not its handshake was acknowledged
     - the held values cannot change between the request and the fall of the synchronized request, so a second capture loads the same values
   * - top 11
     - one bit of lane 1's descrambler seed key inverted
     - it changes only lane 1's symbol right after an SR, which is the VB-ID, and the parser reads the VB-ID from lane 0 only
   * - top 13
     - the line reader's parity check stuck at 0
     - no run corrupts a RAM word; the interface gives no way to write a word with bad parity, and the sign-off command's design check refuses a bench that reaches inside the design
   * - top 95
     - the elastic buffer's read-running synchronizer is never reset
     - in the functional mode the unpacker is itself in reset at the first lane edge after a lane reset, and after a core reset alone the one clock that differs is overwritten before it is read. It can differ only in test mode, with a core reset pulse between two ``scan_clk`` edges that lands just before an elastic-buffer overflow drops a pair, which no bench run can aim at
