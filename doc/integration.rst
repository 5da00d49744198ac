Yamdrok-MSO integration notes
=============================

The block is delivered as the hardened top level ``mso_top``, which holds its
four ``mso_segment`` partitions and its 16 line SRAMs. Chip integration
places it as one macro on the south edge of the timing controller, beside the
column-driver transmitters that its scanout ports feed. These notes give what
the chip must provide and what it may assume. The behaviour at the ports and
registers is in *Yamdrok-MSO interface*, and the clocking and floorplan in
*Yamdrok-MSO specification*, sections *Clocks and modes* and *Floorplan*.
The figures below name the run that gave them (record *Release run from a
clean checkout*).

Hand-off views
--------------

``make handoff`` collects the views of both levels from the final layouts
into ``build/handoff/mso_top/`` and ``build/handoff/mso_segment/``, with a
``SHA1SUMS`` file in each. The chip times and checks the block with the top's
views alone; the partition's views are needed only to time or simulate the
block flat.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - filled final layout; the top's holds the partitions' and the SRAMs' layouts
   * - ``LEVEL.lef``
     - abstract with pins, supply straps and obstructions
   * - ``LEVEL.v``
     - final netlist with scan and clock trees, filler cells included
   * - ``LEVEL_CORNER.spef``
     - parasitics of the final layout at the slow, typical and fast corner
   * - ``LEVEL.MODE.CORNER.sdc``
     - stand-alone constraints of each mode (``func``, ``shift``) and corner
   * - ``LEVEL_MODE_CORNER.lib``
     - timing views of each mode at the slow, typical and fast corners

The parasitics are extracted as the sign-off extracts them: the kit's
nominal rules, with the capacitance scaled by 1.12 at the slow corner and
0.88 at the fast one. Each timing view is written in a session with one
corner and one mode loaded, from that corner's parasitics and the mode's
constraints without their driving cells. The views leave out the block's
internal exceptions (the ``set_max_delay`` bounds between its clocks, which
cover the Gray buses, and those from its resets), so arcs through such paths
can be tighter than the block's own constraints.

The constraints need nothing but the hand-off folder and the kit. Their
port budgets are plain delays, resolved for each corner from the block's own
constraints, which count some budgets from the mean clock arrival at the
block's registers. Each exception keeps its reason as a comment. ``make
handoff`` reads every file back in a fresh session with the hand-off
netlist, parasitics and views and the kit's libraries, and fails on an
error, a name that matches nothing or a port without a delay or exception
(record *Hand-off constraints*).

A hardened block has one timing view a mode. Time the chip's ``func`` mode
with the ``func`` views and its shift mode with the ``shift`` views. In the
``shift`` views only ``scan_clk`` is a clock pin, because every register of
the block then shifts on it.

The top's functional views were compared with flat timing of the same
layout, port group by port group, with every port delay at 0 ns (record
*Timing views by corner*, on the layout of 1f53698). With each corner's own
parasitics the views agree with flat timing within 4 ps on every port at the
slow and fast corners. Views computed from the nominal parasitics, as before
release 1.0, were off by up to 0.214 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Arc
     - Flat, slow (ns)
     - View less flat, slow
     - Flat, fast (ns)
     - View less flat, fast
   * - link A data in
     - setup, hold
     - 2.183, 1.439
     - -0.002, +0.002
     - 0.810, 0.612
     - -0.001, +0.002
   * - link B data in
     - setup, hold
     - 1.251, 1.401
     - -0.002, +0.002
     - 0.514, 0.593
     - -0.001, +0.002
   * - scanout out
     - latest, earliest
     - 7.209, 6.424
     - +0.001, -0.003
     - 5.268, 4.985
     - +0.002, -0.001
   * - AXI in
     - setup, hold
     - 0.236, 1.247
     - +0.004, -0.000
     - -0.002, 0.521
     - +0.003, +0.000
   * - AXI out
     - latest, earliest
     - 4.229, 3.132
     - +0.002, -0.003
     - 1.682, 1.292
     - +0.001, -0.001
   * - status out
     - latest, earliest
     - 4.379, 2.817
     - +0.002, -0.002
     - 1.742, 1.176
     - +0.001, -0.001

An input's setup and hold are the time that data must be at the pin before
and after its clock's edge there, and an output's latest and earliest times
are when it changes after the rising edge of its clock at the pin. The
shift and typical views were not compared.

Outline, pins and keep-outs
---------------------------

