Floorplan trial: narrower cluster channels
==========================================

The top's utilization is 44.8% of its free core area against the 62% target,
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
channels, and did not try widths between 48 and 80 um. The committed
floorplan keeps the plan's 80 um channels, and the utilization item stays
open in ``signoff/pending``. Reaching 62% would need about 0.27 mm² less
free area, which is about 40 um off every cluster channel.
