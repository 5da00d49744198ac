Sign-off trial on the first routed layouts
==========================================

The sign-off command ran group by group on both levels' routed layouts of RTL
commit d54521c (``--only layout,timing`` and then ``--only decks``). It read
the committed constraints and configurations. Function checks, equivalence,
structure and crossings were not part of this trial.

Partition
---------

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  corners      12 of 12 items passed
   PASS  grid         7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          25 of 25 items passed
   PASS  routing      6 of 6 items passed
   figures: ... power_mw=33.406 period_ns=7.692 setup_slack_ns=1.6477 hold_slack_ns=0.052788

Slack, electrical, parasitics, power and IR drop passed too; they were shown
as failures only because ``signoff/pending`` still listed them. DRC and LVS
passed on the partition's GDS in the decks run (6 minutes).

Top
---

.. code-block:: text

   PASS  placement, grid, antenna, macros, corners, routing, exceptions, sdc
   OPEN  constrained  18 of 19 items passed
           fail clock/shift: 8 register clock pins have no clock: u_seg0/core_clk, u_seg0/lane0_clk, ...
   OPEN  power        0 of 1 items passed
           error run: the workload test=workload fails on the final netlist: ... port 0 line 0 of source frame 2 is blank
   figures: ... setup_slack_ns=0.021871 hold_slack_ns=0.064667

Slack, electrical, parasitics and clocks passed (shown failing only for their
stale pending rows). DRC passed on the top's GDS after 57 minutes. LVS passed
every item but ``inside/mso_segment``, which needs the partition's own whole
run first.

What stays open from this trial:

* ``constrained:clock/shift`` at the top: the partition has one timing view for
  all modes, its functional one, so its clock pins carry no clock while the top
  shifts. This was listed as a limit of the command, a reading later found
  wrong (record *Shift-mode views of the partition at the top*).
* Power and IR drop at the top: the workload run fails on the gate-level
  netlist with every line blank, although it passes on the RTL. The cause was
  not found in this session, and the gate-level simulation check is open.
