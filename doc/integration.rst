Yamdrok-MSO integration notes
=============================

The block is delivered as the hardened top level ``mso_top``, which holds its
four ``mso_segment`` partitions and its 16 line SRAMs. Chip integration
places it as one macro on the south edge of the timing controller, beside the
column-driver transmitters that its scanout ports feed. These notes give what
the chip needs from the block and what it must provide in return. The
behaviour at the ports and registers is in *Yamdrok-MSO interface*, and the
clocking and floorplan in *Yamdrok-MSO specification*, sections *Clocks and
modes* and *Floorplan*.

Hand-off views
--------------

``make handoff`` collects the views of both levels from the final layouts
into ``build/handoff/mso_top/`` and ``build/handoff/mso_segment/``, with a
``SHA1SUMS`` file in each. The partition's views are needed only to time or
simulate the block flat.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - final layout; the top's holds the partitions' and the SRAMs' layouts
   * - ``LEVEL.lef``
     - abstract with pins, supply straps and obstructions
   * - ``LEVEL.v``
     - final netlist with scan and clock trees, filler cells included
   * - ``LEVEL.spef``
     - parasitics of the final layout, from the kit's nominal extraction rules
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the block's own constraints for its two modes
   * - ``LEVEL_func_CORNER.lib``, ``LEVEL_shift_CORNER.lib``
     - timing views for each mode at the slow, typical and fast corners

Each timing view is written in a session with one corner loaded, from the
mode's constraints without their driving cells, so that its arcs carry
neither another corner's delays nor the block's assumed input drive. The
views were computed with the nominal parasitics at every corner. The
sign-off runs extract their own slow and fast parasitics (nominal
capacitance times 1.12 and 0.88) and time the layout flat, so the views are
close to, but not the same as, the sign-off timing. The timing models leave
out the block's internal exceptions (the ``set_max_delay`` bounds between
its clocks, which cover the Gray buses, and those from its resets), so arcs
through such paths can be tighter than the block's own constraints.

A hardened block has one timing view a mode. Time the chip's ``func`` mode
with the ``func`` views and its shift mode with the ``shift`` views. In the
``shift`` views only ``scan_clk`` is a clock pin, because every register of
the block then shifts on it.

Outline and pins
----------------

The block is 3,768.96 um by 1,685.88 um (the final layout's ``DIEAREA``).
The abstract closes Metal1 to TopMetal2 over the whole outline, so
chip-level routing must go round the block.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
   * - link A and link B lanes (``rxa_*``, ``rxb_*``), west to east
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

Each lane's clock pin sits in the middle of its data pins. The scanout ports
leave from their output registers at the south end of each cluster's
channel.

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V. Its grid ends in
TopMetal2 straps across the whole width, which the chip's grid must feed
along their length. The static drop that the sign-off runs report (0.257% at
the top and 0.096% inside a partition, in the whole runs on commit 587b798)
assumes a feed on every TopMetal2 strap, so the chip's own drop to those
straps adds to it. The block's power on the workload at the typical corner
is 175.3 mW with its four partitions (same runs).

The hand-off GDS of each level is the filled one (``6_filled.gds``), with the
block's own fill on the kit's fill datatype: Metal1 to Metal4 inside the
partition, and at the top Metal1 to Metal4 outside the partitions and RAMs
and Metal5, TopMetal1 and TopMetal2 everywhere. The top's GDS holds the
filled partition. The whole sign-off runs on commit 587b798 checked the
filled GDS of both levels, with the kit's density rules at the top (run
records *Metal density of the final GDS* and *Whole sign-off runs on the
filled GDS*). The top's GDS also carries Activ fill outside the
partitions and RAMs, which keeps 1.5 um inside the block's outline, since
its neighbours are not known. Its Activ density is 37.12% against at least
35% in the kit's density deck (record *Metal density of the final GDS*,
section *Activ fill*), where it was 35.09% without the Activ fill.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``core_clk``
     - 7.692 ns
     - display PLL, 130 MHz
   * - ``cfg_clk``
     - 15.384 ns
     - ``core_clk`` divided by two outside the block, rising edges aligned at the pins
   * - ``rxa_l0_clk`` to ``rxb_l3_clk``
     - 7.407 ns
     - recovered lane clocks, asynchronous to ``core_clk`` and to one another
   * - ``scan_clk``
     - 40 ns
     - tester, shift mode only

The block times ``cfg_clk`` as synchronous to ``core_clk``, so the chip must
keep their rising edges aligned at the block's pins within the clock
uncertainty. Core insertion inside the block is 2.244 ns at the slow corner
(record *Flat reports of the routed levels*, on commit dd3e879); the chip balances the two
clocks to the pins, not beyond them.

Port timing
-----------

The budgets below are the block's. A budget ``against the mean`` counts from
the mean clock arrival at the block's registers, a budget ``against the pin``
from the clock at the pin.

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

The resets ``core_rst_n``, ``cfg_rst_n``, ``rxa_rst_n`` and ``rxb_rst_n``
are asserted asynchronously and released through a reset synchronizer in
each domain, and carry only a ``set_max_delay`` bound.

Test
----

The block has 20 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to
15 run through the partitions (four each, 1,330 or 1,331 registers) and
chains 16 to 19 through the top (1,023 or 1,024). Shift with ``test_mode`` and
``scan_en`` high, every reset held high and ``scan_clk`` at 25 MHz at most. The
falling-edge scanout registers stand at the head of chain 16, and each change
of clock domain along a chain has a lockup latch, which adds no shift cycle.
The chain reports are ``reports/scan_chains.txt`` in each level's build
folder, and ``make scan-sim`` shifts a pattern through all 20 chains of the
final netlists.

The capture cycle (``test_mode`` high, ``scan_en`` low) is timed only flat,
by ``make flat-timing``, and not by either sign-off mode.

``scan_en`` is constant in both sign-off modes, and its changes are timed
flat in the capture analysis of ``make flat-timing``. The tester may change
it, like every other input in test, 0 to 10 ns after a rising edge of
``scan_clk``, counted from the mean clock arrival at the registers (2.21 ns
after the edge at the pin at the slow corner and 0.90 ns at the fast one).
The falling-edge scanout registers take the new value at the falling edge
of the same pulse and every other register at the next rising edge, so a
capture cycle with ``scan_en`` low runs from a falling edge to the rising
edge after it. The placement stage gives ``scan_en`` a buffer tree of fanout
eight, 14 levels deep at the top and 12 in each partition once repair has
sized its leaves. At the slow corner a change settles at the last of the
25,863 scan enable pins 13.2 ns after the port, with the 5% derate. That
leaves 0.98 ns of setup slack at the falling-edge registers, 20 ns after
the edge, and 15.6 ns at the partitions' registers (run record *Scan enable
in the flat capture analysis*).

SRAMs
-----

The 16 line SRAMs are the kit's ``RM_IHPSG13_1P_512x64_c2_bm_bist``. Their
BIST ports are tied off and ``A_DLY`` is tied high, as the datasheet asks.
The block gives no access to the SRAMs' BIST, so memory test must use the
functional path.
