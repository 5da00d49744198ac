Gate-level simulation from random register values
==================================================

The sign-off command's gate-level simulation of the top runs the bench on the
top's synthesized and final netlists, with the partitions as their RTL, once
from registers at 1 and three times from random register values (seeds 1 to
3). It ran with ``signoff run signoff/mso_top.toml --only gatesim`` on
signoff 1.6d, first on commit 00de7f0 and then on the change below, each time
on layouts rebuilt from the commit in this repository's build folder.

Before the change
-----------------

On commit 00de7f0, 0 of 22 items passed. Every run from random values
stopped in the first core clock, at 1 ns, on the FIFO's Gray-step assertion,
for example::

   fail final/test=workload: fails from seed1, seed2, seed3:
     mixed_clock_fifo.sv:129: Assertion failed in
     mso_tb.dut.u_u_seg3.u_deskew.u_lane1_fifo

and the runs from registers at 1 passed (``BENCH PASS``, 960 pairs a
kilocycle, latency 7). The first clock edge comes before any reset has acted:
the asynchronous resets hold from time 0, but the simulator sees no falling
edge at time 0, so the reset branch first runs at that edge. In the same edge
the FIFO's reset synchronizer still shows its random start value, the FIFO
sees its side out of reset, and the assertion compares two pointer registers
that hold random values. The design is not at fault: the pointers are reset
before any data can pass. The assertion had only ever run from registers at 0.

The change
----------

``rtl/mixed_clock_fifo.sv`` now checks each pointer step from that side's first
reset on. The check and its flag stand under ``ifndef SYNTHESIS``, so
synthesis does not see them: the synthesized and final netlists of both
levels came out bit for bit as before (partition final netlist SHA-1
``4c421ad2``, top ``06c92642``), and the partition's GDS too.

After it, the same run gave 22 of 23 items passed in 115 s. The one failure
was the pending row for this check, which no longer had anything to hold.

Its bad input
-------------

``make gray-cases`` (``tests/check_gray_cases.sh``) runs the FIFO's unit test
at 6 and 30 entries on the RTL, and on a copy whose Gray conversion returns the
binary index. The RTL passes at both depths. The copy fails at both depths at
the line of the write pointer's assertion; the unit test's own order and
integrity checks still pass on it, since the simulator never samples a pointer
in mid-change, which is why the assertion is needed::

   gray case original at 6 entries: passed as expected
   gray case binary at 6 entries: failed as expected at mixed_clock_fifo.sv:142
   gray case original at 30 entries: passed as expected
   gray case binary at 30 entries: failed as expected at mixed_clock_fifo.sv:142

Weak points
-----------

* The unit test holds both resets from time 0, so it does not itself start
  from random values; the sign-off command's gate-level runs are what show
  the change at work.
* The case proves that the assertion catches a binary pointer, not every
  possible wrong code.
