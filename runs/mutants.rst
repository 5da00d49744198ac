Surviving mutants and their tests
=================================

The sign-off command's mutant check on the RTL of commit f12e0fe left four
survivors at the partition level (6, 18, 29 and 98) and three at the top
(11, 13 and 95). We read each one against the RTL and the interface, and
checked the reasons given in the record *Whole sign-off runs of both
levels*. None of them can be shown at the top's ports by a check that the
interface decides, so the top-level bench is unchanged. Five (6, 18, 29, 95
and 98) are now caught by new checks in unit benches, two (11 and 13) were
already caught by theirs, and each of the seven has a bad case.

Partition mutants
-----------------

**6, the write side's reset synchronizer of the elastic buffer's FIFO keeps
its first stage through a reset.** The write side then leaves reset one lane
clock after the release instead of two. ``write_ready`` still follows the
read side's running flag through two flops, so the change shows only when
that flag is already up at the write side's second clock after the release.
The read side needs three core clocks for it, so this takes a lane clock
slower than about 87 MHz (1.5 core periods), or one that stops across the
release of a core reset. The interface allows both, since it gives the lane
clocks as 135 MHz at most. A line header that reaches the unpacker in the
one clock that opens early is then delivered instead of dropped. The
interface only says that the lane side writes nothing until both sides have
left reset, with no clock count, so both outcomes meet it and the top-level
bench has nothing to compare against. In test mode the synchronizer is
bypassed. The FIFO's unit bench now releases both sides with a 40 ns write
clock and expects ``write_ready`` on the fourth write clock, two in the
write side's reset synchronizer and two in the read-running synchronizer.
One clock less would release the write side unsynchronized. It is caught::

   ERROR: write_ready rose 3 write clocks after the release, expected 4

**18, the last tap of the deskew's lane 0 delay line is never reset.** Our
earlier reason was wrong in its detail. In functional use the segment's
reset synchronizer holds the deskew in reset for at least two lane clocks
after the release, and the first of them loads the tap with the tap before
it, which the reset holds at 0. So the change cannot show. In test mode that
synchronizer is bypassed, and a lane reset with no ``scan_clk`` edge in it
leaves the tap's word in place, which can hold a line start. The deskew
takes it as lane 0's line start
and waits up to seven clocks for lane 1, which cannot arrive that soon
because lane 1's FIFO restarts empty. Meanwhile it ignores a new line start
on lane 0. That shows only if lane 0's next line start comes within about
two words of the reset, as from a PHY that relocked at once, and then the
segment aligns one line later. The interface gives no line count for
aligning after a lane reset, so the top-level bench cannot fail it. The
deskew's unit bench now pulses the lane reset between two clock edges while
the tap holds a line start. The stream resumes with lane 0's next line
start in the second word and lane 1's 12 symbols later, and the bench
expects the deskew aligned, with a skew of 12, 1.5 lines after that first
pair. It is caught::

   ERROR: reset between clock edges: aligned 0, skew 12, 1.5 lines after the first line starts

**29, the unpacker's skid queue write pointer is never reset.** Our earlier
reason was wrong. The pointer is cleared whenever ``accept`` is low, not at
line starts. In the segment ``accept`` is the FIFO's ``write_ready``, which
falls at the same moment as the unpacker's reset, because the FIFO's write
side resets with the lane side. It stays low for at least the first lane
clock after the release, in test mode too, since the read-running
synchronizer is not bypassed. That clock clears the pointer before any
entry can be written, so no port stimulus shows the change. At the
unpacker's own ports ``accept`` may stay high through a reset. Its unit
bench now resets it with ``accept`` high while the pointer is off 0, and
expects the next line whole. It is caught::

   reset with accept high: 0 complete lines, expected 1

The mutant's copy fails from the first line too, since the four-state unit
run leaves the pointer unknown until ``accept`` first falls.

