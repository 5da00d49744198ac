Sizing run: ELASTIC_ENTRIES
===========================

The first synthesis of both levels at full size sets the elastic-buffer depth,
the only sizing parameter, to bring four partitions and the top nearest the
planned 114,000 cells. Counts are cells of the synthesized netlist with
buffers and ties apart (``make counts``, slow corner library, functional
constraints), from the RTL of commit 331a23b at three depths.

.. list-table::
   :header-rows: 1

   * - ``ELASTIC_ENTRIES``
     - Partition
     - Top
     - 4 x partition + top
   * - 6
     - 12,713
     - 11,937
     - 62,789
   * - 24 (planned)
     - 15,015
     - 11,937
     - 71,997
   * - 30
     - 15,463
     - 11,937
     - 73,789

The partition's flop count goes from 3,811 at 6 entries to 5,317 at 30, which
is 62 bits for each entry plus the read mux, about 125 cells an entry. The top
holds the 16 SRAMs in addition.

We set ``ELASTIC_ENTRIES`` to 30, the accepted maximum, because every depth
leaves the block short of the plan. The plan's unit estimates were high for
every unit but the deskew and the aligner: the lane side came to about 6,800
cells against 9,300, the elastic buffer at 24 entries to 3,700 against 6,300,
and the top's data path to about 8,900 against 11,200. The corrected planned
size is therefore about 74,000 cells, 15,500 in each partition and 12,000 at
the top, with the 16 SRAMs. No logic was added to reach the old figure.

The 24-entry counts come from the flow's synthesis before the change, the 6-
and 30-entry counts from separate runs of the same synthesis script on copies
of the RTL with the package edited, in the same session.

Counts of the release build
---------------------------

The sign-off's ``cells`` limit of each level is a ceiling at twice its
estimate (specification, *Sizing parameter*), so the comparison with the
estimates stands here. The counts below come from the build of commit
708944c that the release run judged: logic from the synthesized netlists
(``make counts``), placed cells from the final netlists (``make
counts-placed``, fillers and antenna diodes aside, buffers, ties and clock
trees counted).

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate, logic
     - Logic, buffers and ties aside
     - Placed
   * - partition
     - 23,000 (corrected 15,500)
     - 15,735
     - 21,570
   * - top
     - 22,000 (corrected 12,000)
     - 12,628
     - 24,126
   * - block (4 partitions and the top)
     - 114,000 (corrected 74,000)
     - 75,568
     - 110,406

The top's placed count holds 3,314 tie cells and 6,559 buffers, the
partition's 2 and 4,686.
