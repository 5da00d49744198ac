Four-state reset check with the sources' stream
===============================================

Every control output of ``mso_top`` must be known after reset, with each
input at a known legal value and every register and RAM word starting
unknown. Lock and the choice to acquire depend on what the lanes carry, so
the check is only complete when the lanes carry a real stream: with unknown
lane data the final netlists cannot pass, and with zeros the lock path stays
idle. The reset check proper therefore drives the lanes from the segment
sources of the top-level bench (``tb/mso_segment_source.sv``), with the
workload's settings, and ``make xcheck-netlist`` runs it on both final
netlists. The earlier run with unknown lanes stays in as ``make
xcheck-netlist-unknown-lanes`` and is listed as open in ``signoff/pending``
(record *Four-state reset check and elastic-buffer depths*).

What is run
-----------

The bench ``tests/xcheck/mso_xcheck_tb.sv`` takes the parameter
``LANE_STREAM``. At 1 it places the four segment sources, which drive all
eight lane clocks and data words, with nominal lane clocks, the workload's
lane skews and phases, lane 1 wandering 1.5 ns and source lines of 519 lane
clocks in frames of 4 active and 3 blanking lines. ``scan_in`` is 0,
``test_mode`` and ``scan_en`` are low, and the idle AXI address, data and
strobes are 0. All four resets fall 0.1 ns after the start, before any clock
edge, and rise together after eight configuration clocks. The bench then
programs the panel as the workload does (``VACTIVE`` 4, ``FR_FRAME_LINES``
5, ``LINE_TIMEOUT`` 2,600, ``IRQ_ENABLE`` 0x7F, ``CTRL`` with FREERUN and
COMMIT), clears FREERUN after the first frame start, and lets the panel
acquire the source at the end of the first free-run frame. In the second
locked frame it reads ``STATUS``, clears ``IRQ_STATUS`` and reads
``IRQ_ENABLE`` back. The run ends 600 clocks after the eighth locked line.

From the release on, every core clock checks the scanout strobes
``so0_de`` to ``so3_fs`` on the rising edge and the AXI handshake and
response outputs, ``sts_pll_trim``, ``sts_locked``, ``sts_freerun`` and
``sts_irq`` on the falling edge. The check starts at the release rather than
at the end of the reset synchronizers, which is stricter. To show that the
run is not idle it also requires ``sts_locked`` at 1111, locked mode, two
locked frame strobes and at least 8 locked lines with 3,840 clocks of
``so_de`` on every port, and a known OKAY answer of the expected value to
each read.

The netlist run reads ``mso_segment/6_final.v`` and ``mso_top/6_final.v``
with the kit's cell, primitive and SRAM models without their timing, as the
earlier run does. The RTL runs read ``tb/models.f`` for the RAM. Neither
model initializes a register or a RAM word. All runs used one simulating
thread and seed 1, on the RTL and bench of commit ``47316f9`` and its final
netlists (every input named in both levels' content stamps matches it).

Results
-------

The netlist run passed, with the same figures as the RTL run::

   NOTE: sts_locked 1111 from 24499.020 ns
   NOTE: locked mode from 47667.324 ns, 2 locked frame strobes
   NOTE: port 0 locked: 8 line strobes, 3840 clocks with so_de, 0 of them with so_data unknown
   NOTE: STATUS read as 000000f0
   NOTE: 11782 core clocks checked, sts_irq high in 5668
   XCHECK PASS
   xcheck netlist stream: PASS (44 s)

Ports 1 to 3 gave the same counts as port 0, and ``so_data`` was never
unknown in the 5,760 clocks with ``so_de`` high on each port.

.. list-table::
   :header-rows: 1

   * - Run
     - Target
     - Before
     - After
   * - RTL, unknown lanes
     - ``make xcheck``
     - pass, 1 s
     - pass, 1 s
   * - RTL, stream
     - ``make xcheck``
     - not run
     - pass, 2 s
   * - netlists, unknown lanes
     - ``make xcheck-netlist-unknown-lanes``
     - fail, 101 s (then ``make xcheck-netlist``)
     - fail, 86 s, ``sts_locked`` unknown from 307.680 ns
   * - netlists, stream
     - ``make xcheck-netlist``
     - not run
     - pass, 44 s (66 s beside other runs)

Bad cases
---------

``tests/check_xcheck_cases.sh`` now runs each RTL case with the lanes
unknown and with the stream, and adds one case that only the stream can
reveal. Given ``netlist`` (``make xcheck-netlist-cases``) it makes a copy of
the partition's final netlist with the reset pin of the parser's
``framing_locked`` flop tied high, found by the register's name, and runs
the netlist check on it.

.. list-table::
   :header-rows: 1

   * - Case
     - Lanes
     - Result
   * - ``bvalid_reset``
     - unknown, stream
     - failed as expected, ``axi_bvalid`` unknown from 123.072 ns
   * - ``frame_strobe_reset``
     - unknown, stream
     - failed as expected, ``so0_fs`` unknown from 119.226 ns
   * - ``framing_lock_reset``, RTL without the reset of ``framing_locked``
     - stream
     - failed as expected, ``sts_locked`` ``x00x`` from 5330.556 ns, and ``sts_irq`` from 5345.940 ns
   * - ``framing_lock_netlist``
     - stream
     - failed as expected, the same lines, in 42 s
   * - original RTL
     - unknown, stream
     - passed

The same ``framing_lock_reset`` copy passes with unknown lanes. There the
deskew never aligns and no attribute set arrives, so the unknown flag meets
known zeros in the lock term. With the stream, ``sts_locked`` is unknown in
2,492 clocks, from the time the deskew has aligned and the attributes have
arrived until the parser first holds framing.

What is not checked
-------------------

* Only the power-up reset, with all four resets together. A core, a
  configuration or a lane reset alone in mid-run is not checked for
  unknowns.
* One source setting, the workload's. Spread, the crossing run's clock
  offsets and skews, lane errors and lost lines are not part of the run.
* Pixel data and ``scan_out`` are counted but not checked, and test mode is
  not run.
* ``sts_freerun`` resets low, although the block leaves reset in free-run
  mode and ``STATUS`` reads FREERUN_ACTIVE 1 after reset. It rises at
  138.456 ns, in the third core clock after the release. It is known
  throughout, so the check does not flag it.
* The netlist runs need both levels' final stage. The partition's is
  already built for the top's views, so the top's final stage adds about
  70 s.