**98, rate recovery captures whether or not its request was acknowledged.**
The core copy of the rate and the attributes then loads in every clock of
``request_synced``, not only the first. In functional use this never
changes an output, in any run and not only in ours. The holds and the
quotient change only on ``load``, which waits until ``request`` and
``acknowledge_synced`` are both low, and ``acknowledge_synced`` falls only
after ``request_synced`` has fallen. A lane reset clears the holds, but it
also resets both ends of the handshake at once, asynchronously. So every
extra capture loads the values that the copy already holds. The only
difference comes when ``scan_en`` is high between the first and the second
capture clock and low at the second, because the forced bank clock then
loads new attributes. That is shift mode, for which the interface defines
no function, so the top-level bench has no check. We take the command's
failed proof to come from its cutting out the synchronizer instances, which
hides the order of the handshake.

The rate recovery's unit bench passed on a copy with the change at first,
since it compared only the values that the core copy ends with. It now also
checks the capture itself: the core copy may load in the first clock of a
request only, so the capture enable must never be high in two core clocks in
a row. It is caught::

   ERROR: core copy loaded in two clocks of one request at 251000

Top mutants
-----------

**11, bit 7 of the descrambler's seed key inverted, in segment 0's lane 1.**
That bit keys the first symbol after an SR that shares its word, which is
the VB-ID. The parser takes VB-ID from lane 0 alone, so our earlier reason
holds and no port shows it. The descrambler's unit bench checks every
symbol after an SR at each place in the word, and already fails on a copy
with the change::

   mismatch: 074aa470b6 want 0742a470b6

**13, the line reader's parity check stuck at 0.** Our earlier reason
holds. We also looked for a read of a word that was never written, but the
reader reads only complete lines, and at the all-ones start an all-ones word
has even parity in each quarter. The line reader's unit bench already
catches it::

   ERROR: 0 parity errors, expected 1

**95, the second stage of the elastic buffer's read-running synchronizer is
never reset, in segment 1.** That stage is ``write_ready`` itself, which
then stays high after a reset until the next lane clock loads the reset
first stage. Our earlier reason was wrong, since any reset that reaches the
FIFO resets both of its sides. In functional use the extra clock follows
only a core reset, with the unpacker still running. The unpacker then
sends one more entry into a write side held in reset, where it is lost, and
the next clock drops the line anyway, so nothing changes. In test mode a
core reset with no ``scan_clk`` edge in it leaves ``write_ready`` high in
the first clock after it. A line header in that clock would reach the core
side without its pairs, and the top would discard the short line. The
interface gives no outcome for a header in the first clock after a reset,
so the top-level bench has no check. At the FIFO's ports the change breaks
the rule that no port accepts a transfer while the logic behind it is in
reset. The FIFO's unit bench now checks ``write_ready`` low and
``write_full`` high 1 ns after either side's reset asserts, before any
clock. It is caught::

   ERROR: write side open in the clock of its own reset

Bad cases
---------

``tests/check_unit_cases.sh`` applies each change above to a copy of its
RTL file by ``sed``, runs the unit bench on the copy, and expects the bench
to fail at the check that names it. A change to a module changes every
instance of it in the bench. For 6 both reset synchronizers of the FIFO
change, and only the write side's moves the clock that the check counts.
For 95 the copy leaves out the reset of the second stage only where the
synchronizer is one bit wide, which in the FIFO is the read-running one.
The copies for 18 and 95 keep their value through clock edges in reset,
where the mutant loads its D input, so both new checks look before any edge
has passed in reset, where the two behave alike. For 6 the first stage is 1
either way. ``make unit`` gave:

.. code-block:: text

   unit case parity_stuck: failed as expected, fail: ERROR: 0 parity errors, expected 1
   unit case write_reset_early: failed as expected, fail: ERROR: write_ready rose 3 write clocks after the release, expected 4
   unit case deskew_tap_kept: failed as expected, fail: ERROR: reset between clock edges: aligned 0, skew 12, 1.5 lines after the first line starts
   unit case unpacker_pointer_kept: failed as expected, fail: reset with accept high: 0 complete lines, expected 1
   unit case seed_key_bit: failed as expected, fail: mismatch: 074aa470b6 want 0742a470b6
   unit case ready_kept: failed as expected, fail: ERROR: write side open in the clock of its own reset
   unit case capture_every_clock: failed as expected, fail: ERROR: core copy loaded in two clocks of one request at 251000
   unit case broken: failed as expected, no-verdict
   unit cases: all 8 rejected as expected

