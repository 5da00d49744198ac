Crossing run: overflow at the longest lock delay
================================================

The bench's crossing run puts segment 3 exactly two lines ahead of segment 0,
with the four segments' lane clocks 300 ppm apart and lane 1 sixteen symbols
late in segments 0 and 1 and early in 2 and 3. It sets ``LOCK_DELAY`` to the
largest value the interface allowed, 16, so that every line starts as late as
it can. In the first sign-off bench run on the integrated RTL (``signoff run
signoff/mso_top.toml --only lock,design,bench``), that run failed:

.. code-block:: text

   ERROR at 91847.326 ns: OVERFLOW_COUNT 0x038 reads 01000000, expected 00000000 under mask ffffffff
   ERROR at 93746.250 ns: port 3 line 5 of source frame 2 is blank
   ERROR at 132190.866 ns: port 3 line 4 of source frame 3 is blank

Segment 3 found no free RAM once a frame. The bench's source has about 5
core clocks of horizontal blanking a line, so the leading segment's header of
line n+4 arrives about 505 clocks after the lagging segment completes line n.
The RAM of line n is free only at ``LOCK_DELAY`` + 488 clocks after that, and
the lagging segment's late lane 1 and the crossings' jitter take the rest.
The specification's first margin assumed 20 clocks of blanking.

We ran the same build with the bench's ``+lock_delay`` and ``+lead_clocks``
plusargs to find the margin:

.. list-table::
   :header-rows: 1

   * - ``LOCK_DELAY``
     - Extra lead of segment 3
     - Errors
   * - 0, 4, 8, 12, 13, 14
     - 0
     - 0
   * - 15
     - 0
     - 4
   * - 16
     - 0
     - 5
   * - 8
     - 2, 4 and 6 clocks
     - 0

The fix caps ``LOCK_DELAY`` at 12 (``line_aligner``, and *Yamdrok-MSO
interface*, section *Registers*), which keeps two clocks in hand at the
worst phase and about six at the default of 8. The plan's bound of at most
16 clocks is still met, but the values 13 to 16 are no longer available,
which the README lists as open. The bench's crossing run keeps asking for 16, which now acts as
12.
