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
Metal1 to Metal4. Neither level is filled, so the block does not meet the
kit's density rules as delivered. This stays open, and chip integration has
to fill the block's area.
