First full flow at the frozen plan
==================================

``make all`` from a clean build folder, 8 threads, RTL at commit 916f643
(``ELASTIC_ENTRIES`` 30, ``LOCK_DELAY`` capped at 12), both levels from
synthesis to GDS with the partition's LEF and its timing views at three
corners. The partition takes about a minute from floorplan to views, the top
about ten.

Outlines and utilization
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Placed utilization
     - Target
   * - ``mso_segment``
     - 434.88 x 1650.00
     - 70.3% of 0.694 mm2
     - 68%
   * - ``mso_top``
     - 3765.60 x 1685.88
     - 44.8% of 0.959 mm2 free core area
     - 62%

The floorplan check (``scripts/check_floorplan.tcl``) passes every item at
the partition. At the top it passes pin order and sides, partition order and
channels (20.2 um), RAM orientation and clusters, layers and chains, and
leaves utilization open: the RAM clusters and partitions fix the outline, and
the top holds about 12,400 cells where the plan expected 22,000.

Placed timing
-------------

At the partition, placed setup is met at the slow corner with scan flops,
clock gates, 5% derates and uncertainty, and five fast-corner hold paths miss
by at most 5 ps before the tree. At the top the only placed setup misses are
recovery checks from the core reset synchronizer, whose net is not buffered
until the tree stage:

.. code-block:: text

   -3.69 u_core_reset_sync.sync_out$_DFF_PN0_ segment_status_data[10]$_DFF_PP0_  (recovery)
   -3.16 u_core_reset_sync.sync_out$_DFF_PN0_ g_segment[0].u_line_ram_select.ram_write_data[31]$_DFF_PP0_  (recovery)
    0.34 g_segment[0].g_ram[3].u_line_ram.u_sram g_segment[0].g_ram[3].u_line_ram.read_data[0]$_DFF_PP0_

The worst data path, the SRAM read into its capture register, keeps 0.34 ns
(4.4% of the period) at placement, in line with the specification's budget.

Routed timing
-------------

After the trees, repair and detailed routing, both levels meet setup and hold
at both corners in both modes in the flow's timing, and the router leaves no
DRC marker. The top's global route still reports 8,329 congested cells after
its repair passes, most of them at the north edge above the vertical channel,
where the AXI and status pins enter. The detailed router resolved them, but
the margin there is thin. Spreading those pins along the north edge was not
tried, and the congestion is still listed as open in the README.

Clocks, from the flow's flat report of the earlier run on commit d54521c:
core insertion 2.03 to 2.65 ns with 0.62 ns of skew including the RAMs (0.37
ns among flops), each RAM clock 0.33 to 0.52 ns early on its capture
register's branch, the configuration tree at 2.56 ns, and lane insertion 2.08
to 2.20 ns, within the 2.7 ns limit but above the planned 1.2 to 2.0 ns.

Not run here: the sign-off command's own timing, DRC and LVS on this build
(see the record *Sign-off trial on the first routed layouts* for the earlier one).
