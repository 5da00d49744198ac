Layout check of the routed levels
=================================

CI must fail on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro, an unconnected supply, an unrouted net, a router DRC
violation and negative slack that the open items do not list. The route
gate (``scripts/check_route.tcl``) covered the last two, and ``signoff run
--early`` on each placed level covers the first two: its ``constrained``
check reports ``endpoints/func`` and ``endpoints/shift`` ("0 endpoints are
unconstrained") and its ``sdc`` and ``exceptions`` checks report ``read/func``,
``read/shift`` and ``paths`` ("0 of 13 exceptions match no path in any mode"
at the partition, 0 of 11 at the top), as read in the reports of the CI run
on commit 8677af5. The early run judges these only while the scan chains are
stitched and every block has a timing view, as in our CI, where the chains
are stitched at placement and the partition's views are the routed ones.

Nothing covered the other three, so ``scripts/check_layout.tcl`` now reads
each level's routed DEF in OpenROAD and judges legal placement
(``check_placement``), the macros (count, fixed status, inside the core, on
the manufacturing grid, an orientation that the master's symmetry allows,
no overlap), the supplies (every supply pin on a special, wired net of its
own type, and every supply net with a port) and routing (every signal net of
two or more pins has a wire). A count of zero fails. ``make check-layout``
runs it on both levels after detailed routing, and CI runs it after the
route gate:

.. code-block:: text

   PASS placement              21553 cells, legal by check_placement
   PASS supply/pins            0 of 43106 supply pins not on a wired supply net
   PASS routing/nets           0 of 21553 signal nets with two or more pins have no wire
   LAYOUT PASS mso_segment: 5 items on build/mso_segment/5_route.def
   PASS macros/count           20 macros, the level has 20
   PASS macros/overlap         0 overlaps among 190 pairs of macros
   PASS supply/pins            0 of 44948 supply pins not on a wired supply net
   PASS routing/nets           0 of 23866 signal nets with two or more pins have no wire (18 of one pin or none are not judged)
   LAYOUT PASS mso_top: 10 items on build/mso_top/5_route.def

The 18 nets of one pin at the top are the unread ``axi_wdata[31:16]`` and
``axi_wstrb[3:2]`` inputs. The check reads the DEF because the layout
tool's databases are newer than OpenROAD reads.

``make layout-cases`` (``tests/check_layout_cases.sh``) writes 16 broken
copies with ``tests/cases/layout/break_layout.tcl``: a RAM left unfixed,
moved 2 nm off the grid, onto its neighbour or out of the core, a partition
turned R180, a cell's VDD pin open, a VSS pin on VDD, VDD's port removed,
VSS's special wiring removed, one net's wire removed, every cell removed, and
unreadable inputs. Each fails on exactly its own items, and both real levels
pass. The run took 41 s.

Not checked
-----------

The RAM's abstract allows all eight orientations, so the orientation item
cannot fail on a RAM. The floorplan check holds the RAMs to R90 and R270.