All fifteen unit benches pass on the RTL, and the FIFO's bench still passes
at 6 and 30 entries in ``tests/check_gray_cases.sh``.

Sign-off mutant check
---------------------

The command's mutant check runs only the top-level bench, so its counts do
not move. We ran the check again at both levels after the changes. The top's
counts take in the mutant of each draw that the command proved equivalent
(21 and 106). The bench run time is the command's figure
for the 12 runs together. The bench is the same in all four rows, and the
times differ with the machine's load.

.. list-table::
   :header-rows: 1

   * - Level
     - Caught, all
     - Caught, control
     - Survivors
     - Bench run time (s)
   * - partition, before
     - 27 of 30
     - 19 of 20
     - 6, 18, 29, 98
     - 28.2
   * - partition, after
     - 27 of 30
     - 19 of 20
     - 6, 18, 29, 98
     - 30.4
   * - top, before
     - 28 of 30
     - 19 of 20
     - 11, 13, 95
     - 35.4
   * - top, after
     - 28 of 30
     - 19 of 20
     - 11, 13, 95
     - 32.7

Not checked
-----------

The top-level bench was not changed, so we did not rebuild the mutant bench
by hand. The claims that 6, 18, 29 and 95 need a slow or stopped lane
clock, test mode, or a header in one given clock to show at the ports come
from reading the RTL, and no top-level run tried those stimuli. The check
for 98 reads the capture enable inside the unit, not a port, and no run
drove ``scan_en`` in the middle of a transfer.

The draw on commit db480ab
--------------------------

The RTL changes for the second review's faults moved the numbers of the
draw. On the layouts of commit db480ab the partition's survivors are 8, 20,
22 and 97 and the top's 11, 13, 30 and 95. Partition mutants 8, 20 and 97
are the mutants 6, 18 and 98 above, and the former 29 is not among the
survivors. Two are new, and both act on one symbol position of the
stream parser's four-symbol word, which the twelve runs do not reach:

* partition mutant 22 takes lane 1's descrambler as in step for a VB-ID in
  the last symbol of a word;
* top mutant 30, in segment 2 alone, lets a false BS in the first symbol of
  a word leave the line open.

