Four-state reset check and elastic-buffer depths
=================================================

Both checks ran on commit ``dc22229`` in the simulator, four-state, one
simulating thread and seed 1. ``make xcheck`` runs the reset check on the RTL
and its bad cases, ``make xcheck-netlist`` runs the same bench on the final
netlists, and ``make sim-entries`` runs the depths. Their logs go to
``build/reports/``. The RTL check, its bad cases and the depths ran again
on commit 69e8e63, whose RTL and bench are those of ``dc22229``, with the same
results.

Reset check on the RTL
----------------------

The bench ``tests/xcheck/mso_xcheck_tb.sv`` starts every input of ``mso_top``
unknown, and the lane data and ``scan_in`` stay unknown for the whole run. It
drives ``test_mode`` and ``scan_en`` low, keeps ``scan_clk`` still, runs the
core, configuration and lane clocks at their periods, and pulls all four
resets low before the first clock edge, for eight configuration clocks. From
the release on it checks every control output in every core clock for 6,239
clocks. The window holds the first frame start, 3,004 clocks after the
release, and seven lines. In the middle it writes ``IRQ_ENABLE`` and reads it
back.

The run passed in about 1 s. Each access was answered in 8 configuration
clocks, the read gave 0x7F with OKAY, and ``sts_irq`` was high for the 225
clocks after the write. ``so_data`` was never unknown.

The RTL passes partly because its lane decoder finds no table entry for an
unknown symbol and takes the default, a code error. From there on the
segment sees known symbols, so this run shows that reset and the AXI path
leave nothing unknown, and not that the lane data cannot reach a control
output.

The bench pulls the resets low before the first clock edge because a clock
under an unknown reset lets the RTL's ``if`` statements settle some registers
before the reset acts. With two configuration clocks of unknown reset first,
the frame strobe case below passed.

Bad cases
---------

``tests/check_xcheck_cases.sh`` makes a copy of one RTL file under
``build/xsim/cases/`` with one reset assignment removed, runs the bench on
it, and expects ``XCHECK FAIL`` as the bench's last line. It also runs the
RTL as it stands and expects a pass.

.. list-table::
   :header-rows: 1

   * - Case
     - Removed from the reset branch
     - Result
   * - ``bvalid_reset``
     - ``axi_bvalid`` in ``axi_slave``
     - failed as expected, ``axi_bvalid`` unknown from the release on
   * - ``frame_strobe_reset``
     - ``port_fs`` in ``scanout_formatter``
     - failed as expected, ``so0_fs`` unknown until the core reset synchronizer released
   * - original
     - nothing
     - passed

The three runs took 3 s together.

Reset check on the netlists
---------------------------

The same bench ran on ``build/mso_top/6_final.v`` and
``build/mso_segment/6_final.v`` with the kit's cell, primitive and SRAM
models, read from the kit without their timing. The SRAM model needs the
kit's core behavioural model beside the 512x64 wrapper. The netlists were
built from this commit, since every input named in the content stamps of
both levels matches it. The run took 62 s and failed.

.. list-table::
   :header-rows: 1

   * - Output
     - Unknown from
   * - ``sts_locked``
     - 191 ns after the release, to the end
   * - ``so_ls``, ``so_fs``, ``sts_freerun``
     - the end of the first free-run frame, 3,004 clocks after the release
   * - ``so_de``
     - the first line after that
   * - ``sts_irq``
     - the write of ``IRQ_ENABLE``
   * - AXI handshake and responses
     - never

The unknowns come from the lanes. In segment 0 the deskew's ``aligned`` flag
goes unknown about 16 lane clocks after the release, then the parser's
``framing_locked`` and ``msa_valid``, the status unit's lane-side lock and the
segment's ``sts_locked``. At the end of the first free-run frame the line
aligner decides on acquisition from the segments' lock, so its mode, and with
it the panel timing, goes unknown. ``sts_irq`` follows the unknown
SEGMENT_ERROR and LOCK_CHANGE bits once they are enabled.

With the bench's ``+lanes_zero`` the lane data is held at 0 and the netlist
run passes in 7 s, with the RTL's counts of strobes, enabled clocks and
access latencies. So the reset tree, the clock gates, the scan flops and the
SRAM models add no unknown of their own. The failure is not pessimism of the
gate models but the lane data reaching the lock, which the RTL's decoder
hides. In the chip, lock and the choice to acquire do depend on what the
lanes carry.

Elastic-buffer depths
---------------------

``tests/entries/run_entries.sh`` copies ``rtl/mso_pkg.sv`` under
``build/xsim/entries/`` with ``ELASTIC_ENTRIES`` changed, compiles the bench
with the copy in place of the original, and runs the workload and the
crossing run.

.. list-table::
   :header-rows: 1

   * - ``ELASTIC_ENTRIES``
     - Workload
     - pairs_per_kilocycle
     - line_start_latency
     - Crossing
     - Time (s)
   * - 6
     - pass
     - 960
     - 7
     - pass
     - 2
   * - 30
     - pass
     - 960
     - 7
     - pass
     - 2

The throughput figure is the panel's locked rate, 480 pairs a 500-clock line,
so it shows that neither depth holds the panel back, not how much margin the
buffer has. To see that the copy takes effect we also ran depths 3, 4 and 5,
which the script takes as arguments. All six runs failed. At 3 and 4 the
panel never acquired the source. At 5 it acquired late, and the segments
flagged elastic-buffer overflows and delivered wrong pixels. That fits the
specification's round trip of 5 to 6.5 lane clocks, by which 6 entries are
the fewest that carry the average rate.

Weak points
-----------

* The RTL pass does not show that control outputs are independent of the
  lane data, for the reason above, and the netlist run cannot pass while the
  lane data is unknown. ``make xcheck-netlist`` therefore fails and does not
  belong in continuous integration as it stands.
* ``make xcheck-netlist`` depends on both levels' final layouts, so it reruns
  the flow when a flow input has changed.
* The depth runs give equal figures at 6 and 30. The bench does not report
  how close the buffer came to full, so the margin at 6 is known only from
  the failure at 5.
* The simulator ran with one simulating thread but showed a second, light
  thread of its own, about a tenth of a core.
