Resets of the other side at the segment's crossings
===================================================

Release 1.1 (RTL of f12b3a6) let the lane reset and the core reset of a
segment change registers of the other domain between that domain's clock
edges, where they fed or enabled registers that the reset does not clear.

Cause
-----

Every crossing of the segment cleared both of its ends with a reset
synchronizer whose input combines the lane and the core reset, and that
output asserts at once. We went through each of them.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Place
     - What the other side's reset reached between edges
     - Verdict
   * - elastic buffer FIFO, lane reset
     - read pointer and write pointer view, so ``empty`` and ``head`` into ``deliver``, ``delivering`` and the ``pix_*`` registers (core reset only); the entries, cleared by the write side's reset while the core side may read them
     - real case
   * - elastic buffer FIFO, core reset
     - write pointer and read pointer view, so ``fifo_full`` and ``accept`` into the unpacker's queue and ``overflow`` (lane reset only)
     - real case
   * - overflow toggle
     - ``overflow_synced`` and ``overflow_previous``, so ``overflow_event`` into ERROR and ELASTIC_OVERFLOW
     - real case
   * - rate recovery
     - lane reset: ``request_synced`` and ``acknowledge``, so ``capture``, the clock enable of the core copy, and the bank and quotient that the copy takes; core reset: ``request`` and ``acknowledge_synced``, so ``load``, the bank's clock enable
     - real case
   * - segment status
     - the same for both lanes' error-count handshakes: ``capture`` into the counters, ``core_skew`` and ERROR, the snapshots and the skew, and on a core reset the snapshot enable
     - real case
   * - deskew FIFO
     - nothing: both sides reset from ``lane_rst_n``, and every register that either side feeds is cleared by that same reset within the skew of its two synchronizers
     - no case, kept as it was

Fix
---

