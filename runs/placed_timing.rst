Placed timing of the final layouts
==================================

This record gives both levels' timing at placement from the layouts that the
release run on commit c50ad93 signed off (netlists of commit dd3e879), as the
flow's placement stage reports it: slow corner, ideal clocks, scan flops,
clock gates, 5% derates and the specification's uncertainty, functional
constraints with ``test_mode`` and ``scan_en`` left free. The figures are the
worst slack of each path group in ``reports/3_place.setup_paths.txt``.

.. list-table::
   :header-rows: 1

   * - Path group
     - Partition (ns)
     - Top (ns)
     - Period (ns)
   * - core_clk
     - +1.81
     - +0.09
     - 7.692
   * - cfg_clk
     - -
     - +2.76
     - 15.384
   * - lane clocks, worst
     - +1.57
     - +1.21
     - 7.407
   * - bounded crossings (``set_max_delay``)
     - +1.38
     - +1.43
     - -
   * - reset recovery
     - +1.69
     - -3.16
     - -

Every data path meets at placement at both levels. The top's worst, +0.09 ns
(1.2% of the period), runs from the AXI slave's request address in the config
domain through the register file's read decode into its answer register:

.. code-block:: text

   Startpoint: u_axi_slave.request_address[0]$_DFFE_PP0P_
   Endpoint: u_register_file.answer_read_data[9]$_DFFE_PP0P_
      4.92 v _10465_/Y (sg13g2_a22oi_1)
      5.81 v rebuffer3593/X (sg13g2_buf_1)
      6.98 ^ u_register_file.answer_read_data[9]$_DFFE_PP0P_/D (sg13g2_sdfrbp_1)
      7.07   data required time
      0.09   slack (MET)

The top's reset recovery misses come from ``core_rst_n`` through the test
mode bypass of the core reset synchronizer to the reset pins of the top's
core flops. The flow times this path because its constraints leave
``test_mode`` free, and bounds it at 6.0 ns from the port. At placement the
net reaches its loads through chains of single-strength buffers with slews
up to 1.42 ns:

.. code-block:: text

   Startpoint: core_rst_n (input port)
   Endpoint: segment_status_data[34]$_DFF_PP0_
             (recovery check against rising-edge clock core_clk)
      0.66 ^ _10257_/X (sg13g2_mux2_2)
      7.36 ^ rebuffer5090/X (sg13g2_buf_1)
      8.55 ^ rebuffer4655/X (sg13g2_buf_1)
      8.60 ^ segment_status_data[34]$_DFF_PP0_/RESET_B (sg13g2_sdfrbp_1)
      5.44   data required time
     -3.16   slack (VIOLATED)

The clock tree stage's repair rebuilds that net. The same group then meets
with +0.97 ns after the trees, +0.96 ns after detailed routing and +0.99 ns
in the final report, and the sign-off command's timing of both modes passed
in the release run. We did not change the placement stage for this, so the
placed report still shows the miss.

The pictures are the placed partition and the placed top of commit 8735a34,
with the scan enable tree, drawn from the placement DEFs by ``make images``
and scaled by the Makefile's rule for ``runs/images/%_place.png``.

.. image:: images/mso_segment_place.png
   :alt: Placed partition

.. image:: images/mso_top_place.png
   :alt: Placed top: four partitions in the west half, sixteen turned RAMs in the east half

With the scan enable tree
-------------------------

The layouts of commit 8735a34, which the release run on d739256 built bit
for bit, give at placement:

.. list-table::
   :header-rows: 1

   * - Path group
     - Partition (ns)
     - Top (ns)
   * - core_clk
     - +1.82
     - +0.26
   * - cfg_clk
     - -
     - +2.67
   * - lane clocks, worst
     - +1.53
     - +0.94
   * - bounded crossings (``set_max_delay``)
     - +1.39
     - +1.41
   * - reset recovery
     - +1.58
     - -4.12

The data paths meet at both levels, and the top's reset recovery misses are
again on the test-mode reset bypass from ``core_rst_n``, now 4.12 ns at the
worst. The release run's sign-off timing passed in both modes at both
levels.

Outlines
--------

The die and core outlines, read from each level's final DEF in OpenROAD
(``getDieArea`` and ``getCoreArea``), in um:

.. code-block:: text

   mso_segment die 435.84 x 1650.00 core 426.24 x 1632.96 at (4.80 7.56)
   mso_top die 3768.96 x 1685.88 core 3749.76 x 1663.20 at (9.60 11.34)

The top's core is 6.237 mm2 and its die 2.24 times as wide as it is tall.

Not checked
-----------

Placement was not rerun for this record; it reads the reports of the build
that the release run's netlists match bit for bit. Hold at placement is not
judged, since hold repair comes after the trees.
