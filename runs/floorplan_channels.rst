Floorplan trial: narrower cluster channels
==========================================

On the layout of commit e3ddbb2 the top's utilization was 44.8% of its free
core area against the 62% target,
with the cluster channels at the plan's 80 um and the vertical channel at
its 60 um minimum. The top's cells take 0.461 mm² after routing, close to the
plan's estimate, but the free area is 0.958 mm² where the plan expected about
0.75 mm². The die height is set by the partitions, so only the widths can
give area back, and the four cluster channels are the widest of them. We
placed the top once with ``floorplan(cluster_channel)`` at 48 um instead of
80.16 um, on the RTL and partition views of commit e3ddbb2, 4 threads, in a
separate build folder, and stopped at placement.

.. list-table::
   :header-rows: 1

   * - Figure at placement
     - Cluster channel 80.16 um (committed)
     - Cluster channel 48 um (trial)
   * - Die width
     - 3,765.60 um
     - 3,636.48 um
   * - Free area at the floorplan, cells from synthesis
     - 958,368 um², 38.5%
     - 744,414 um², 49.6%
   * - Placer's routing estimate, top 5% vertical, last pass
     - 1.22
     - 1.45
   * - Setup WNS, slow corner, ideal clocks
     - -0.442 ns
     - -22.890 ns
   * - Setup TNS, slow corner
     - -5.5 ns
     - -839.7 ns
   * - Hold, slow and fast corners
     - -0.692 ns, -0.287 ns
     - -0.579 ns, -0.243 ns

The worst trial path runs inside the line aligner, from ``target_line[1]`` to
``target_last``, through eleven NAND and NOR gates that each drive about
0.16 pF at a fanout of 3, which is about a millimetre of wire a gate. The
placed DEFs show where the area went. West of x = 1,750 um, in the 20 um
channels between the partitions and the rows below them, the trial placed
1,878 cells against 1,025 in the committed layout, 16 of them the aligner's
against 7, the farthest at x = 299 um. With less room in the clusters the
placer pushed top logic into the partition channels, far from the rest of
its logic. In the committed floorplan the worst path misses the period by
0.44 ns before clock tree synthesis, and routing closes it.

We did not go on to clock tree synthesis or routing with the narrow
channels, and at first did not try widths between 48 and 80 um (see the
next section). The committed
floorplan keeps the plan's 80 um channels, and the utilization item stays
open in ``signoff/pending``. Reaching 62% would need about 0.27 mm² less
free area, which is about 40 um off every cluster channel.

Channels sized by their logic
-----------------------------

