Scan enable tree held through repair
====================================

In the flat capture analysis ``scan_en`` missed setup at the slow corner by
0.608 ns on the sign-off's extraction (0.060 ns on the flow's). The failing
endpoints are the top's falling-edge scanout registers
(``g_segment[*].u_scanout_formatter.port_data*``), which take the enable
half a ``scan_clk`` period after the tester changes it. The deskew register
in a partition that settles last, 17.6 ns after the port, has 15 ns in hand
against the next rising edge. So the miss came from the top's tree as much as
from the partition's.

Cause
-----

The placement stage builds a tree of fanout eight for ``scan_en`` at both
levels (five levels with the port's buffer), but only its upper buffers were
kept from repair. The incremental timing-driven placement that follows runs
its own repair, which sees no timed path on the enable, since the flow's
functional constraints give ``scan_en`` no input delay. It took 108 of the
partition's 677 leaf buffers out and chained the rest behind one another with
rebuffer and fanout cells. The later repairs added more. We walked the net
from the port on each stage's database:

.. code-block:: text

   partition, after building the tree       depth 5   tree 775  other 1
   partition, after the incremental placer  depth 12  tree 667  other 185
   partition, 6_final                       depth 15  (levels 4 to 15)
   top, 6_final                             depth 17  (levels 4 to 17)

The worst top path, into a scanout register, then ran through 14 buffers,
most of them ``sg13g2_buf_1`` with edges of up to 1.0 ns:

.. code-block:: text

   12.50 ^ scan_en (in)
   13.15 ^ input5032/X (sg13g2_buf_2)
   13.82 ^ scan_enable_tree_3_0/X (sg13g2_buf_4)
   14.70 ^ fanout10717/X (sg13g2_buf_2)
   ...
   17.08 ^ rebuffer5843/X (sg13g2_buf_1)
   ...
   21.73 ^ g_segment[0].u_scanout_formatter.port_data[14]$_DFF_NP0_/SCE

Wire length and the root's position were not the cause. The tree was built
well and then rebuilt by tools that could not see its timing.

Fix
---

Once the tree is built, ``hold_buffer_tree`` (``flow/common/scan.tcl``) sets
every net and buffer from the port down to the loads ``dont_touch``. The
port's buffer takes the tree's upper cell (``sg13g2_buf_4``) in place of the
``sg13g2_buf_1`` or ``sg13g2_buf_2`` that ``buffer_ports`` gave it. Edge
diodes lift the hold around their own connection (``flow/common/antenna.tcl``),
since a held net takes no new pin. The tree is built from whatever loads the
netlist has, so the change holds for a new netlist. After it the tree keeps
its five levels through every stage at both levels.

The changed placement then exposed a fault in the top's config tree balance.
The clock stage read the mean insertions with ``test_mode`` free, and the
test clock mux put 0.6 to 1.3 ns on top of the trees' own arrivals, by an
amount that moved with the layout. The 0.6 ns offset of the balance had been
set against that error. On the new layout the config tree landed 0.64 ns
below the core mean, and the flat spread of config and core registers rose to
0.884 ns, over its 0.8 ns limit. The balance now holds ``test_mode`` low
while it measures, which read 2.498 and 1.585 ns where the free select read
3.083 and 2.481, against 2.319 and 1.589 ns in the flat run. It now aims
0.25 ns below the top's core mean, where the partitions' core registers sit.

Results
-------

Every figure comes from ``make all THREADS=8`` and then ``make flat-reports``
(flow extraction) or ``make flat-timing`` with each level's
``6_final_CORNER.spef`` from ``flow/extract.tcl`` (corner extraction, the
sign-off's rules). On the layout before the change the corner extraction
gives the release run's sign-off figures again (scan enable -0.608 ns, func
setup +0.604 ns against the top's +0.602 ns). Before is d4e868e, after is
a5eeafd (tree held) and b2a3371 (tree held and config balance mended).

.. list-table::
   :header-rows: 1

   * - Figure, slack or time in ns
     - d4e868e
     - a5eeafd
     - b2a3371
   * - ``scan_en`` setup, capture, slow, flow extraction
     - -0.060
     - +4.930
     - +5.695
   * - ``scan_en`` setup, capture, slow, corner extraction
     - -0.608
     - not run
     - +5.462
   * - ``scan_en`` settling to the latest pin, slow, corner extraction
     - 17.551
     - not run
     - 7.567
   * - ``scan_en`` hold, capture, fast, corner extraction
     - +0.345
     - not run
     - +0.735
   * - flat func setup, slow, flow extraction
     - +0.679
     - +0.485
     - +0.514
   * - flat func setup, slow, corner extraction
     - +0.604
     - not run
     - +0.379
   * - flat hold, worst mode and corner, flow extraction
     - +0.048
     - +0.092
     - +0.058
   * - flat hold, worst mode and corner, corner extraction
     - +0.044
     - not run
     - +0.038
   * - spread of config and core registers, slow (limit 0.8)
     - 0.469
     - 0.884 (miss)
     - 0.383
   * - core skew, flops and RAMs, slow (limit 0.8)
     - 0.597
     - 0.603
     - 0.613
   * - RAM clock lead, slow
     - 0.389 to 0.457
     - 0.361 to 0.449
     - 0.358 to 0.446
   * - Gray bus spread and delay, worst, slow
     - 0.566, 1.072
     - not run
     - 0.586, 1.064
   * - flow's final setup and hold, partition
     - +1.60, +0.07
     - +1.60, +0.09
     - +1.60, +0.09
   * - flow's final setup and hold, top
     - +0.49, +0.10
     - +0.35, +0.10
     - +0.38, +0.10
   * - antenna violations after routing, both levels
     - 0
     - 0
     - 0

What failed or went unchecked
-----------------------------

The top's functional setup at the slow corner lost 0.165 ns on the flow's
extraction and 0.225 ns on the corner extraction (+0.379 ns), and the worst
flat hold on the corner extraction lost 6 ps (+0.038 ns, shift mode, fast
corner). Both are still met. The setup path is a RAM read into its
``read_data`` register (``g_segment[1].g_ram[2]``), which on the new placement
sits far enough from the RAM's pin to need a repair buffer, 0.16 ns. We
found nothing in the change that acts on that path, and there was no time for
a layout that wins it back.

The sign-off command was not run, so its own extraction, slack, port skew and
antenna figures are not known for these layouts. The scan shift run, the
equivalence check and the four-state checks were not run on them either.
``signoff/pending`` still lists ``flat:capture:slow:scan_en_setup`` and
``flat:capture:slow:setup``. The flat run now prints them as met.
