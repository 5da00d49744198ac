Hand-off constraints
====================

Both levels, the segment partition ``mso_segment`` and the top ``mso_top``,
have committed constraints for the ``func`` and ``shift`` modes. Their port
budgets count from the mean arrival of the clock at the level's registers:
the SDC sources the sign-off command's SDC procedures, whose ``at_mean_arrival``
returns ``-clock CLOCK -reference_pin PIN`` for the register nearest that
mean. Chip integration has neither these procedures nor our machine, so the
hand-off now carries constraints that stand alone, written by
``scripts/handoff_sdc.tcl`` from the committed ones and read back by
``scripts/handoff_check.tcl`` as part of ``make handoff``.

What chip integration receives
------------------------------

Each level's hand-off folder holds one SDC for each mode and corner, named
``LEVEL.MODE.CORNER.sdc`` (for example ``mso_top.func.slow.sdc``), beside
the Liberty views ``LEVEL_MODE_CORNER.lib``. We chose one file a corner
because the resolved budgets differ by corner (the partition's core clock
reaches its registers 0.55 ns after the port at the fast corner and 1.38 ns
at the slow one), and a multi-mode multi-corner set-up binds exactly one
constraint file to each analysis view. A single file with per-corner
branches would need a variable that each team sets its own way.

A generated file keeps the committed text, comments included, with three
changes:

* the sign-off procedures are no longer sourced,
* each budget against the mean arrival becomes a plain delay against the
  clock's edge at the port, under a comment that names the reference
  register and its arrival,
* ``set_propagated_clock [all_clocks]`` closes the file, since the budgets
  assume the layout's clock trees, as sign-off times them.

The timer takes a reference pin's early arrival for ``-min`` and its late
arrival for ``-max``, for input and output delays alike. An input delay
therefore gains the arrival and an output delay loses it. For the partition
in the functional mode at the slow corner (reference register
``u_status.g_lane[1].disparity_total[11]$_DFFE_PP0P_/CLK``, reached 1.3078
to 1.4468 ns after the port edge):

.. list-table::
   :header-rows: 1

   * - Ports
     - Committed
     - Handed off
   * - ``ctl_*`` input, min / max
     - 0.0 / 3.5
     - 1.3078 / 4.9468
   * - ``pix_* sts_*`` output, min / max
     - -0.2 / 3.5
     - -1.5078 / 2.0532

Generation and its own check
----------------------------

The generator runs one OpenROAD session a level, mode and corner on the
final netlist, the corner's libraries and its parasitics. It reads the
committed SDC command by command as sign-off does (parasitics first,
``clock_tree_built`` set), evaluates each command and writes it out, and
fails on any use of those procedures that it cannot resolve. A second session then
reads the written file alone and must give the same slack at every timed
endpoint, setup and hold, within 0.1 ps, the rounding of the written
values. An unresolved copy of the partition's file, with the ``ctl_*``
maximum put back at 3.5 ns, failed that comparison at 6 endpoints
(``u_elastic_buffer.enable$_DFF_PP0_/D``: 4.6969 ns against 3.2501 ns)
while the worst slack of every clock was unchanged, which is why the
comparison is made by endpoint.

The hand-off check
------------------

After the folders are filled, ``make handoff`` reads each of the 12 files
in a fresh OpenROAD session with the level's hand-off netlist and SPEF, the
kit's libraries of the corner and, for the top, the partition's hand-off
LEF and Liberty of the same mode and corner. A file fails when:

* it sources or reads another file, names an absolute path or reads the
  environment,
* an exception (false path, multicycle path, delay bound, case analysis,
  clock group, disabled arc) has no comment in its paragraph,
* any command gives an error or a warning, or a ``get_*`` search matches
  nothing,
* a port listed by ``check_setup -no_input_delay -no_output_delay`` has no
  exception from or to it (a delay bound or a full false path) and is
  timed on some path when given a trial delay from each clock,
* a port that has a delay lacks one of rise and fall, minimum and maximum.

``scan_clk`` in the functional mode is the one port let through as
reaching nothing timed: ``test_mode`` held low turns every clock mux away
from it.

