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

Activ fill
----------

The top's Activ density of 35.09% left almost nothing over the kit's
minimum of 35% (AFil.g), as the fill script added no Activ. It now has an
Activ pass, which puts Activ:filler on the fill datatype (layer 1,
datatype 22), and ``make fill`` runs it on the top alone, outside the
partitions' and RAMs' outlines. The partition's own Activ (37.9%) is left
as it is. The rule values are read from the kit's tables and its extra
deck at run time, as for the metals.

There is little free ground for Activ at the top. The filler cells of the
rows carry Activ and GatPoly, so the rows take no fill, and what is left
are strips of a few um along the outline, beside the rows and around the
RAMs, about 3% of the top's area. The kit's 3.4 um box would cover less
than half of such a strip, so it is placed only where four rows and
columns of it fit, and the strips take boxes from the greatest width
(AFil.a, 5 um) down to the least (AFil.a1, 1 um), in both directions, at
the least space of 0.42 um (AFil.b). Each box keeps AFil.c1 from Activ,
AFil.c from Cont and GatPoly, AFil.e from TRANS and AFil.d from either side
of NWell and nBuLay edges, and none goes into PWell:block or within AFil.i
of it, so AFil.j never applies. The outline keeps the widest of these
(1.5 um), since the block's neighbours are not known. The kit's table also
holds an AFil_b of 1.0 um, which no deck reads. With it as the space the
top would have reached only 36.8%. The rules ask for no GatPoly filler
with the Activ filler (GFil.j only bounds a GatPoly filler that covers
Activ filler), and GatPoly meets GFil.g without one, so none is added.

We ran the script by hand on the layouts of commit f12e0fe with the
Makefile's arguments for the top, on 4 processes, outside the build
folder. The whole fill of the top took 6.3 minutes, against 6.9 minutes on
8 processes for the metals alone in ``make fill``, because the free area of
each tile is now worked out once per box space instead of once per box.
The metal passes are unchanged: every metal fill box of the top lies where
``make fill`` without the Activ pass put it, layer by layer. The kit's DRC
script with only the density rules (``--density_only``) gave these figures
for the top before and after the Activ pass, with no density marker in
either run, the 800 um windows of AFil.g2 and AFil.g3 included::

   Activ      Density % = 35.09%  [Min = 35.00%,  Max = 55.00%]
   Activ      Density % = 37.12%  [Min = 35.00%,  Max = 55.00%]

.. list-table::
   :header-rows: 1

   * - Layer
     - Before
     - After
     - Rule
   * - Activ
     - 35.09%
     - 37.12%
     - 35% to 55%
   * - GatPoly
     - 19.68%
     - 19.68%
     - at least 15%
   * - Metal1
     - 44.32%
     - 44.32%
     - 35% to 60%
   * - Metal2
     - 37.48%
     - 37.48%
     - 35% to 60%
   * - Metal3
     - 39.81%
     - 39.81%
     - 35% to 60%
   * - Metal4
     - 45.48%
     - 45.48%
     - 35% to 60%
   * - Metal5
     - 50.01%
     - 50.01%
     - 35% to 60%
   * - TopMetal1
     - 29.86%
     - 29.86%
     - 25% to 70%
   * - TopMetal2
     - 36.92%
     - 36.92%
     - 25% to 70%

The density runs were given 1 thread before and 2 after, not 4, as they
shared the machine with the full DRC below, and took 17 and 11 minutes.

The kit's full DRC with its extra deck (``--mp=4 --density_thr=1
--no_density``, density being run on its own above) took 71 minutes on
the filled top, most of it in the extra deck. Every Activ and GatPoly
filler rule of both decks passed, and the one rule with markers was the
grid check of Metal1 pins, which flags the RAMs' pins::

   Rule AFil.a1: 0 error(s)
   Rule AFil.b: 0 error(s)
   Violated rules are : {'metal1_pin_Offgrid'}

The same grid table on the GDS without Activ fill gave the same 16,384
markers in 7 minutes, so the Activ pass adds none. The rest of the full
DRC was not run on that GDS. To see the Activ rules fail, we cut a
60 x 40 um corner out of the filled top and added two Activ:filler boxes,
one 0.6 um wide and one 0.2 um from a row's Activ and 0.27 um from its
Cont. The full DRC of that piece, against the same piece without the two
boxes, gained one AFil.a1 marker, one AFil.c1 marker and 19 AFil.c
markers, and nothing else. The cut itself makes many other markers at its
edges in both. The scratch piece was not kept.

These runs used the script by hand, outside the build folder, and not the
sign-off command.

The release run on commit c50ad93 (record *Release run from a clean
checkout*) built the same filled top through ``make fill`` and its DRC read
37.12% of Activ again, under the release bars, which leave out the kit's
extra rules and with them the AFil and GFil rules. We then ran the sign-off
command's DRC alone on that GDS without the release bars, on 4 cores, in
20 minutes::

   PASS  drc          3 of 3 items passed, 1178 s
   deck: ran 862 KLayout rules, density

Full deck on the layouts with the scan enable tree
--------------------------------------------------

The release run on commit d739256 built new layouts (record *Scan shift on
the final netlists*, section *Scan enable network*) and filled them through
``make fill``. We ran the sign-off command's DRC alone, without the release
bars, on both levels of that run's build, on 4 cores:

.. code-block:: text

   mso_segment  PASS  drc  3 of 3 items passed, 432 s    deck: ran 862 KLayout rules
   mso_top      PASS  drc  3 of 3 items passed, 1250 s   deck: ran 862 KLayout rules, density

The partition's run does not judge density, which the top's run covers.
No whole sign-off run without the release bars has read these GDS files.