The block is 3,782.88 um by 1,685.88 um (the final layout's ``DIEAREA``), with its long
edge on the south side. The abstract closes Metal1 to TopMetal2 over the
whole outline, so chip-level routing must go round the block and no chip
wire or cell may enter it. Inside, the block routes signals on Metal2 to
Metal5 and its supply on TopMetal1 and TopMetal2.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
   * - link A and link B lanes (``rxa_*``, ``rxb_*``), west to east, each lane's clock in the middle of its 40 data pins
     - south, under the partitions
     - Metal2
   * - scanout ports ``so0_*`` to ``so3_*``
     - south, under the RAM clusters
     - Metal2
   * - AXI, status, clocks, resets, test
     - north, over the vertical channel
     - Metal2
   * - ``VDD``, ``VSS``
     - horizontal straps across the block
     - TopMetal2

The scanout ports leave from their output registers at the south end of
each cluster's channel, so the column-driver transmitters should sit right
below them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source and what the block assumes
   * - ``core_clk``
     - 7.692 ns
     - display PLL, 130 MHz
   * - ``cfg_clk``
     - 15.384 ns
     - ``core_clk`` divided by two outside the block, rising edges aligned with ``core_clk`` at the pins
   * - ``rxa_l0_clk`` to ``rxb_l3_clk``
     - 7.407 ns at most
     - recovered lane clocks, 135 MHz at most with up to 0.5% triangular down-spread at 30 to 33 kHz, asynchronous to ``core_clk`` and to one another
   * - ``scan_clk``
     - 40 ns
     - tester, test only

The block times ``cfg_clk`` as synchronous to ``core_clk``, so the chip must
keep their rising edges aligned at the block's pins within the clock
uncertainty (0.05 ns for hold). Inside the block the core clock reaches its
registers at most 2.406 ns after the pin at the slow corner, with 0.528 ns
of skew across both levels, and the config registers 2.214 to 2.231 ns after
it (flat clock report of the release run, on the sign-off's extraction); the chip balances the two clocks to the pins,
not beyond them.

Each lane's data changes 2.0 to 3.0 ns after its own clock's edge at the
pins. The lane trees reach the capture registers at most 2.094 ns (lane 0) and
1.627 ns (lane 1) after the pin at the slow corner (same report), and the specification's section *Lane input hold
window* derives the hold margin from them. The lane clocks may carry the
down-spread above: the block tracks the line period to the symbol and keeps
a margin to about 1.1% spread (specification, *Line period under spread*).

Resets
------

``core_rst_n``, ``cfg_rst_n``, ``rxa_rst_n`` and ``rxb_rst_n`` are active low
and may be asserted at any time, asynchronously. Each is released through a
reset synchronizer in every domain that it resets, so the chip needs no
order between them and no clock during assertion, but a clock must run for
the release to take effect (two edges of each clock that a reset serves).
At power-up, hold all four low until the clocks run. A reset of one link's
lanes affects only that link's segments, and ``core_rst_n`` or
``cfg_rst_n`` alone neither loses nor invents an AXI access. The resets
carry only a ``set_max_delay`` bound of 6.0 ns from the pin. While
``test_mode`` is high the synchronizers are bypassed, so in test the tester
drives the resets directly.

Port timing
-----------

The budgets below are the block's, and the hand-off constraints hold them
as plain delays for each corner. A budget counted against the mean runs from
the mean clock arrival at the block's registers, and one against the pin
from the clock's edge at the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min and max
     - Output delay, min and max
     - Counted
   * - ``rx*_data*``
     - the lane's clock
     - 2.0, 3.0 ns
     -
     - against the pin
   * - ``so*``
     - ``core_clk``
     -
     - -2.8, 1.1 ns
     - against the mean
   * - ``axi_*``
     - ``cfg_clk``
     - 0.0, 7.7 ns
     - 0.0, 7.7 ns
     - against the mean
   * - ``sts_*``
     - ``core_clk``
     -
     - 0.0, 3.8 ns
     - against the mean
   * - every port, shift mode
     - ``scan_clk``
     - 0.0, 10.0 ns
     - 0.0, 10.0 ns
     - against the mean

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V. Its grid ends in
TopMetal2 straps, 4.0 um wide on a 60 um pitch across the whole width, which
the chip's grid must feed along their length. The static IR-drop budget of
3% is split as 2.0% at the top and 1.0% inside a partition, because the two
add. The sign-off runs of the release run report 0.201% at the top and 0.095%
inside a partition, with ideal supplies on the straps, so the chip's own
drop to the straps adds to it. The block draws 182.1 mW with its four
partitions on the workload at the typical corner (same run).

The hand-off GDS of each level is the filled one, with the block's own fill
on the kit's fill datatype: Metal1 to Metal4 inside the partition, and at
the top Metal1 to Metal4 outside the partitions and RAMs and Metal5,
TopMetal1 and TopMetal2 everywhere. The top's GDS also carries Activ fill
outside the partitions and RAMs, which keeps 1.5 um inside the block's
outline, since its neighbours are not known (record *Metal density of the
final GDS*).

Test
----

The block has 20 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to
15 run through the partitions (four each, 1,338 registers) and chains
16 to 19 through the top (1,039 or 1,040). Shift with ``test_mode`` and
``scan_en`` high, every reset held high and ``scan_clk`` at 25 MHz at most.
The falling-edge scanout registers stand at the head of chain 16, and each
change of clock domain along a chain has a lockup latch, which adds no shift
cycle. The chain reports are ``reports/scan_chains.txt`` in each level's
build folder, and ``make scan-sim`` shifts a pattern through all 20 chains
of the final netlists.

A capture cycle has ``test_mode`` high and ``scan_en`` low. Every domain
then runs on ``scan_clk``, and the cycle is timed flat across both levels by
``make flat-timing``, not by either sign-off mode.

``scan_en`` is constant in both sign-off modes, and its changes are timed
flat in the capture analysis of ``make flat-timing``. The tester may change
it, like every other input in test, 0 to 10 ns after a rising edge of
``scan_clk``, counted from the mean clock arrival at the registers. The
falling-edge scanout registers take the new value at the falling edge of the
same pulse and every other register at the next rising edge, so a capture
cycle with ``scan_en`` low runs from a falling edge to the rising edge after
it. ``scan_en`` reaches every scan enable pin through a buffer tree of
fanout eight in each level (record *Scan enable in the flat capture
analysis*). The tree is built at placement and held from repair from then
on, so it keeps its shape. In the release run it settles 6.19 ns after the
port at the slow corner, and the falling-edge scanout registers meet setup
with 5.61 ns to spare; hold keeps 0.385 ns at the fast corner.

SRAMs
-----

The 16 line SRAMs are the kit's ``RM_IHPSG13_1P_512x64_c2_bm_bist``. Their
BIST ports are tied off and ``A_DLY`` is tied high, as the datasheet asks.
The block gives no access to the SRAMs' BIST, so memory test must use the
functional path.
