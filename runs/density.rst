Metal density of the final GDS
==============================

The sign-off command's DRC runs the kit's deck without its density rules,
and says so ("density was not checked"). We ran the kit's DRC script with
only the density rules on the final GDS of each level, on the layouts of
commit 474fe1c (the layouts of the RTL freeze), with 4 threads::

   run_drc.py --path=build/mso_segment/6_final.gds --topcell=mso_segment
              --density_only --density_thr=4

and the same on ``build/mso_top/6_final.gds``, which holds the partitions'
GDS. The partition's run took 60 s and the top's 532 s. Both failed on the
global minimum density of every metal layer, and the top also on the
minimum of 25% of Metal2 to Metal5 in every 800 x 800 um window (M2Fil.h to
M5Fil.h, with 17, 16, 16 and 36 markers):

.. list-table::
   :header-rows: 1

   * - Layer
     - Partition
     - Top
     - Rule
   * - Activ
     - 37.94%
     - 35.15%
     - 35% to 55%
   * - GatPoly
     - 19.66%
     - 19.64%
     - at least 15%
   * - Metal1
     - 33.71%
     - 33.50%
     - 35% to 60% (M1.j)
   * - Metal2
     - 9.86%
     - 21.31%
     - 35% to 60% (M2.j)
   * - Metal3
     - 13.57%
     - 23.43%
     - 35% to 60% (M3.j)
   * - Metal4
     - 9.41%
     - 26.02%
     - 35% to 60% (M4.j)
   * - Metal5
     - 0.61%
     - 4.99%
     - 35% to 60% (M5.j)
   * - TopMetal1
     - 8.52%
     - 11.57%
     - 25% to 70% (TM1.c)
   * - TopMetal2
     - 0.00%
     - 13.04%
     - 25% to 70% (TM2.c)

The layouts carry filler cells but no metal fill: the flow has no fill step.
We ran the kit's fill script on the top's final GDS with its metal and top
metal fill on and its Activ fill off (Activ and GatPoly already pass), in
KLayout's batch mode. It ran for 6 minutes, printed its steps for Metal1 to
Metal5, and wrote a GDS of exactly the input's size with no shape on the fill
datatype, and the density run on it gave the figures above again. The script
fills the hole of the seal ring's layer (``EdgeSeal``), less keep-outs around
existing metal, so on a block without a seal ring it has nowhere to fill. In
this kit the metal fill is therefore a step for the chip, inside its seal
ring, after the block's GDS is placed in it.

The partition leaves Metal5 and the top metals to the top, which routes
across it there, so a fill of its own could only cover Activ, GatPoly and
Metal1 to Metal4. Before our own fill script (next section), neither level
was filled, so the block did not meet the kit's density rules.

Own fill script
---------------

``flow/fill.py`` is our own fill of a level's final GDS in KLayout's Python
module, and ``make fill`` runs it on both levels into ``6_filled.gds``,
beside the unfilled ``6_final.gds``, which the sign-off runs read until
commit 16f6162. It reads
the rule values from the kit's decks at run time and puts the fill on the
fill datatype (22). Metal1 to Metal5 take the kit's 5 x 2 um box where the
ground is open and then smaller boxes, down to the least width (MFil.a1),
at the least space (MFil.b) into the gaps between wires, each kept MFil.c
from the layer's shapes and MFil.d from transistors; the kit's box alone
left the partition's Metal2 at 28%. TopMetal1 and TopMetal2 take the kit's
5 x 10 um box under their TM1Fil and TM2Fil rules. The partition fills
Metal1 to Metal4. The top takes the filled partition in place of its own
copy, fills Metal1 to Metal4 outside the partitions' and RAMs' outlines and
Metal5, TopMetal1 and TopMetal2 everywhere.

A trial on the layouts of commit f9a1f34 (the RTL of 89ed052), with the
kit's density deck (``--density_only``), on 4 processes, took 2.3 minutes
for the partition and 12.7 for the top:

.. list-table::
   :header-rows: 1

   * - Layer
     - Partition filled
     - Top filled
     - Rule
   * - Activ
     - 37.85%
     - 35.14%
     - 35% to 55%
   * - Metal1
     - 46.60%
     - 44.28%
     - 35% to 60%
   * - Metal2
     - 37.16%
     - 37.36%
     - 35% to 60%
   * - Metal3
     - 37.21%
     - 39.79%
     - 35% to 60%
   * - Metal4
     - 45.08%
     - 45.37%
     - 35% to 60%
   * - Metal5
     - 0.61% (left to the top)
     - 50.06%
     - 35% to 60%
   * - TopMetal1
     - 8.50% (left to the top)
     - 29.86%
     - 25% to 70%
   * - TopMetal2
     - 0.00% (left to the top)
     - 36.92%
     - 25% to 70%

The filled top had no density marker, the 800 um window rules included.
``make fill`` on the signed-off layouts of commit dd3e879, by the script's
own measure, brought the top from 39.3%, 33.4%, 33.9%, 41.9%, 4.5%, 11.7% and
13.0% to 44.3%, 37.5%, 39.8%, 45.5%, 50.0%, 29.9% and 36.9% on Metal1 to
TopMetal2, in 1.5 minutes for the partition and 12.4 for the top, on 4
processes; the density deck was not run on those.
With the sign-off command's ``--only drc,lvs`` on trial configurations that
pointed at the filled GDS, the filled partition passed LVS (9 of 9) and DRC
(3 of 3) with the kit's full deck, which checks the fill rules, density
aside; with density on, it failed only M5.j, TM1.c and TM2.c, the layers it
leaves to the top. The filled top's trial was not finished: its LVS ended
in an error because the trial's partition GDS lay outside the project, so
the command had no clean report for it, and its DRC was stopped before the
metal and fill rules had run. We then ran the same checks on the filled GDS of ``make fill`` from the
layouts of commit dd3e879, with trial configurations outside the project
that differ from the project's only in pointing at the filled GDS and, at
the top, in ``density = true``. The filled partition passed LVS (9 of 9) and
DRC (3 of 3, density not checked) in 5 minutes, into the build's sign-off
folder where the top looks for it. The filled top then passed LVS (11 of 11,
59,481 instances) and DRC (3 of 3, "ran 862 KLayout rules, density") in 24
minutes, with the partitions and RAMs as checked black boxes. These are
``--only drc,lvs`` runs, not whole runs, and the project's configurations
still sign off the unfilled GDS, so the fill is not signed off; the filled
GDS is offered to chip integration with these results. The Activ density of the top
in that run (35.14% against 35%) has almost no margin, and the script adds
no Activ fill. The whole run on commit 587b798 read 35.09%.

Since commit 16f6162 the sign-off configurations read the filled GDS of
both levels, with ``density = true`` at the top, and ``make all`` writes
them. The whole runs on commit 587b798 passed with them (record *Whole
sign-off runs on the filled GDS*): the partition's DRC without density
(3 of 3) and LVS (9 of 9), and the top's DRC with density (3 of 3, "ran 862
KLayout rules, density") and LVS (11 of 11). The fill is signed off from
that commit on.
