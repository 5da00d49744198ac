Scan enable in the flat capture analysis
========================================

``scan_en`` fans out from one port to the scan enable pin of every scan flop
and clock gate of the top and the four partitions, through a buffer tree of
fanout eight. Until now no mode timed its changes: both sign-off modes hold
it constant, and the flat capture mode held it low by case analysis. A change
that came too late for the far end of the tree, or so early that it raced the
clock at the near end, would have gone unseen. We measured the tree once by
hand (record *Scan shift on the final netlists*, section *Scan enable
network*) and asked the test program for a whole ``scan_clk`` period of
settling.

The change
----------

The capture constraints drop the case analysis on ``scan_en`` and time it as
an input on ``scan_clk``, like every other input in test. The tester changes
it 0 to 10 ns after a rising edge, counted from the mean clock arrival at the
registers. The falling-edge scanout registers at the head of chain 16 take
the new value at the falling edge 20 ns later, and every other register at
the next rising edge, 40 ns later. These are the timer's default checks, so
the constraints carry no exception for them.

In the capture mode the flat timing script now finds the paths from the port
to every ``SCE`` pin, for setup and for hold, at both corners. It fails when
any pin has no timed path, and it prints the worst slack, the count of pins
and the settling time from the port. A negative slack fails ``make
flat-timing`` (and so ``make flat-reports``) unless ``signoff/pending`` lists
``flat:capture:CORNER:scan_en_setup`` or ``scan_en_hold``. The failure now
names each unlisted key.

Run
---

We ran ``make flat-timing clock-report gray-report`` on copies of the final
netlists of the release run on 1f53698 (layouts of db480ab), with that run's
sign-off extraction of each corner, as ``make signoff`` does. Each corner took
14 to 17 s on 2 threads, and all three reports passed.

.. code-block:: text

   Scan enable from its port to every scan enable pin, capture mode
   corner check   slack_ns   pins  settle_ns  status    settled_at
   slow   setup      0.984  25863     13.159  met       u_seg3/u_deskew.lane1_words[1][23]$_DFF_PP0_/SCE
   slow   hold       1.123  25863      1.205  met       g_segment[3].g_ram[1].u_line_ram.u_capture_gate.u_icg/SCE
   fast   setup      6.409  25863      5.024  met       u_seg3/u_deskew.lane1_words[1][23]$_DFF_PP0_/SCE
   fast   hold       0.355  25863      0.469  met       g_segment[3].g_ram[1].u_line_ram.u_capture_gate.u_icg/SCE

The 25,863 pins are those of 25,586 scan flops and 277 clock gates (41 at the
top). The worst setup path ends at the scanout formatter's falling-edge
registers, whose enable settles 8.2 ns after the port and must be there 20 ns
after the edge. The farthest pin, in partition 3, settles 13.2 ns after the
port with the 5% derate, and keeps 15.6 ns of setup slack against the next
rising edge. The worst hold path runs down a short branch to the top's RAM
write data registers of segment 3.

.. list-table:: Capture mode, worst slack in ns, sign-off extraction
   :header-rows: 1

   * - Figure
     - ``scan_en`` held low (before)
     - ``scan_en`` timed (after)
   * - setup, slow
     - 5.843
     - 0.984
   * - setup, fast
     - 8.493
     - 6.409
   * - hold, slow
     - 0.223
     - 0.223
   * - hold, fast
     - 0.069
     - 0.069
   * - setup across the partitions' pins, slow
     - 25.550
     - 15.636

The functional and shift modes are unchanged. On the flow's own extraction,
which CI reads, the same check gives 1.290 and 6.157 ns of setup slack and
1.096 and 0.391 ns of hold slack (slow and fast).

Bad cases
---------

``make reports-cases`` runs three new cases of the capture mode alone at the
slow corner, and each failed for the expected reason. The whole set of 17
cases behaved as expected in 2 minutes.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Failure
   * - ``scan_en_late``
     - ``scan_en`` changes up to 30 ns after the edge
     - ``flat:capture:slow:scan_en_setup`` not listed
   * - ``scan_en_early``
     - ``scan_en`` changes up to 3 ns before the edge
     - ``flat:capture:slow:scan_en_hold`` not listed
   * - ``scan_en_held``
     - case analysis holds ``scan_en`` low
     - no timed setup path from ``scan_en``

The first version of the settling figure read the points of the latest path
out of the list of all 25,863. The early case crashed there: the points of
1,024 of those setup paths could not be read. The script now finds the path
to the latest pin again on its own.

Lane input window on the built trees
------------------------------------

The specification's lane input hold window (section *Lane input hold window*)
was derived from the planned trees of 1.2 to 2.0 ns. We derived it again
from the clock report of the same release run and compared the margins with
the flat functional run's slack on the 320 lane data inputs.

.. list-table:: Lane data inputs, in ns
   :header-rows: 1

   * - Corner, clock
     - Insertion
     - Hold margin
     - Hold slack
     - Setup margin
     - Setup slack
   * - slow, lane 0
     - 1.876 to 2.105
     - 0.324
     - 0.478
     - 2.484
     - 2.626
   * - slow, lane 1
     - 1.381 to 1.627
     - 0.725
     - 0.964
     - 1.669
     - 1.889
   * - fast, lane 0
     - 0.779 to 0.864
     - 1.289
     - 1.327
     - 3.553
     - 3.619
   * - fast, lane 1
     - 0.559 to 0.705
     - 1.413
     - 1.523
     - 3.233
     - 3.348

Each slack is 0.04 to 0.24 ns above its margin, since the margin pairs the
latest sink with the shortest data path while on the layout they belong to
different registers. Hold at the slow corner binds, and it holds while a lane
0 tree stays below 2.41 ns and a lane 1 tree below 2.32 ns. The lane data
paths run 0.28 to 3.47 ns at the slow corner, the longest through hold delay
cells.

Not checked
-----------

- The tester's timing is the block's budget, counted from the mean arrival of
  ``scan_clk`` at the registers (2.21 ns after the pin at the slow corner and
  0.90 ns at the fast one). A tester that changed ``scan_en`` right at the
  clock edge at the block's pin would miss hold by about 1.0 ns at the slow
  corner and 0.5 ns at the fast one. The chip's own delay to the pins is not
  known here.
- The falling-edge registers keep 0.98 ns of setup slack on a ``scan_clk`` with
  equal high and low times. A high time shorter than about 19 ns, or a change
  of ``scan_en`` later than about 11 ns after the edge, makes them miss.
- Only the 40 ns period is timed. Neither sign-off mode times ``scan_en``,
  and the partition's timing views carry no budget for its ``scan_en`` pin.
- The clock report still prints the lane 0 trees as outside the planned 1.2
  to 2.0 ns.
- The lane figures hold for these layouts only. A new layout moves the
  shortest data path and the latest sink, and only the flat run's slack
  follows it.
