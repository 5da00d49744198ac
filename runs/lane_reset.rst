Lines after a lane reset in mid-frame
=====================================

A probe run of the bench, made while the surviving mutants were studied,
reset link A in line 2 of a locked 9-line frame. Until the source's next SR
the segments delivered a wrongly descrambled line numbered ``line 0 parity
1``, and the panel showed it as the next frame's line 0 on ports 0 and 1::

   ERROR at 116760.714 ns: port 0 line 0 pair 0 is 34add29e4687255, expected 60be89ec5b6b543 (source frame 3)

The descramblers restart from their seed at a lane reset, while the
source's scrambler runs on until its next SR. Every VB-ID and data byte
before that SR is garbage. The interface only asked for a blanking VB-ID
before the first line after a reset, and a garbage VB-ID reads as blanking
three times in four. A garbage attribute set could also have been stored,
which gives lock.

RTL change
----------

This is the one RTL change after the freeze at f5d1a44, commit 89ed052.
The stream parser keeps a flag that is cleared by its reset and set by an SR
on lane 0. A blanking VB-ID sets the line count, and an attribute set is
committed, only with the flag set. *Yamdrok-MSO interface*, sections
*Line numbers* and *Lock*, states the rule, and the review table has it as R15.

The bench's lane reset run now also resets link A in the middle of a
locked frame and has the source skip the next frame's SR, as a source may
(it must send one at least every 512 line periods). Until the SR after
that, segments 0 and 1 must stay unlocked, deliver no line header (their
``COUNTS`` unchanged) and keep the attributes last sent after an SR; after
it they must lock again and the panel must show whole source lines.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``reset_lanes``
   * - before the change (f9d87d4)
     - fails: ``segment 0 COUNTS from the lane reset to the SR 0x12c reads 00090019, expected 00080017``, and the same on segment 1
   * - after the change (89ed052)
     - passes

With this run's 3-line frames the panel gives up the link on its line
time-out before the old RTL's garbage lines reach the scanout, so the run
catches the fault through ``COUNTS`` (two garbage line headers and a frame
delivered), not at the pins. A frame long enough to show it at the pins
would about double the run's time.

Layout after the change
-----------------------

Both levels were rebuilt from the new RTL with the unchanged flow. Three
faults of the flow then showed in sign-off, none of which the old
placement had met:

* The partition's ``crossings`` check failed: a lane handshake's first
  synchronizer stage stood last in its clock domain in a scan chain, so it
  fed the lockup latch as well as its second stage. The chain planner moved
  such a stage off the end of a chain but not off the end of a domain. It
  now does both (commit 7ae830f).
* The top's shift-mode hold failed by 0.512 ns at the slow corner, from
  ``rxa_l1_data[3]`` to ``u_seg0/lane1_data[3]``, 167 endpoints in all. In the
  functional constraints ``scan_clk`` is no clock, so the port buffering gave
  it a ``sg13g2_buf_1``, which drove 193 fF to the partition's three test
  clock muxes with a slew of 1.2 ns and 0.84 to 0.93 ns of delay. The
  partition's lane registers then took ``scan_clk`` later than the top's own
  registers, against whose mean arrival the top's shift inputs are timed.
  The port buffer of ``scan_clk`` is now a ``sg13g2_buf_8`` at both levels.
* The top's ``electrical`` check failed on ``port_buffers``: placement
  repair had taken away the buffer of ``cfg_rst_n``, which then drove its
  reset synchronizers straight. Each repair now ends by buffering any input
  port whose net reaches a cell other than a buffer, a hold delay cell or an
  antenna diode (commit dd3e879); in the rebuild it added one, on
  ``cfg_rst_n``.