The parser's unit bench now sends a false BS at each of the four positions
and holds lane 1 out of step across blanking VB-IDs at every position, and
two bad cases (``lane1_step_last`` and ``false_bs_first``) carry these two
mutants and fail. The same change at each of the other three positions also
failed the unit bench when tried by hand (record *Fixes of the second
review's faults*).


The draw on the mended RTL
--------------------------

The fixes after release 1.0 changed the parser, the deskew, the aligner and
the AXI front end, so the draw changed again. ``signoff run --only mutants``
on each level (``-j 4``, commit 2c026cf for the partition, 264b418 for the
top) gave:

.. list-table::
   :header-rows: 1

   * - Level
     - All
     - Control
     - Survivors
   * - Partition, before the errors run's line-time check (ba875b0)
     - 25 of 30 (83.3%, fails the bar of 85%)
     - 16 of 20
     - 3, 8, 22, 23, 25; 94, 99, 103, 104
   * - Partition, with it
     - 26 of 30 (86.7%)
     - 17 of 20
     - 8, 22, 23, 25; 94, 99, 103
   * - Top
     - 24 of 30 (80%, open)
     - 16 of 20
     - 0, 10, 12, 23, 24, 29; 97, 98, 100, 104

Partition mutant 3 stops the unpacker's line-end marks from entering the
entries. The aligner then takes a lost line as ready only when the next
header claims a RAM, and in the errors run line 2, lost in segment 2,
started 2,001 clocks after line 1. No sign-off run looked at line times, so
the errors run now checks them for its damaged frame (within 20 clocks of
one source line period), and fails on this mutant in the simulator with the
mutation written in by hand. The partition's mutant 104 is caught too.

At the top, four of the six survivors act on the parser logic that the
mends added or changed, each in one partition instance: 23 and 29 on the
arming of the early mark in segment 1, 24 on the end mark of a BS-ended line
in segment 3, and 0 on the line count step in segment 1. In the sign-off
runs the segments are in step when a line is lost, so a mark that comes a
few clocks late, or a line that is ready a header later, moves no panel
line start beyond the check. The runs of ``make fix-runs`` test that timing
with a lagging segment, but only segment 0 lags there. We added a lost line
in segment 1 and a short last line in segment 3 to the errors run, which
still passes on the RTL; in the simulator, with the mutation of 24 written
by hand into every parser, line 2 started 2,000 clocks late, but the
sign-off draw of 264b418, where only segment 3 carries it, still lets 24
survive, as it does 23 and 29. We did not find out which of the errors
run's damaged lines made the hand-written mutant fail. Survivor 12 disables
the line reader's parity check, which needs a corrupted RAM word that the
top-level bench cannot make (the unit bench covers it), and survivor 10
inverts one bit of the descrambler's key for a data symbol that follows an
SR in the same word, on lane 1 of segment 0. The top's draw stays open in
``signoff/pending``.


The draw after the segment's reset crossings
--------------------------------------------

The reset handling at the segment's crossings (record *Resets of the other
side at the segment's crossings*) changed the partition's draw.
``signoff run signoff/mso_segment.toml --only bench,mutants -j 4`` on commit
439c344 caught 24 of 30 (80%, below the bar of 85%) and 17 of 20 in the
control draw. The survivors of the full draw were 3, 8, 17, 24, 25 and 27.
The bench's runs took 47.8 s in all on that run.

Two of them now fail ``reset_lanes``, and both checks sit in the link A reset
that is released between the SRs of its lanes (lane 1 brings its SR 16
symbols before lane 0, and the release falls between them), which is also the
body of ``review_lane1_sr``.

**27, the parser's descrambled flag ignores lane 1 for the symbol at word
place 3.** The sign-off mutant acts on one of the four places of the unrolled
loop, the one that decides whether a blanking VB-ID at place 3 counts. With
the nominal sources every line lasts exactly 519 lane clocks, so every BS of
segment 0 reaches the parser at place 3 and its VB-ID at place 0, and the
mutant never acted. A copy of the parser with the change at all four places
failed the old bench at once, which is why the hand copy has to follow the
netlist. The next frame's three blanking BSs are now sent 1, 2 and 3 symbols
late, well inside the two lane clocks of an on-time BS, so that lane 0's VB-IDs take every place in the
word while lane 1 is out of step. The panel gives up the source in that
stretch, so a line delivered then never reaches the scanout, and the run now
reads segment 0's ``COUNTS`` after the release and again at the next SR, and
expects no change. Segment 1's lane 1 can take the SR with lane 0, and then
its lines are whole, so only segment 0 is read.

**24, the parser's line_blank is never reset.** The flag survives a lane
reset only if the reset comes after a blanking VB-ID, and before this change
every lane reset of the sign-off runs came before the parser had taken the
blanking VB-ID of its line. It then gives a
valid line count at the first BS after the release. Without an SR on both
lanes the data is not descrambled, but with lane 0 in step its VB-IDs are
right and lines open with lane 1's pixels still scrambled. The reset between the SRs now
starts in the middle of the last blanking line of the frame before, so it
spans that frame's active lines, and the same ``COUNTS`` check fails.

That longer reset breaks an acquisition that the panel had begun, and the
panel then ran its next free-run frame 6,600 clocks after the last one. The
monitor expected 4,600 (the free-run frame and ``LINE_TIMEOUT``). The
interface, *Changes between modes*, has acquisition wait one silent free-run
frame and ``LINE_TIMEOUT`` more, which gives 2,000 + 2,000 + 2,600 = 6,600
clocks, and the monitor's own window for a free-run frame followed by a locked
one already counts the silent frame. No sign-off run had given up an
acquisition before. The monitor now takes 6,600 as a give-up.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - ``reset_lanes``
     - bench of 439c344
     - new bench, simulator
     - new bench, sign-off netlist in Verilator
   * - RTL
     - pass
     - pass (``review_lane1_sr`` too)
     - pass (``review_lane1_sr`` too)
   * - mutant 27
     - pass
     - fail
     - fail
   * - mutant 24
     - pass
     - fail
     - fail

The simulator ran a copy of ``stream_parser.sv`` with the change written in
(``descrambled = lane0_seeded_next && (lane1_step_word || i == 3)`` for 27,
the reset of ``line_blank`` taken out for 24). Verilator ran the sign-off
command's mutant netlist of 439c344 with ``+signoff_mutant=27`` and ``24``::

   ERROR at 374405.254 ns: segment 0 COUNTS from the release of link A to the next SR 0x12c reads 000b0020, expected 000a001d under mask ffffffff
   ERROR at 374405.254 ns: segment 0 COUNTS from the release of link A to the next SR 0x12c reads 000a0023, expected 000a001d under mask ffffffff

No run gained simulated time. ``reset_lanes`` still ends at 385.7 us and
``review_lane1_sr`` at 132.0 us. The same sign-off command on commit 0dd65d6
gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``--only bench,mutants -j 4``
     - 439c344
     - 0dd65d6
   * - full draw
     - 24 of 30 (80%)
     - 26 of 30 (86.7%)
   * - control draw
     - 17 of 20
     - 17 of 20
   * - the twelve runs, summed
     - 47.8 s
     - 40.8 s

Each run ended at the same simulated time as before, and the wall times
follow the machine's load (``reset_lanes`` 8.1 s before, 8.5 s after). The
command still notes that the runs took 41 s in all, over its 40 s.
``make bench-sim``, ``make review-runs`` and ``make fix-runs`` pass.

Still surviving
~~~~~~~~~~~~~~~

**3, lane 1's published error-count request without ``withdrawn``.** The
request is held in reset until ``lane_handshake_rst_n`` has stayed high for two
lane edges after a core reset, and ``core_running`` samples that same signal
through two more flops. So at the first edge where the request can rise,
``core_running`` is already low, and ``withdrawn`` is set. Only a
synchronizer that resolves a clock late lets the old request through. The
segment status unit bench forces that case, but it still passes on a copy of
this mutant, probably because it sends no errors in the ten lane clocks before
each reset. No
port stimulus shows it in a zero-delay simulation. In test mode the term is
bypassed.

**17, the FIFO's write_settling held at 1.** After a core reset the write side
then raises its running flag as soon as its side reset ends, without its four
clocks of a cleared pointer. With both clocks running, the write side sees
the read side's flag fall two edges after the reset arrives and clears its
pointer at the third, which is never after the edge at which the early flag
rises. The read side takes the flag and the pointer through two flops each, so
it sees the cleared pointer with the flag. The mutant shows only where the
lane clock stops across a short core reset (see below).

**8, the write side reset synchronizer's first stage of the elastic buffer
FIFO is never reset.** ``write_side_rst_n`` ends one lane edge early, but it
clears only the write side's running flag, which waits for four clocks of a
cleared pointer after either reset. Its earlier rise only raises ``read_ready``
a lane clock sooner, while the FIFO is still empty.

**25, the deskew's lane 0 delay line is never reset.** The words of lane 0
held at the reset reach the parser in the first clocks after the release. An
SR among them sets ``lane0_seeded``, but that counts only once lane 1's
descrambler, which restarts with the reset, has taken an SR of its own. So
lane 1's SR would have to arrive after the release while lane 0's is still in
the delay line, and even then lane 0's descrambler is out of step with the
source, and only random VB-IDs could open a line. We found no stimulus within
the skew that the deskew covers that shows it for certain.

Failed or unchecked
-------------------

The stopped lane clock of survivor 17 shows a fault of the RTL. Mutant 6
above takes a lane clock that stops across a core reset as allowed by the
interface. If it stops before the reset arrives and runs again only after the
core side has raised its running flag, the write side never sees that flag
low, keeps its pointer and never counts four clocks of a cleared one, so
``write_running`` stays low and the core side never sees ``read_ready`` again.
The segment delivers nothing more until a lane reset. A throwaway bench of
``mixed_clock_fifo`` (write clock stopped 50 ns before a 20 ns read reset and
back 200 ns after it) showed it::

   before: writes 58 reads 54 ready 1/1
   after: writes 72 reads 58 write_ready 1 read_ready 0 full 1

20 us after the restart. The mutant's copy kept running (2,653 reads). No run
checks this, since the top-level bench cannot stop a lane clock, and a check
would fail on the RTL.
