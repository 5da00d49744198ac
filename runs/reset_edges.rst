Resets of the other side at the AXI handshake's clock edges
===========================================================

Release 1.1 (RTL of f12b3a6) still let a reset of one side change registers
of the other side's AXI handshake between clock edges, where they enabled
registers that only their own side resets.

Cause
-----

In the front end, the core reset cleared ``answer_sync`` and ``answer_copy``
at once through the reset synchronizer's output. Their XOR, ``answer_event``,
enables ``axi_rvalid``, ``axi_rresp`` and ``axi_rdata``, which only
``cfg_rst_n`` resets. A core reset just before the ``cfg_clk`` edge that takes
an answer could leave ``axi_rvalid`` set beside data and response bits of the
previous answer. The same reset reached ``request_live`` (read by
``request_in_core``) and the ready enables in the same way. In the register
file, ``cfg_rst_n`` cleared ``answer_due`` at once, and ``answer_due``
enables the writes of CTRL, the shadows, IRQ_STATUS and IRQ_ENABLE, which only
``core_rst_n`` resets, so a write could land in part.

Mend
----

Each side now sees the other side's reset through a synchronizer
(``core_running`` in the front end, ``cfg_running`` in the register file)
and clears the handshake stages, ``request_live`` and the access stages
synchronously from it. Only the two toggles and the front end's
``handover_live`` still clear at once. They feed nothing but themselves and
the other side's synchronizer. A toggle that a reset clears can look like a
request or an answer, so each toggle's path gained two stages, and its change
arrives no sooner than the side has seen the reset, even when that
synchronizer resolves a clock late. ``handover_live`` keeps an access raised
in those clocks from being handed to the core. The held request is cleared
through a synchronizer, at the third ``cfg_clk`` edge after ``cfg_rst_n`` or
later, after the register file's last possible write at the fourth core
edge. In test mode the resets bypass every synchronizer, so there the
handshake clears at once and the extra stages are skipped, as before.

An access now takes two ``cfg_clk`` cycles more on the answer side and two
core clocks more on the request side. The longest access of the register
file's unit bench, with random master delays, took 14 cfg_clk cycles against
the limit of 16. The front end sees a core reset at the second or third edge
after it arrives, so an answer that reaches it first ends its access with
OKAY, and a ready can still rise in those clocks, for an access that ends
with SLVERR. The interface (*Resets*) says so now.

Tests
-----

``tests/unit/axi_slave_tb.sv`` gained monitors of the enables, which fail
when ``respond``, ``respond_error``, ``request_live``, the ready enables (apart
from the master's own valids) or, in the register file, ``answer_due``,
``access_start``, ``access_wait`` or ``write_access`` change between edges of
their own clock. It also checks that the core side starts no access that the
front end did not hand over, and it has three new sweeps: a core reset at four
offsets between two ``cfg_clk`` edges while an answer is taken, while a read
waits for its ready and while a read waits in the core; core resets of 0.5,
3 and 9 ns at 140 phases of a write or a read; and configuration resets of the
same widths at 140 phases of a CTRL write. The sweeps run twice, the second
time with the first stage of ``core_running``'s and ``cfg_running``'s
synchronizers holding its old value at the first edge after the reset
arrives, as a metastable stage may. The reset paths in the bench carry their
1 ns skew as transport delays, so that a pulse shorter than the skew reaches
both sides.

The register file's unit bench follows the mended timing: an access is
performed nine core clocks after its request toggles (``ACCESS_EDGE``), an
access raised in the clocks before the front end sees a core reset may end
with SLVERR, an answer that arrives first may end it with OKAY, and the reset
sweep takes a write cut by ``cfg_rst_n`` from the register file's write enable,
since such a write is performed but not answered. The bench run
``fix_mid_frame_enable`` starts its enable write 25 clocks ahead of the time it
aims at, for the longer access.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Check in ``axi_slave_tb`` (``tests/unit/run_units.sh``)
     - RTL of f12b3a6
     - mended RTL
   * - configuration reset just before the edge that performs a write
     - 2 write-enable changes between core edges
     - pass
   * - core reset between configuration edges
     - 12 response-enable changes between cfg_clk edges
     - pass
   * - core reset just before the edge that takes a raised ready
     - 8 response-enable changes
     - pass
   * - core reset just before the edge that takes a read answer
     - 5 response-enable changes
     - pass
   * - short core resets during a write
     - 420 response-enable and 33 ready-enable changes
     - pass
   * - short configuration resets during a write
     - 72 write-enable changes
     - pass

The failures on f12b3a6 were counted with the bench as it stood before the
late-resolution pass and the read sweep were added. That pass names the new
synchronizers, so the present bench stops at elaboration on the RTL of
f12b3a6. Five changes to the mended RTL were each seen to fail the present
bench: the handover without ``handover_live`` (44 accesses started in the core
without a handover, 22 writes left performed after SLVERR), the answer path
one stage shorter and ``in_core`` without ``core_running`` (each 3 reads
answered OKAY with the previous read's data), the request path one stage
shorter (9 accesses started without a handover), and the answer toggle not
cleared with ``cfg_running`` (the register file's own assertion on the held
request).

Not checked here: the zero-delay benches show the order of events, not a
metastable flop, and the late-resolution pass models one stage resolving to
its old value, not a flop that stays unresolved into the next cycle. The
margin of two stages assumes that the reset reaches the toggles and the
synchronizer of one side within a ``cfg_clk`` period of each other, which the
6.0 ns bound on the reset paths gives.