Results
-------

Runs were made on a copy of the release build, with sign-off's own
extraction of each corner (``HANDOFF_SPEF`` set to the sign-off run's
parasitics). The committed constraints, read in our session, gave the worst
setup and hold slack of all 12 mode and corner pairs exactly as the release
sign-off run had reported them. All 12 written files agreed with them at
every endpoint, by 0.05 ps at most, and all 12 passed the hand-off check.
For one mode and corner a level:

.. code-block:: text

   handoff_sdc: mso_top.func.slow.sdc agrees with sign-off's reading at 28810 endpoint checks (largest difference 0.0482 ps)
   handoff_check: PASS mso_top.func.slow.sdc (700 ports with delays, 44 by exceptions, 1 reaching nothing timed)

.. list-table:: Worst slack (ns) by capturing clock, functional mode, slow corner
   :header-rows: 1

   * - Level, clock
     - Setup, committed
     - Setup, handed off
     - Hold, committed
     - Hold, handed off
   * - partition, ``core_clk``
     - 1.6329
     - 1.6329
     - 0.2112
     - 0.2112
   * - partition, ``lane0_clk``
     - 1.6336
     - 1.6336
     - 0.2706
     - 0.2706
   * - partition, ``lane1_clk``
     - 2.6835
     - 2.6835
     - 0.3562
     - 0.3561
   * - partition, unclocked (delay bounds)
     - 3.7726
     - 3.7726
     - -
     - -
   * - top, ``core_clk``
     - 0.3899
     - 0.3899
     - 0.2216
     - 0.2216
   * - top, ``cfg_clk``
     - 2.8616
     - 2.8616
     - 0.4646
     - 0.4646
   * - top, ``rxa_l1_clk`` (the lane with the least setup slack)
     - 1.8806
     - 1.8806
     - 1.0574
     - 1.0574
   * - top, unclocked (delay bounds)
     - 1.5961
     - 1.5961
     - -
     - -

The 32,264 endpoint checks of the partition differed by 0.015 ps at most and
the top's 28,810 by 0.048 ps. The one hold figure that moves in the last
digit is such a rounding.

``tests/check_handoff_cases.sh`` (``make handoff-cases``) checks broken
copies of the handed-off files of both levels (functional mode, slow
corner). Each failed for the expected reason, and the files as handed off
passed:

.. list-table::
   :header-rows: 1

   * - Case
     - Reason given
   * - ``ctl_*`` misspelled as ``ctrl_*``
     - ``get_ports ctrl_* matches nothing``
   * - sources ``mso_segment_budgets.tcl``, which is missing
     - reads another file (and the session's own error)
   * - the ``ctl_*`` input delays removed
     - ``input ctl_enable has no input delay and no exception``
   * - the ``pix_* sts_*`` maximum output delay removed
     - ``has no rise max delay``
   * - the reset bounds without their comment
     - ``set_max_delay without a comment``
   * - the committed SDC, which sources the sign-off procedures
     - names a path outside the hand-off folder
   * - one of two ``get_cells`` patterns misspelled (top)
     - ``instance 'u_register_file.answer_rdata*' not found``
   * - ``get_clocks cfg_clock`` (top)
     - ``get_clocks cfg_clock matches nothing``

The case script was seen to fail once, when it expected the partly
misspelled ``get_cells`` to be reported as matching nothing. The search
still matched the other pattern, and the check caught it by the timer's
warning instead.

Parasitics and open points
--------------------------

By default the budgets are resolved on the parasitics that the views are
written from: each corner's extraction where the flow writes one, otherwise
the flow's single nominal extraction, which is handed off. That nominal
extraction puts the partition's core clock 35 ps earlier at the slow corner
than sign-off's (1.2730 to 1.4084 ns against 1.3078 to 1.4468 ns), so its
budgets differ from sign-off's by that much. The default with each corner's
extraction was not run, because that extraction was not yet in the build.

The top's shift mode is signed off at the slow and fast corners only. Its
typical file is generated and checked, but no sign-off run judges it.