We then measured where the top's cells sit in the routed layout of commit
dd3e879. Each cluster channel held about 76,000 um² of cells (682 scan flops
alone take 47,000 um²) in 73.4 um of rows, about 64% full, while the three
channels between the partitions held about 2,000 um² each in 33,000 um² of
rows, mostly buffers on the partitions' east pins and diodes beside them.
The gaps between the clusters (4.8 um, inside the RAMs' halos) held no rows
at all. So the inner partition channels and the cluster gaps could give
area back for free, and the cluster channels could lose about 13 um before
their rows reach 80%. A lower placement density target would then spread the
clusters' cells out of their channels, which is what broke the 48 um trial,
so the target went from 0.66 to 0.82.

Three trials ran on the RTL of commit 89ed052 and the partition views of the
signed-off partition, in a separate build folder, on 8 threads, through the
top's whole flow:

.. list-table::
   :header-rows: 1

   * - Setting or figure
     - Committed before (dd3e879)
     - Trial 1
     - Trial 2
     - Trial 3 (b4d365d)
   * - Partition channel, cluster channel, cluster gap (um)
     - 20.16, 80.16, 4.8
     - 6.72, 67.2, 0.96
     - 10.56, 64.32, 0.96
     - 10.56, 67.2, 0.96
   * - Strip under the RAMs, rows under the partitions
     - 68.04 um, 3
     - 60.48 um, 3
     - 60.48 um, 2
     - 60.48 um, 2
   * - Core reset synchronizer
     - placed freely
     - placed freely
     - fixed in the south strip between clusters 1 and 2
     - fixed in the middle of the vertical channel
   * - Die (um)
     - 3,768.96 x 1,685.88
     - 3,665.76 x 1,685.88
     - 3,665.28 x 1,682.10
     - 3,676.80 x 1,682.10
   * - Free core area (mm²)
     - 0.958
     - 0.786
     - 0.772
     - 0.791
   * - Utilization at placement, after routing
     - 44.7%, 47.3%
     - 54.7%, 58.4%
     - 56.9%, not routed
     - 55.2%, 59.3%
   * - Setup WNS and TNS after routing and repair (ns)
     - +0.630, 0 (sign-off)
     - -0.098, -3.44
     - -2.180, -3,561 at the route stage's repair
     - +0.288, 0
   * - Hold after routing (ns)
     - +0.066 (sign-off)
     - met
     - met
     - +0.075
   * - Router markers
     - 0
     - 0
     - 319 after 7 passes, stopped
     - 0
   * - Load limits missed after repair
     - 0
     - 2 (``u_seg0/pix_pair[15]``, ``u_seg0/sts_status_data[21]``)
     - 14 drivers within the repair's margin of their limit, at the route stage
     - 0

Trial 1 placed and routed cleanly, but it failed two ways. Its worst path
was the reset release to a falling-edge scanout register of segment 1, half
a period long::

   u_core_reset_sync.sync_out$_DFF_PN0_/CLK (sg13g2_sdfrbp_1)      2.33
   ... 20 buffers, most sg13g2_buf_16 ...
   g_segment[1].u_scanout_formatter.port_data[35]$_DFF_NP0_/RESET_B 5.69
   slack (VIOLATED)                                                 -0.10

At the higher density the placer had put the synchronizer at (2,053, 1,372)
um, in cluster 0's channel, instead of the vertical channel, and the repair
strung its net down that channel and east along the south strip. And with no
rows between the partitions, partition 0's outputs drove 1.4 mm of wire
across the other three to the first place a buffer could stand, over the
partition pins' 0.30 pF limit.

Trial 2 gave the partition channels one column of rows again (10.56 um),
took one more row from under the partitions and 2.9 um from each cluster
channel, and fixed the synchronizer and its test mux in the south strip
between the middle clusters, close to the falling-edge registers. That made
things worse: the reset now had to climb every cluster channel to the RAMs'
read registers, its route-stage repair started at -5.7 ns on their RESET_B
pins, and the global route reached 152% of capacity near (2,477, 922) um, in
the stack gap of cluster 1. We stopped its detailed route with 319 markers
left.

Trial 3 keeps trial 2's partition channels and rows, goes back to 67.2 um
cluster channels, and fixes the synchronizer in the middle of the vertical
channel, where the clock trunk runs and every cluster channel is reached
along the channels. Its route-stage repair started at +0.194 ns, and the
routed layout met setup by 0.288 ns and hold by 0.075 ns in the flow's own
timing, with no load or slew miss and no router marker. Its global route is
still more crowded than before (19,540 gcell edges over their adjusted
capacity by 66,533 tracks, against 11,964 by 28,113 in the committed
layout), and the detailed router needed more passes, but it closed.

Trial 3's floorplan was committed as b4d365d, and a rebuild from that commit
gave the same netlist bit for bit. It did not last, as the next section
tells.

Sign-off of trial 3, and two rebuilds
-------------------------------------

The whole sign-off run of the top on commit 16f6162 (trial 3's layout, with
the fill) passed every check but DRC, which failed one rule, with the kit's
density rules passing::

   FAIL  drc          3 of 4 items passed, 1340 s
   rule/NW.b1: 1560 of '5.1.NW.b1 : Min. PWell width between NWell regions
   (different net) is 1.8 um' at (2766.00, 1632.83) in mso_top ...

Every marker lay at the 0.96 um gaps between neighbouring clusters, where
the east RAM of one cluster faces the west RAM of the next. The RAM's NWell
reaches its outline and 0.225 um beyond it, so two RAMs 0.96 um apart leave
less than the rule's 1.8 um of PWell between wells of different RAMs. The
gaps went back to 4.8 um, as before.

The rebuild with 4.8 um gaps (die 3,688.32 x 1,682.10 um, 53.2% at
placement) met timing in the flow by only 0.006 ns in setup and 0.035 ns in
hold, and left two outputs of partition 0 over their load limit
(``u_seg0/sts_status_data[19]`` at 0.37 pF and ``[31]`` at 0.32 pF, limit
0.30 pF), each driving 1.35 mm of wire to its first buffer in the vertical
channel. The final layout had no row at all between the partitions: the
10.56 um channels left 3.84 um of row inside the halos, and the power grid
removed those pieces because no strap reached them (``PDN-0253 Removing 1317
slivers of rows``). So trial 3 met its load limits by chance, not because
the channels had room for buffers.

We then put the partition channels back to 20.16 um, where rows survive,
and the vertical channel's least width back to 60 um, which keeps the span
between the last partition and the first cluster as before (die 3,717.12 x
1,682.10 um). This build failed in global routing. The route stage's repair
found 395 load and 517 fanout misses on the global routes and inserted 986
buffers, its timing repair started at -4.52 ns on the reset pins of the
write registers, and the incremental route then ended with
``GRT-0232 Routing congestion too high``, up to 619% near (1,930, 1,598) um
at the north end of cluster 0's west RAMs, where 1,407 nets had to cross a
line that 1,024 tracks cross. Trial 3 had placed the same cells at the same
density without this, so the 67.2 um channels at density 0.82 leave the
global router very little margin.

Last, we took trial 3 again with 2.4 um between the clusters, which leaves
1.95 um of PWell between the wells of neighbouring RAMs (die 3,681.12 x
1,682.10 um). It routed cleanly in the flow (setup +0.499 ns, hold +0.080
ns, 54.5% at placement and 58.1% after routing), and the sign-off command's
``--only drc,electrical,slack`` on its filled GDS passed timing (setup
+0.403 ns, hold +0.071 ns) and the load limits, with partition 0's
``sts_status_data[21]`` at 286 of its 300 fF. Its DRC, density included,
failed NW.b1 again, with 3,096 markers, all on PWell strips of the RAMs
beside the 2.4 um gaps (516 at each of six RAM edges). The gaps of 4.8 um
that the plan gives pass the same deck, so the rule needs more than the
1.8 um between the RAMs' wells that we read from it; we did not find out
how much.

.. list-table::
   :header-rows: 1

   * - Build
     - Die (um)
     - Utilization, placed and routed
     - Outcome
   * - trial 3 with the fill, commit 16f6162
     - 3,676.80 x 1,682.10
     - 55.2%, 59.3%
     - whole sign-off run: everything passed but DRC, 1,560 NW.b1 markers
   * - 4.8 um gaps
     - 3,688.32 x 1,682.10
     - 53.2%, 57.6%
     - setup +0.006 ns in the flow, two partition outputs over their load limit
   * - 4.8 um gaps, 20.16 um partition channels
     - 3,717.12 x 1,682.10
     - not placed to the end
     - global route failed (GRT-0232)
   * - 2.4 um gaps
     - 3,681.12 x 1,682.10
     - 54.5%, 58.1%
     - timing and loads passed, DRC failed, 3,096 NW.b1 markers

None of the narrower floorplans passed everything, so the top went back to
the floorplan of commit dd3e879, whose layout a rebuild reproduced bit for
bit (netlist SHA-1 6ff77bd8), and whose whole sign-off on its filled GDS is
recorded in *Whole sign-off runs on the filled GDS*. The utilization stays
at 44.7% at placement and open in ``signoff/pending``. What was not tried:
gaps between 2.4 and 4.8 um, cluster channels between 67.2 and 80.16 um,
partition channels between 10.56 and 20.16 um with a strap placed in each,
and a shorter partition, which would lower the die and take the strips above
the RAM stacks.
