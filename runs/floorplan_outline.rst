Floorplan attempts: the top's outline against its die-area goal
================================================================

The sign-off limits give the top a goal of at most 6,245,000 um2 of die
area, the outline at 62% utilization of the top's free core. The release
layout of 1f53698 is 3,778.56 x 1,685.88 um, 6,370,200 um2, 2.0% over, at
46.1% utilization at placement. Its free core lies in the four cluster
channels (about 533,000 um2), the 20 um partition channels (134,000 um2),
the 60 um vertical channel (100,000 um2), the strip under the RAM stacks
(87,000 um2) and the one over them (52,000 um2). The die height follows the
partition row, 1,650 um plus three rows of lane buffers, about 32 um more
than the RAM stacks need.

We binned the release layout's placed cells by region before the first
trial. The cluster channels hold 277,000 um2 of the top's 443,500 um2, the
vertical channel 61,000 um2 at 61% of its area, the strip under the RAMs
36,000 um2, and the partition channels 1,000 to 2,000 um2 each (the one next
to the vertical channel 27,000 um2). The global route of the release layout
already overflows in every cluster channel in the vertical direction, since
the top routes Metal2 to Metal5 and only Metal5, which runs horizontally,
crosses the RAMs and partitions, and it passes with 6% of the die above 115%.

Attempts
--------

Each attempt was placed, given its clock trees and globally routed with the
RTL, constraints and flow of 47316f9, in a separate build folder, the
partition rebuilt from its floorplan where its shape changed. None was
detailed-routed, because none passed the global route with the repairs
that follow it.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Die (um), area (um2)
     - Utilization at placement
     - Global route
   * - release
     - as built
     - 3778.56 x 1685.88, 6,370,200
     - 46.1%
     - passes, 6% above 115%, worst 146%
   * - 1
     - channels sized from their cells: partition channels 10.08 um, vertical channel 25.44 um
     - 3704.16 x 1685.88, 6,244,700
     - 54.6%
     - fails: 12% above 115%, worst 156% over cluster 1; 2,501 nets cross the middle band on 1,968 tracks
   * - 2
     - partition shaped to the RAM stacks' height (446.40 x 1618.00 um), partition channels 10.08 um, vertical channel 40.32 um
     - 3751.20 x 1655.64, 6,210,700
     - 57.6%
     - fails: worst 207% at partition 3's east pin band; 2,724 nets on 2,047 tracks
   * - 3
     - output registers in each channel's south end (RAMs from 15.12 um), partition 461.28 x 1568.00 um, partition channels 10.08 um
     - 3830.88 x 1602.72, 6,139,800
     - 62.7% (passes)
     - fails: worst 152% at partition 3's pin band, cluster channels 30% to 50% more overflow than released
   * - 3b
     - attempt 3 with Metal2 counted at half its tracks instead of 35%
     - as attempt 3
     - 62.7%
     - fails as attempt 3, worst 153%
   * - 4
     - attempt 3 with the partition channels back at 20.16 um and cluster channels 85.92 um
     - 3893.76 x 1602.72, 6,240,600
     - 54.8%
     - fails: worst 201% in the strip under the partitions; 1,670 nets leave the lower half on 1,201 tracks
   * - 5
     - partition 449.76 x 1606.50 um, strip under the RAMs 41.6 um instead of 56.7 um, channels as released
     - 3824.64 x 1640.52, 6,274,400
     - 52.1%
     - first pass 149%, then fails after repair with 168% in the strip under the partitions
   * - 6
     - attempt 5 with the vertical channel at 40.32 um
     - 3804.96 x 1640.52, 6,242,100
     - 54.4%
     - fails: worst 172% in the strip under the partitions; 2,804 nets on 2,181 tracks
   * - 7
     - attempt 5 with a 4.8 um margin ring
     - 3815.04 x 1632.96, 6,229,800
     - not placed
     - the power grid failed at the floorplan (channel repair)
   * - 8
     - attempt 5 with the lane-buffer rows closed to the first placement
     - 3824.64 x 1640.52, 6,274,400
     - 51.8%
     - fails: worst 185% in the strip under the partitions; the incremental placement put 12,300 um2 of logic back into the rows
   * - 9
     - partition shaped to the RAM stacks' height (446.40 x 1618.00 um), every channel and strip as released
     - 3811.68 x 1655.64, 6,310,300
     - 49.5%
     - first pass 150%, then fails after repair with 271% in the strip under the partitions

Diagnosis
---------

