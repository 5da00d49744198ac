Timing views by corner
======================

Each level's timing views (Liberty by mode and corner, written by
``flow/views.tcl`` one corner and one mode a session) used to be timed on the
flow's one nominal extraction, ``6_final.spef``, at every corner. The sign-off
times the slow corner with 12% more capacitance and the fast corner with 12%
less. The partition's views therefore made the top's partition paths look
faster at slow and slower at fast than the sign-off found them, and the top's
own views did the same for chip integration.

Each corner's view now comes from that corner's own extraction.
``flow/extract.tcl`` runs in OpenROAD after the final stage and extracts the
level with OpenRCX, the kit's rules (one nominal model) and the cut
resistances of the technology LEF, exactly as the sign-off does. It writes the
result three times, scaled by ``adjust_rc``:

=========  =====================  ===========  ==========
corner     file                   capacitance  resistance
=========  =====================  ===========  ==========
slow       ``6_final_slow.spef``  1.12         1.0
typical    ``6_final_typ.spef``   1.0          1.0
fast       ``6_final_fast.spef``  0.88         1.0
=========  =====================  ===========  ==========

Each session of ``flow/views.tcl`` reads the file of its corner, in both
modes. The Makefile makes the three files a prerequisite of each level's view
steps. The typical file differs from the sign-off's typical extraction only in
its date line, and the slow and fast files agree with the sign-off's to 1e-7
in total capacitance.

Note that a new set of the partition's views is an input of every stage of
the top, so a build of this change lays out the top again.

Check against flat timing
-------------------------

``scripts/port_arcs.tcl`` times the top's ports twice under the same plain
constraints: once through the top's functional view, as the one cell of a
wrapper with the top's own ports, and once flat, with the four partitions'
netlists and the sign-off's SPEF files of each level and corner (the
machinery of the flat reports). Both readings take the functional clocks,
every port delay at 0 ns against the port's own clock, ideal input edges, the
constraints' 20 fF output load and their 5% derates. The derates act on the
view's delay arcs in the level above, as they do on the partition's in the
top, while its check arcs carry them already.

An input's setup and hold are the time that data must be at the pin before
and after its clock's edge there. An output's latest and earliest times are
when it changes after the rising edge of its clock at the pin (the scanout
registers launch on the falling edge, so their times include half of the
7.692 ns period). The table gives the worst value of each group, flat and
from the views before and after the change, and the largest difference
between view and flat over the group's ports.

==============  ======  ========  ====  =======  =========  ================  ========  ================
ports           corner  arc       bits  flat_ns  before_ns  worst_difference  after_ns  worst_difference
==============  ======  ========  ====  =======  =========  ================  ========  ================
link A data in  slow    setup     160   2.183    2.118      -0.069            2.184     -0.002
link A data in  slow    hold      160   1.439    1.388      -0.055            1.440     +0.002
link B data in  slow    setup     160   1.251    1.258      +0.046            1.249     -0.002
link B data in  slow    hold      160   1.401    1.352      -0.051            1.403     +0.002
scanout out     slow    latest    252   7.209    7.108      -0.101            7.210     +0.001
scanout out     slow    earliest  252   6.424    6.374      -0.090            6.424     -0.003
AXI in          slow    setup     47    0.236    0.147      -0.089            0.236     +0.004
AXI in          slow    hold      47    1.247    1.243      +0.070            1.247     -0.000
AXI out         slow    latest    41    4.229    4.136      -0.093            4.229     +0.002
AXI out         slow    earliest  41    3.132    3.109      -0.072            3.129     -0.003
status out      slow    latest    22    4.379    4.165      -0.214            4.380     +0.002
status out      slow    earliest  22    2.817    2.736      -0.172            2.815     -0.002
link A data in  fast    setup     160   0.810    0.856      +0.046            0.810     -0.001
link A data in  fast    hold      160   0.612    0.644      +0.033            0.612     +0.002
link B data in  fast    setup     160   0.514    0.509      -0.028            0.512     -0.001
link B data in  fast    hold      160   0.593    0.623      +0.031            0.594     +0.002
scanout out     fast    latest    252   5.268    5.267      -0.015            5.269     +0.002
scanout out     fast    earliest  252   4.985    5.090      +0.127            4.985     -0.001
AXI in          fast    setup     47    -0.002   0.024      +0.039            -0.002    +0.003
AXI in          fast    hold      47    0.521    0.524      -0.027            0.521     +0.000
AXI out         fast    latest    41    1.682    1.652      -0.050            1.682     +0.001
AXI out         fast    earliest  41    1.292    1.380      +0.121            1.291     -0.001
status out      fast    latest    22    1.742    1.766      +0.024            1.743     +0.001
status out      fast    earliest  22    1.176    1.296      +0.175            1.175     -0.001
==============  ======  ========  ====  =======  =========  ================  ========  ================

The old views erred by up to 0.214 ns, mostly on the outputs. At the slow
corner they gave the status outputs 0.214 ns too early a latest change and at
the fast corner 0.175 ns too late an earliest one, so a chip would have read
both its setup and its hold on these pins as better than they are. The new
views agree with flat timing within 4 ps on every port.

How it was run
--------------

On a copy of the release build, the partition's and the top's views were
written again with ``make BUILD=... THREADS=4 -o .../mso_segment/6_final.odb
-o .../mso_top/6_final.odb .../mso_top/views/mso_top.lef`` (the old-file
options keep the layouts as they were). The extraction took 8 s for the
partition and 12 s for the top, and the twelve view sessions about 25 s
together. The flat and view readings ran in the router, a few seconds each.

Not checked
-----------

* The shift views and the typical views were not compared with flat timing.
* The partition's own views were not compared with a flat reading of the
  partition. They enter the top's flat check only through the top's view.
* The hand-off still copies ``6_final.spef``, the flow's nominal extraction.
