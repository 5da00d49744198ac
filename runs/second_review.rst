Second review of the later changes
==================================

The changes of review rows R11 to R15 (the line time-out, the AXI handshake
under a reset of one side, line headers and numbering, the capture cycle's
timing, and the parser's rule after a lane reset) had not been reviewed by
anyone who had no part in them. A second review read only the requirements
and the specification (interface included), worked cases through them, and
reported faults with their failing cases and the outcomes that the
specification left open. Each case was then checked against the RTL, and
seven probe runs of the bench, in a scratch copy, tried the ones that the
RTL could not settle by reading.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - Row
     - Case
     - RTL
     - Outcome
   * - R16
     - one line lost in the lagging segment at the crossing run's worst phase
     - fault
     - open, failing bench run
   * - R17
     - link reset released between lane 1's and lane 0's SR
     - fault
     - open, failing bench run
   * - R18
     - false BS in the active region
     - fault
     - open, failing bench run
   * - R19
     - line period under 0.5% down-spread
     - correct, no margin
     - interface text, open as a risk
   * - R20
     - lost last line with 7 blanking lines
     - as built, default too short
     - interface text
   * - R21
     - core reset while a response is valid
     - correct
     - interface text
   * - R22
     - time-out in mid-frame
     - as built
     - interface text
   * - R23
     - outcomes left open
     - as built
     - interface and specification text

The probes gave these figures on the RTL of commit 8735a34:

.. code-block:: text

   skip none LD12:        OVERFLOW_COUNT 00000000
   skip 3   LD12:         OVERFLOW_COUNT 01000000, unexpected blank lines 0 0 0 1
   skip 3   LD 9,10,11:   00000000
   skip 3   LD8 lead 4:   01000000, unexpected blank lines 0 0 0 1

   release -60 ns before lane 0's SR:   even wrong 0, odd wrong 0
   release -40/-25/-15 ns:              even pixels wrong 0, odd pixels wrong 480 (every line, two frames)
   release  -5 ns:                      nothing delivered until the next SR, then all correct

   false BS at symbol 1000 of line 2:   line 2 ended at 232 pairs, source lines 3 to 7
                                        delivered as 4 to 8, panel line 3 blank

A lost line 0 was also probed, and the RTL keeps the numbers of the later
lines. The one error of that probe was the probe's own expectation of a line
whose VB-ID it had damaged, which by the specification delivers nothing.

A trial fix for R17
-------------------

The parser takes the descramblers as in step at an SR on lane 0 alone. We
tried requiring the SR on both deskewed lanes at the same symbol, a one-line
change. Ten of the bench's twelve runs passed, but two failed:

.. code-block:: text

   reset_lanes: ERROR at 113868.522 ns: the panel timed out on the line lost to the reset of link A
   test_mode: ERROR at 255141.000 ns: segment 0 CRC_R 0x110 reads 00000000, expected 00003c6e under mask ffffffff

A second trial took the SR only while the deskew reports both lanes
aligned. The review's run ``review_lane1_sr`` then passed, but more of the
twelve failed than in the first trial: ``workload`` and ``crossing`` read
empty line CRCs for a segment, and ``reset_lanes`` and ``test_mode`` failed
with the lines above. We take it that the deskew is not yet aligned at the
first SR after a reset, so the parser waits for a later SR and the
segment's lines are missing, but we did not trace it. Neither change was
kept, and the RTL is unchanged.

Tests
-----

The three faults have bench runs of their own, ``review_skipped_line``,
``review_lane1_sr`` and ``review_false_bs``, which check the
specification's rules and failed on the RTL of this review. They are not
among the twelve runs that the sign-off command runs, and ``make
review-runs`` runs them. All three faults were fixed later and the runs now
pass (record *Fixes of the second review's faults*).

Not checked
-----------

R19 to R21 and R23 were settled by reading the RTL and by probes that are not
kept as tests. Within this review no fix for R16 to R18 was tried beyond the
trials above.
