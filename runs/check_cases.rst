Bad cases of the clock report and the floorplan check
=====================================================

The clock report had only one bad case, a clock with no source, and the
floorplan check had none. Both were shown failing on a real input only in
their normal runs. Each now has bad cases made from the real layouts of the
current build (the layouts that the release run on commit c50ad93 signed
off), and CI runs them.

Clock report
------------

Three copies of a level's extraction slow one clock net down by scaling its
resistance and capacitance (``tests/cases/clock_report/scale_net.awk``). The
nets are looked up in the netlists on every run. Each case must fail with
the report's own over-limit line, on exactly the figures named:

.. code-block:: text

   slow_lane_root  (top, net after the rxa_l1_clk port buffer, R and C x1000)
     rxa_l1_clk insertion, latest sink              18.181  limit  2.70  miss
   slow_core_root  (top, net after the core_clk port buffer, R and C x1000)
     core insertion, latest sink                    23.320  limit  5.10  miss
     spread of config and core flops together       21.416  limit  0.80  miss
   slow_lane_leaf  (partition, clock net of one lane 1 decoder flop, R x500)
     rxa_l1_clk skew                                 0.732  limit  0.50  miss
     (and the same for rxa_l3_clk, rxb_l1_clk and rxb_l3_clk)

The skew case depends on that one net's resistance. Factors from about 310
to 890 give a skew miss without an insertion miss, so a new layout that
changes the net's resistance by more than about 1.7 times in either
direction makes the case fail with a mismatch. It cannot then pass.

Floorplan check
---------------

``tests/check_floorplan_cases.sh`` writes broken copies of the placed DEFs
with ``tests/cases/floorplan/break_def.tcl`` and copies of the layout
settings with ``sed``, and runs the check on each. A failing case must fail
on exactly its intended items and print the intended reason. The faults are
a port on the wrong edge or unplaced, a lane clock pin beside its bus, a
core pin too low, a pin or wire on Metal5 in the partition, wrong layer and
utilization settings, rows cut away, a broken scan chain at each level, a
turned RAM in the wrong orientation, link A's lanes swapped, a north port on
the south edge, a partition moved 25 um east (channel and keep-out), a RAM
moved into the output register strip, a partition's scan input left open,
and unreadable inputs. The real partition must pass, and three small open
item files check that a listed miss ends open, that a row for an item that
passes fails, and that a row naming no item fails. The top's cases read the
real open items, so the top's utilization stays open in each, and each must
still fail on its own item.

The cases found a fault in the check. It skipped every port whose type was
not SIGNAL, so a port typed as a clock escaped the side, order and pin
layer checks. Every port of our DEFs is a signal port, so no result
changed. The check now skips only supply ports, and the case
``clock_port_south`` (``core_clk`` typed as a clock and moved to the south
edge) fails on ``pins/north``. With the check as it was, that case ended
open, as the run showed::

   check_floorplan case clock_port_south: passed, expected a failure

After the fix all 28 cases behave as expected (``make floorplan-cases``,
28 s), and all 14 cases of ``make reports-cases`` do too (67 s).

On the layouts with the scan enable tree
----------------------------------------

CI on commit d739256, the first on the layouts with the scan enable tree,
failed at ``slow_core_root``: the check failed as it must, but also on a
third figure that the case did not expect.

.. code-block:: text

   clock_report case slow_core_root: misses 'core insertion, latest sink;core skew, flops and RAMs;spread of config and core flops together;', expected 'core insertion, latest sink;spread of config and core flops together;'

On these layouts the net behind the core clock's port buffer reaches its
loads at different distances, so slowing it a thousandfold spreads them by
16.6 ns. Since commit 7912868 the case expects the skew miss too.
