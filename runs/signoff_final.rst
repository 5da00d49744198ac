Whole sign-off runs after the parser change
===========================================

Both levels ran in full (signoff 1.6d, 8 cores, with ``--record``) on
commit dd3e879, from a checkout whose build folder ``make all`` had built
from that commit. The RTL is that of the freeze with the one change of
commit 89ed052 (record *Lines after a lane reset in mid-frame*), and the
flow has the three fixes of that record. The partition took 13 minutes and
the top 20. Both gave ``SIGNOFF PASS``.

Partition
---------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   N/A   macros       the layout holds no macro
   PASS  placement    3 of 3 items passed
   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        5 of 5 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          25 of 25 items passed
   PASS  bench        18 of 18 items passed
   PASS  rtl          5 of 5 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        5 of 5 items passed
   PASS  lvs          9 of 9 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mso_segment: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Top
---

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   5 of 5 items passed
   PASS  electrical   16 of 16 items passed
   PASS  crossings    5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  bench        25 of 25 items passed
   PASS  clocks       11 of 11 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          32 of 32 items passed
   PASS  power        12 of 12 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS mso_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup slack, slow corner
     - +1.440 ns (a status counter in the lane 1 handshake)
     - +0.630 ns
   * - hold slack, every mode and corner
     - +0.071 ns (an elastic-buffer entry's scan input, fast)
     - +0.066 ns
   * - line and branch coverage
     - 99.3%, 98.0%
     - 99.3%, 98.1%
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 28 of 30 (one more proved equivalent), 19 of 20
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

Against the runs on 649fed9 the partition is 0.15 ns slower in setup (its
worst path moved from the stream parser to a status counter) and the top's
drop rose from 0.156% to 0.257%, all within their limits.

Surviving mutants
-----------------

The partition's mutant 105 (the FIFO refreshing its full code on idle
clocks), which survived before, is now caught by the lane reset run's
full-rate lines. These survive, each for the reason given; the reasons are
our reading of each mutant against the RTL and the specification, not a
proof.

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
     - during a lane reset it shifts in zeros from the descrambler; a stale word survives only a reset pulse with no lane 0 edge, and must then be the newest BS of a word
   * - partition 29
     - the unpacker's write pointer is never reset
     - accept stays low for at least two lane clocks after the release, and the pointer's next value is 0 whenever accept is low
   * - partition 98
     - rate recovery captures whether or not its handshake was acknowledged
     - the held values cannot change between the request and the fall of the synchronized request, so a second capture loads the same values
   * - partition 102
     - a second BE in one line is taken as a line header again
     - a compliant stream has one BE a line, and the interface gives no outcome for a second one
   * - top 11
     - one bit of lane 1's descrambler seed key inverted
     - it changes only lane 1's symbol right after an SR, which is the VB-ID, and the parser reads the VB-ID from lane 0 only
   * - top 13
     - the line reader's parity check stuck at 0
     - no run corrupts a RAM word; the interface gives no way to write a word with bad parity, and the sign-off command's design check refuses a bench that reaches inside the design
   * - top 95
     - the elastic buffer's read-running synchronizer is never reset
     - in the functional mode the state is the same from the first lane edge after the reset; it differs only in test mode with a core reset pulse that holds no clock edge