Two limits showed up in every attempt. First, the top has vertical tracks
only in its channels, and the cluster channels are already full: moving
cells into them, from the vertical channel (attempts 1 and 6) or from the
strips around the RAM stacks (attempts 3 and 4), pushed the vertical
overflow there past what the router can resolve. Second, partition channels
narrower than 20 um crowd the escape of the 117 core-side pins of each
partition (attempts 2 and 3, 207% and 152% at partition 3's pin band).

A shorter die trades height in the strips for width, and the strip under
the partitions, three rows of lane buffers and the margin, then carries more
of the west-to-east traffic. Every attempt with the die below about 1,680 um
overflowed there once the repairs had added their buffers (attempts 5, 8
and 9). Attempt 9 is the smallest change that lowers the die, and it failed
the same way.

Outcome
-------

The released floorplan stays. Its die area of 6,370,200 um2 is 2.0% over
the goal, and the top's utilization at placement is 46.1% against 62%,
both listed as open with this record as their cause. The one attempt that
reached 62% (attempt 3) needs the strips around the RAM stacks and narrower
partition channels, which the router cannot close. The die area goal would
need about 125,000 um2 less, roughly 74 um of width or 33 um of height, and
no trial found either without losing the global route.

Routing the top with the new stream parser
------------------------------------------

The stream parser of a691d98 grew the partition by two sites (439.20 um
wide), and the top, with the released floorplan and flow, no longer routed.
The placer had put top flops that capture the partitions' outputs
(``entry_pair``, ``segment_status_data``) and the RAMs' write registers in
the three rows under the partitions, which are there for the lane ports'
buffers. Their wires ran along the strip under the partitions, 112 of their
pins were over the slew limit after the clock trees, and the repair after the
global route overflowed the strip. Two changes that touch the symptom failed
the same way, and closing the rows to the placer fixed it: the rows are now
blocked while the placer runs, and each lane port's buffer is then set below
its pin (``flow/place.tcl``). The blockage of attempt 8 covered only the
first placement, so the incremental one filled the rows again.

.. list-table::
   :header-rows: 1

   * - Top of a691d98
     - Slew misses after clock trees
     - Global route, first pass
     - After repair
     - Detailed route
   * - released flow
     - not kept
     - 7% above 115%, worst 140%
     - 614 setup endpoints to repair, fails with 150%
     - not run
   * - clock-tree repair with 0.5 ns setup margin
     - 112
     - 6%, 143%
     - fails with 160% under the partitions
     - not run
   * - placement density 0.60
     - not kept
     - 6%, 144%
     - fails with 168% under the partitions
     - not run
   * - lane rows closed to the placer (committed)
     - 0
     - 6%, 136%
     - 5%, 131%
     - 0 violations

Not tried: more routing layers (the limits cap signal routing at Metal5), a
different arrangement of the RAM clusters (the plan fixes them), and
partitions that route their own east-going buses.

The outline after the mends of release 1.1
------------------------------------------

The mends after release 1.1 add 160 registers to the partition, 126 of them
for the elastic buffer's two-clock hold (record *Resets of the other side at
the segment's crossings*). Its synthesized cell area with scan flops is
492,898 um2, about 2.3% more than before, and at the 68% target the
partition grows from 443.52 to 453.60 um of width. The top then grows from
3,799.68 to 3,840.48 um, 6,474,588 um2 of die, 1.1% more than release 1.1 and
3.7% over the goal. Three outlines that would keep the top at or under the
area of release 1.1 were each built through the flow with the RTL of
439c344, in a separate build folder:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Top die (um), area (um2)
     - Outcome
   * - partition 1,620 um tall with a 2.4 um core margin (455.04 um wide)
     - 3,846.24 x 1,655.64, 6,367,989
     - global route failed (GRT-0116): 9% of the die above capacity, up to
       185% among the RAM clusters, and 2,885 nets across a band over the
       RAM stacks that holds 2,274 tracks. The die is then as tall as the
       stacks, which leaves no rows above them.
   * - partition core margin 2.4 um (446.88 um wide), vertical channel 40 um
     - 3,793.92 x 1,685.88, 6,396,094
     - global route passed; the detailed route ended with 57 violations,
       Metal5 shorts and spacing over partitions 2 and 3 and the narrower
       channel, and extraction refused the layout (RCX-0577)
   * - partition core margin 2.4 um, top margin 7.2 um
     - 3,808.80 x 1,678.32, 6,392,385
     - routed with no violation, but the top's final timing missed: setup
       -0.124 ns from ``entry_end[0]`` to the aligner's ``flag_ended[0]``,
       and hold -0.148 ns at the fast corner on ten top registers fed by
       partition 3, after the ECO's fourth round was undone

The released layout keeps the floorplan settings of release 1.1, and its
die area is listed as open. With the status mend that followed (c129a84) the
partition is 454.08 um wide and the top 3,841.92 x 1,685.88 um, 6,477,016
um2 (release run of c55077f). Fitting a smaller outline would need the top's
timing closed on the third one, which this round did not attempt.