Each side now clears at once only on its own reset. The other side's reset
clears at once only registers that feed nothing but themselves and the first
side's synchronizers, and everything else sees it through a synchronizer and
changes at its own edges. In test mode the resets bypass every synchronizer,
and the old clears and short paths are kept there, as in the AXI handshake
(record *Resets of the other side at the AXI handshake's clock edges*).

In the FIFO each side publishes a running flag, which either reset drops at
once. A side stops while it sees the other side's flag low and then clears its
pointer at its own edges. A side raises its flag again once its pointer has
stayed cleared for four clocks, so the other side starts on a settled view.
Outside test mode the entries are no longer cleared, since the core side may
still take them after a lane reset. The deskew FIFO keeps the short paths
through a parameter, since its sides share one reset pin and its delay line
matches the FIFO's latency.

A reset moves a pointer in many bits at once, and the flag that falls with it
can reach the other side an edge later and be taken an edge late. For up to
two clocks before a side sees the flag low, its view of the other pointer can
therefore be wrong. On the lane side that only misjudges full while the core
side is in reset, and whatever it writes then is dropped with that reset. On
the core side the FIFO can hand out entries that were never written, so the
elastic buffer holds every entry for two clocks and drops those it holds when
the FIFO's new ``read_ready`` output falls. A first version gave each pointer
view two more stages instead, which lengthened the FIFO's round trip by four
clocks and needed 10 entries for full rate, below the accepted range of 6 to
30. The hold after the FIFO leaves the round trip as it was.

The overflow toggle follows the AXI toggles. The core copy sees the lane reset
as ``lane_running`` and clears at its edges, the toggle's path has two stages
more, and ``lane_running`` gates the event.

In the rate recovery and the segment status the core end of a handshake is
cleared by the core reset alone, and a lane reset shows there only as a
falling request. Each lane side sees the core reset as ``core_running``,
withdraws its request and restarts its counts at its own edges. The
published ``request`` follows a clock later and clears at once on either
reset, and ``withdrawn`` keeps it low after a core reset until the lane side
has seen that reset, so the core takes no request from before its own reset
however short the reset. The bank's load and the snapshot enable are
registers, so a reset only ends them. The bank, the divider, the snapshots and
the skew keep their values over a lane reset, and a load never meets a
capture, which ends before the acknowledge falls.

Cost
----

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Path
     - f12b3a6
     - mended
   * - write pointer to the core side
     - 2 core clocks
     - 2 core clocks
   * - entries from the FIFO to ``deliver``
     - 0
     - 2 core clocks
   * - read pointer back to the lane side (freed entries)
     - 2 lane clocks
     - 2 lane clocks
   * - overflow to ``overflow_event``
     - 2 core clocks
     - 4 core clocks
   * - bank load and request of the rate recovery
     - -
     - 1 lane clock later each
   * - error-count snapshot and request
     - -
     - 1 lane clock later each
   * - smallest elastic buffer at full rate (``sim-entries``)
     - 6 entries
     - 6 entries

The core side now sees a lane reset at the second or third core edge after it
arrives, the fourth if it also meets an edge, and may deliver entries written
before the reset until then. The lane side likewise sees a core reset at its
second to fourth edge and may write until then, and those entries are
dropped. The line start latency and the throughput of the built depth of 30
are unchanged::

   FIGURE pairs_per_kilocycle 960
   FIGURE line_start_latency 7

Tests
-----

Each of the four unit benches gained edge monitors, which fail when what a
side's registers take from the block changes between edges of that side's
clock other than on its own reset, and sweeps of short resets (0.5, 3 and
9 ns) of each side at many phases. The FIFO and elastic buffer benches run
the sweeps again with the first stage of the synchronizer of the other
side's running flag holding its old value for one and for two edges, and the
rate recovery and status benches their core reset sweeps with
``core_running``'s first stage held one edge. The late passes name the new
synchronizers, so the failures on f12b3a6 were counted with those forces
taken out of the bench. Those runs pass everything else, since a zero-delay
simulation shows the order of the clears, not a flop caught between them.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check (``tests/unit/run_units.sh``)
     - RTL of f12b3a6
     - mended RTL
   * - ``mixed_clock_fifo_tb`` short resets
     - 567 write-side and 561 read-side output changes between edges
     - pass
   * - ``pixel_elastic_buffer_tb`` short resets
     - 216 lane-side (``accept``, ``fifo_full``) and 197 core-side (head, ``empty``, ``overflow_event``) changes between edges
     - pass
   * - ``rate_recovery_tb`` short resets
     - 315 ``load`` changes between lane edges, 19 ``capture`` changes between core edges, 19 bank or rate changes during a capture
     - pass
   * - ``segment_status_tb`` short resets
     - 653 snapshot enable changes between lane edges, 41 ``capture`` changes between core edges
     - pass

Changes to the mended RTL that were each seen to fail: the elastic buffer's
hold without the drop on ``read_ready`` (entries never written delivered, and
deliveries during a lane reset) and with one clock instead of two (entries
never written delivered in the two-edge pass), the overflow toggle path without its two stages (72 events for
36 overflows), and the published request of the status and the rate recovery
without ``withdrawn`` (a request from before a core reset taken after it,
while the lane side loaded a new snapshot or bank under the capture).

The existing checks that asked the other side to react within the clock of a
reset now wait for its synchronizer: the FIFO bench looks for an empty read
side three read edges into a write reset and a closed write side three write
edges into a read reset, and the elastic buffer bench looks four core clocks
into a lane reset and three lane clocks into a core reset. Their scoreboards
let the entries written before a reset out until the reading side stops. The
FIFO bench, which has no hold after the FIFO, leaves unchecked what the read
side takes in those edges after a write reset, and lets the FIFO hold more
entries than its depth for a few write edges after a read reset.

``make unit`` (with its 12 bad cases), ``make bench-sim``, ``make
review-runs``, ``make fix-runs`` (with the crossing run at ``LOCK_DELAY`` 12
in spread draws 6 and 20), ``make xcheck``, ``make gray-cases`` and ``make
sim-entries`` (6 and 30 entries, 960 pairs a kilocycle) pass with the hold
after the FIFO.

Failed or unchecked
-------------------

With the two extra pointer stages of the first version, ``make gray-cases``
failed at 6 entries (651 writes a thousand clocks at full demand against the
floor of 924) and ``make sim-entries`` at 6 and 8 entries. With the hold after
the FIFO both pass, and the FIFO bench reaches 963 at 6 entries.

The monitors show the order of events, not a metastable flop. The two-edge
pass is run for the FIFO flags only; for ``lane_running`` and ``core_running``
it would need the reset synchronizer they sample to move with the reset, so a
reset that reaches them after an edge is covered by the stage count alone.
The FIFO's flags need clocks within a factor of two of each other, so that a
low flag lasts a clock of the other side. After a lane reset the status lane
side takes its next snapshot no sooner than six lane clocks later, and the
core side may still capture the last one up to three core clocks after the
reset, so the snapshot stays put only while the clocks stay that close. The
rate recovery loads its bank again only after a new attribute set, which
needs the parser to lock again. The FIFO on its own now hands out
entries that were never written in those edges, which its one reader drops.

A lane end with no clock since its reset
----------------------------------------

The first release run of this round (clone of 1fe5e9c) failed the top's
gate simulations from random starts in the four runs that keep link B
quiet, with its lane clocks stopped and ``rxb_rst_n`` low (``lock_delay``,
``line_rate``, ``reset_core_cfg``, ``axi_races``; the partition's own gate
simulations and every run from the all-ones start passed)::

   ERROR at 897.118 ns: IRQ_STATUS after reset, with only sts_locked moving: 0x00c reads 00000008, expected 00000000 under mask ffffffff

The RTL from random starts shows it too, in the sign-off command's
Verilator build of the bench with ``+verilator+rand+reset+2``: at 134.6 ns
the status of segments 0 and 3 captured a snapshot with random counts
(``capture`` high, code count a4 and 3b), which set ERROR. Since the mend
above, the core end of an error-count handshake is cleared by the core reset
alone. The published ``request`` of a lane end whose clock has not run since
its reset began stays as the simulation started it, since its reset comes
from a reset synchronizer's flop that may start low and then never falls, so
the core took it. In silicon that reset holds the request low. In release 1.1
the lane resets also held the core end in reset, which hid the case.

The core end now takes no capture, and does not acknowledge, while a lane
side of the segment is in reset as it sees it through a synchronizer
(``lanes_running``, from the core-side reset synchronizer of the core and
both lane resets), so the edges of its registers stay its own. All twelve
bench runs then pass in that Verilator build from three random starts each
(36 runs), as well as ``make unit``, ``make bench-sim``, ``make fix-runs``,
``make review-runs`` and ``make xcheck``. No unit bench models a lane end
that has had no clock since its reset, so the sign-off command's gate
simulations are the check that failed before and passes after.
