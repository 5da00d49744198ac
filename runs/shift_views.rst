Shift-mode views of the partition at the top
============================================

Until commit 649fed9 the top's whole sign-off run ended OPEN on one item,
``constrained:clock/shift``. The top read the partition through one timing
view a corner, written from the partition's functional constraints. In that
view ``core_clk`` and ``lane0_clk`` are the partition's clock pins, and the
top's shift constraints put no clock on them, because inside the partition
every register then shifts on ``scan_clk`` through the partition's own clock
muxes. We had listed the item as a limit of the sign-off command, since it
takes a macro's Liberty by corner and not by mode.

That reading was wrong. The command lets each mode name its own corners and
takes a macro's Liberty by corner name, so two more corners give the shift
mode views of its own. The fix has three parts:

* ``flow/views.tcl`` writes the partition's views for both modes, each mode
  and corner in a session of its own, from the mode's constraints without
  their driving cells. In the shift views ``scan_clk`` is the only clock pin.
* ``signoff/mso_top.toml`` lists the kit's three corners and, for the shift
  mode alone, the slow and fast ones again as ``slow_1p08V_125C_rcmax`` and
  ``fast_1p32V_m40C_rcmin``. These are the same libraries with the same RC;
  the command's ``corners`` check accepted them as a slow corner with max RC
  and a fast one with min RC.
* The partition's entry gives the functional views for the first three
  corners and the shift views for the other two.

The layouts did not change. The functional views came out byte for byte the
same as before.

Whole runs on commit 649fed9
----------------------------

Both levels ran in full (signoff 1.6d, 8 cores, with ``--record``) from a
checkout of 649fed9 whose build folder ``make all`` had brought up to date.
Only the partition's shift views were new. The partition took 15 minutes and
gave the figures of the runs on 474fe1c. The top took 19 minutes.

.. code-block:: text

   SIGNOFF PASS mso_segment: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   PASS  constrained  19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      14 of 14 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS mso_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Top, item
     - 474fe1c
     - 649fed9
   * - ``constrained:clock/shift``
     - 8 clock pins without a clock (pending)
     - pass
   * - setup, func, slow
     - +0.631 ns
     - +0.631 ns
   * - hold, func, fast
     - +0.067 ns
     - +0.067 ns
   * - setup, shift, slow
     - not recorded
     - +6.681 ns, ``scan_in[16]`` to a scanout register's scan input
   * - hold, shift, fast
     - not recorded
     - +0.062 ns, ``rxa_l3_data[18]`` to ``u_seg1/lane1_data[18]``
   * - verdict
     - SIGNOFF OPEN
     - SIGNOFF PASS

The shift mode's worst hold path now ends on a partition pin, which the shift
views time against ``scan_clk``; the functional views had given those pins
no check in shift. The shift mode is timed at the slow and fast corners, as
the requirements ask, and no longer at the typical one, so the slack check
has 36 items where it had 39. Coverage (99.3% of lines, 98.1% of branches),
the mutants (28 of 30 and 19 of 20), power (177.2 mW), static drop (0.156%)
and the other figures equal those of 474fe1c.

The top's own layout flow still times its shift mode with the partition's
functional views, since its sessions load one set of views a corner. The
flat shift run of ``make flat-timing``, which reads the partitions'
netlists and not their views, met setup by 6.547 ns and hold by 0.051 ns at
the slow corner on these layouts (run on commit ea47797, with the
partition's extraction from its sign-off run).

Clock-to-output of the views by corner
--------------------------------------

With several corners loaded in one session, a written view can take the
slow corner's delays at every corner, which hides hold misses at the level
above. ``flow/views.tcl`` loads one corner and one mode a session, so each
view should carry its own corner's delays. We read the first output arc of
each view in the build of commit eb553e0, whose final netlists are those of
the sign-off runs on dd3e879 (SHA-1 99fafb96 and 6ff77bd8). The value is the
clock-to-output delay at the smallest slew and load of the table.

.. list-table::
   :header-rows: 1

   * - View
     - Pin
     - Slow
     - Typical
     - Fast
   * - ``mso_segment``, func
     - ``pix_frame_start``
     - 2.360 ns
     - 1.507 ns
     - 1.000 ns
   * - ``mso_segment``, shift
     - ``pix_frame_start``
     - 2.497 ns
     - 1.595 ns
     - 1.067 ns
   * - ``mso_top``, func
     - ``axi_arready``
     - 2.971 ns
     - 1.862 ns
     - 1.247 ns
   * - ``mso_top``, shift
     - ``axi_arready``
     - 4.281 ns
     - 2.662 ns
     - 1.735 ns

The fast views carry about 0.42 of the slow delays, the ratio of the
kit's cell delays between the two corners, so no view took another
corner's delays.
