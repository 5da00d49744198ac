Stricter antenna check of the filled GDS
========================================

The sign-off command's antenna check runs ``check_antennas`` on the routed
layout with the technology LEF's rules. Of a hardened partition it sees only
the abstract, which carries no antenna areas, so a net that crosses a
partition's edge is judged without the gates or diodes on the other side.
The flow protects those nets with a diode beside each partition input's
first gate and beside each top-level gate that a partition drives. The
kit's own antenna deck for the GDS does see both sides, but it takes a gate
as protected when a diode lies anywhere on the finished net, so a diode that
only a higher metal joins also clears the lower metals, where the charge
builds up first.

``make antenna-strict`` runs the kit's deck with three changes, made at run
time into the build folder (``scripts/antenna_strict.sh``): a diode protects
a gate only at the steps whose layers already join them, and each step's
ratio is held to the limit without a diode (200 for metals, 20 for vias)
until then. The report (``scripts/antenna_report.py``) fails on any finding,
on a report for another cell, and on a report that lacks any of the deck's
31 rules; the script fails when the deck is missing, when it no longer takes
the changes, or when the run stops before its last rule.

What it does not check: once a diode has joined a gate, the changed deck
counts no further ratio for it, so the kit's limits with a diode (20,000 for
metals) are not applied by this check.

The run
-------

Both levels' filled GDS of the current build, whose final netlists are
those of commit db480ab (the layouts that the release run on 81c1861
rebuilt bit for bit), each with the partition, RAM and cell layouts merged
in. KLayout 0.30.8, 8 threads for the top and 4 for the partition, side by
side:

.. code-block:: text

   antenna-strict: mso_segment: 31 rules read, 0 findings
   antenna-strict: mso_segment: PASS          (4 min 6 s)
   antenna-strict: mso_top: 31 rules read, 0 findings
   antenna-strict: mso_top: PASS              (14 min 56 s)

Bad cases
---------

``make antenna-cases`` (in CI) writes three small layouts from the kit's
cells into the build folder (``tests/antenna/make_cases.py``), each an
inverter whose input carries a Metal1 plate of about 2,600 um2, and runs the
check on them, on a missing file and with no deck. Each case must end as
expected and print its own reason:

.. code-block:: text

   antenna-cases: no_diode: fail as expected     (Ant.b_Metal1 to Ant.b_TopMetal2, largest ratio 10624.1)
   antenna-cases: diode_m1: pass as expected     (diode cell joined on Metal1)
   antenna-cases: diode_m2: fail as expected     (diode joined only through Via1 and Metal2)
   antenna-cases: missing: fail as expected      (no GDS)
   antenna-cases: no_deck: fail as expected      (no antenna deck)

The kit's unchanged deck passes ``diode_m2`` with no finding, which is the
case that the stricter check exists for. In the changed deck the Metal1
ratio built up before the diode joins stays in the sums of the higher
steps, so ``diode_m2`` also fails at Metal2 and above; the check is the
more conservative for it.

The release run on commit 1f53698 ran the check among the own checks of
``make signoff``, on the GDS that it built from a clean checkout, with the
same result at both levels (record *Release run from a clean checkout*).
