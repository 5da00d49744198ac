Yamdrok-MSO specification
=========================

Yamdrok-MSO receives a 3840 x 2160, 120 Hz, 30-bit image over two four-lane
eDP links as four single-stream transports, one for each 960-column segment
of the panel, and scans the four segments out to the column-driver
transmitters in step. It is built in IHP SG13G2 as one hardened segment
partition, placed four times, inside a top level that holds 16 line SRAMs,
the line alignment, the timing generator, the scanout formatters and an
AXI4-Lite register file. The core clock is 130 MHz.

What is seen at the ports and registers, with every outcome that a test can
check, is in the interface document (*Yamdrok-MSO interface*). This document
explains how the block is built and derives its main sizes and margins.

The RTL was frozen at commit f5d1a44. A later RTL change needs a reason from
a report, a review or a failing test, and its run record gives that reason.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
   * - Top
     - ``mso_top``
     - 1
   * - Segment partition
     - ``mso_segment``
     - ``u_seg0`` to ``u_seg3``, west to east

Segment s takes link A for s = 0 and 1 and link B for s = 2 and 3. Its lane 0
and lane 1 are lanes 2(s mod 2) and 2(s mod 2)+1 of that link.

Data flow
---------

Segment partition
~~~~~~~~~~~~~~~~~

Each lane delivers one 40-bit word a lane clock, four 10-bit symbols. The
stream on a segment is single-stream transport on two lanes, 30 bits a pixel,
with transfer units of 64 symbols, even pixels on lane 0 and odd ones on lane
1. A pixel pair is one pixel from each lane.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Unit
     - Clock
     - Function
   * - ``lane_decoder`` x2
     - own lane
     - 8b/10b decode of four symbols a clock with running disparity, code and disparity errors
   * - ``lane_descrambler`` x2
     - own lane
     - parallel descrambler, 32 bits a clock, reset by SR
   * - ``lane_deskew``
     - lane 1 into lane 0
     - mixed-clock FIFO of lane 1's symbols into lane 0's clock, a matching delay on lane 0, then both lanes aligned on BS to the symbol, for up to 16 symbols of skew either way at any phase
   * - ``stream_parser``
     - lane 0
     - BS, SR and BE framing, line numbers with a flywheel on the line period, line ends, main stream attributes, fill removal
   * - ``pixel_unpacker``
     - lane 0
     - 30-bit pixels from each lane's bytes, a header entry, 480 pair entries and a line-end mark a line, at most one entry a clock through a skid queue of at least 4 entries
   * - ``rate_recovery``
     - lane 0
     - pair rate 2·Mvid/Nvid a lane clock by an iterative divider, carried into core by handshake
   * - ``pixel_elastic_buffer``
     - lane 0 into core
     - mixed-clock FIFO of ``ELASTIC_ENTRIES`` entries of 62 bits
   * - ``segment_status``
     - core
     - per-frame CRC-16 of each colour, error counters, lock, the 16 status words

The link cannot be stalled. The unpacker's peak output is 64 bits a lane
clock, about 1.07 pairs, and the average at the nominal rate of 124.8 M pairs/s
is 0.92 pairs a 135 MHz lane clock. The elastic buffer's write side takes one
entry a clock, and its read side gives one entry a core clock, which bounds
a source's average pixel rate (the interface, *Line period*).

A line travels as a header entry, which carries the line number and the frame
parity, and 480 pair entries. Carrying the number with the line lets the top
match lines across segments after a line is lost, so that one damaged line
stays one damaged line. At the next counted BS or SR the segment also marks
the line's end, with the same number and parity, even when the line came
short or not at all. The top then knows at once that a lost line will not
come, and need not wait for the next header.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Clock
     - Function
   * - ``line_writer`` x4
     - core
     - writes each segment's lines into its four line RAMs in turn, address 0 to 479, four parity bits in the spare word bits
   * - ``line_ram`` x16
     - core
     - wrapper of one 512x64 SRAM with its read capture register
   * - ``line_aligner``
     - core
     - the queue of held lines of each segment, the start condition of each panel line, the line timeout, acquisition, and the source line period
   * - ``timing_generator``
     - core
     - line and frame timing, locked or free-running
   * - ``line_reader`` x4
     - core
     - reads the current panel line, one pair a clock, at a fixed latency
   * - ``scanout_formatter`` x4
     - core
     - port word, strobes, free-run pattern, scanout CRC-32, falling-edge output registers
   * - ``axi_slave``
     - config
     - AXI4-Lite front end, one access at a time, handed to the register file by a toggle
   * - ``register_file``
     - core
     - registers, interrupt, the segments' status window

Each segment owns four RAMs: one being written, one being read, and two that
hold complete lines. The RAM being read is never written. In locked mode a
panel line starts a fixed delay after every segment holds it, and not before a
minimum period after the previous start, so the panel follows the source's
line rate. The aligner measures the source line period in core clocks, and
software trims the display PLL on that figure to keep lines near 500 clocks.

Main sizes and margins
----------------------

RAM ownership and skew
~~~~~~~~~~~~~~~~~~~~~~

Take the lagging segment's last pair of line n reaching the top at time t,
with the leading segment two lines ahead. The leading segment then holds n,
n+1 and n+2 and writes n+3 in its fourth RAM. Panel line n starts 5 +
``LOCK_DELAY`` clocks after t, the reader starts 3 clocks later, and the RAM
is free again after its 480th read, at t + ``LOCK_DELAY`` + 488. The leading
segment's header of line n+4 arrives one source line (about 500 clocks) plus
the source's horizontal blanking after t, and it needs that RAM.

With reduced blanking a segment's line has as little as 5 clocks of blanking,
and lane 1 sixteen symbols late in the lagging segment costs it 4 more lane
clocks. The lagging segment's last pair can also wait a few clocks in its
elastic buffer, since the transfer units bring pairs faster than the core
clock takes them, more so when spread shortens the fill, and the buffer
empties only in the blanking. The leading segment's header follows its
blanking and finds its buffer empty. Under 0.5% spread the time from the
last pair at the pins to the line start varies by about 5 clocks from line
to line in the crossing run. Without spread that run passed with
``LOCK_DELAY`` up to 14 (run record *Crossing run: overflow at the longest
lock delay*). With spread it overflowed at 12 in 2 of 32 spread draws, and
passes in all 32 at 11. So the delay is capped at 10. The crossing run then
passes in all 32 draws with the leading segment 1 clock further ahead, and
at the default of 8 with it 3 clocks further ahead (record *Parser and
deskew fixes after release 1.0*). A fixed 500-clock panel line would lose
this margin at a rate of 0.15 clocks a line for a source 300 ppm off, which
is why locked lines follow the source.

A line that the lagging segment loses has no last pair to time from. The
parser marks the end of a line that never began at the time its last pair
would have come, less one lane clock for the error of the expected BS under
spread, taking the time from the last whole line's last pair and the
expected BS. The mark waits in no elastic buffer, and the aligner judges it
a stage sooner than a completed line, so panel line n starts no later than
it would have after a whole line. A mark at the next BS came about 4 clocks
after that time with this blanking, and waiting for the header of line n+1,
one blanking later, came later still. In the run ``fix_lost_lines`` (lines
of 500.5 clocks, about 3 lane clocks from the last pair to the next BS) the
panel lines of lost lines start 32 to 36 clocks after their last pair would
have reached the pins, and those of whole lines 37 to 41.

Line period under spread
~~~~~~~~~~~~~~~~~~~~~~~~

The source times its lines in its own pixel clock, about 3.85 us a line,
while the segment counts the time from one BS to the next in lane clocks,
which carry the 0.5% triangular down-spread at 30 to 33 kHz. A line is 519
lane clocks (2,077 symbols) at 135 MHz. The lane clock falls by 0.5% over
half a modulation cycle, 15.2 us at 33 kHz, so the BS-to-BS time swings by
2.6 clocks, and from one line to the next it changes by at most 519 x 0.005
x 3.85 / 15.2 = 0.66 clocks, or 2.6 symbols.

The parser measures each BS-to-BS time to the symbol, from where the two BS
fall in their words, and once line framing is held it expects the next BS
one such time after a BS that came on time. The expected time is then off
by one line-to-line change plus less than 2 symbols, since the source sends
every BS on a whole symbol. That is 4 symbols at most, so a BS lands within
1 lane clock of its expected clock against the window of 2 (review row
R19). A BS 8 symbols from its expected time is still within 2 clocks, so the
window holds for changes of up to 6 symbols a line: about 1.1% of spread at
33 kHz, or 0.5% up to 75 kHz. A period in whole clocks, learned one line
late as before, was off by two line-to-line changes plus up to 1.5 clocks
from the BS places in their words, and used up the whole window at 0.5%.

After a lost BS the next is expected two periods on, with the period of the
line before, so the error grows to three line-to-line changes (2.0 clocks)
plus rounding, and at the worst phase of the spread that BS comes 3 clocks
late. So the window after a miss reaches 4 clocks late. With less than 2
symbols of rounding it holds for changes of up to (16 - 2) / 3 = 4.7
symbols a line, about 0.9% of spread at 33 kHz. The BS taken there sets the
period to half the time since the BS before the miss, the mean of the two
periods, and the next BS is expected that period on. Its error is then one
and a half changes (1.0 clock) plus rounding, so it is back within the
usual window, and a second lost BS right after it stays within the wide one
(four changes, 2.6 clocks). The run ``fix_spread_lost_bs`` loses a BS in
about one line in four in every segment of the crossing set-up and loses no
other line.

A BS that comes more than 2 clocks late also counts as a miss, and it is
then taken as the late start of the missed period, which moves the expected
time to one period after it. When the next BS keeps its usual time, it
comes early on the moved time by the lateness, and with the error under
spread it can still fall within the 2-clock window. A BS-to-BS time taken
from the late BS would then become the period, short by the lateness, and
the BS after it would be missed as well. So the late BS is no reference
for the period, and the next BS sets it to half the time since the BS before
the miss, as after a lost BS. The parser's unit bench sends BS 12 to 16
symbols late at 0.5% spread and loses no line but a late active one.

Elastic-buffer round trip
~~~~~~~~~~~~~~~~~~~~~~~~~

A mixed-clock FIFO of D entries carries at most D/R entries a clock, where R
is the round trip from a write until the writer sees that slot free again.
The write pointer changes one lane clock after the write and takes two core
clocks through the synchronizer, the reader reads at once and its pointer
takes two lane clocks back. With the flags taken straight from the second
synchronizer stage, R is 5 to 6.5 lane clocks, so 6 entries carry 0.92 to 1.2
entries a clock against the 0.92 needed on average. The unpacker's skid queue
covers the bursts of 1.07 pairs a clock within a transfer unit. The two-clock
hold after the FIFO delays every segment's entries alike and is not part of
the round trip. The plan's
24 entries hold about a quarter of a transfer unit of slack beyond the round
trip, and the 30 entries built hold more.

SRAM read path
~~~~~~~~~~~~~~

The SRAM's clock-to-output at the slow corner is 6.42 to 6.64 ns, and 6.84 ns
with the 5% derate. The period of 7.692 ns less 0.25 ns of uncertainty, 0.31
ns of scan-flop setup and 0.1 ns of wire leaves 0.19 ns, so nothing stands
between DOUT and its capture register. Each RAM's clock is planned to arrive
0.4 ns before the top's core flops, which raises the margin to about 0.6 ns.
The RAM and its capture registers hang on one local branch of the tree, so
that little of their clock paths lies outside the common path.

SRAM inputs
~~~~~~~~~~~

The data, address and control hold times of the SRAM at the slow corner are
up to about 1.1 ns, against about 0.45 ns of clock-to-output of a register in
the same channel. The early RAM clock covers most of the difference, and hold
repair puts a delay cell on each input for the rest. The write mask is tied
high and needs none.

Scanout window
~~~~~~~~~~~~~~

The strip captures with a clock that arrives 2.0 ns after ours, with 3.1 ns
of setup and 0.8 ns of hold. Data launched on our edge at 0 is captured at
7.692 + 2.0 = 9.692 ns, so it must be valid by 9.692 - 3.1 = 6.59 ns, and it
must not change before 2.0 + 0.8 = 2.8 ns. The output delays are therefore
1.1 ns maximum and -2.8 ns minimum from our mean clock arrival. A falling-edge
launch puts the data near 3.85 + 0.7 = 4.5 ns, which leaves about 1.3 ns of
setup margin at the slow corner and about 1.0 ns of hold margin at the fast
one. A rising-edge launch would need some 2.5 ns of hold delay on 252 outputs
at the fast corner, which the slow corner cannot afford.

Line-start latency
~~~~~~~~~~~~~~~~~~

The gate-driver strobes are timed to the latency from the line strobe to the
first pair, so it is fixed at 7 core clocks at the pins. Counting from the
clock in which the timing generator starts the line:

.. list-table::
   :header-rows: 1

   * - Clock
     - Register or access
     - At the pins
   * - 0
     - line start in the timing generator
     -
   * - 1
     - formatter strobe register, falling edge
     - ``so_ls``
   * - 2
     - reader start delay
     -
   * - 3
     - reader address counter, address 0
     -
   * - 4
     - RAM select: address and read enable into the SRAM
     -
   * - 5
     - SRAM access
     -
   * - 6
     - capture register beside the RAM
     -
   * - 7
     - read mux and transport register
     -
   * - 8
     - formatter port word register, falling edge
     - first ``so_de``

The start delay in clocks 1 and 2 sets the figure of 7. The limit is 8.

Lane input hold window
~~~~~~~~~~~~~~~~~~~~~~

Lane data changes 2.0 to 3.0 ns after its clock edge at the pin, and each
lane decoder's ``capture`` registers sit in the first rows above the south
edge. The data takes a time d from the pin to the register's D input, and
the lane clock reaches the register after the insertion delay L of its tree.
With the lane clocks' period and uncertainties, the two checks are:

.. code-block:: text

   hold:   2.0 + d_min                   >=  L_late + t_hold + 0.05
   setup:  3.0 + d_max + t_setup + 0.22  <=  7.407 + L_early

The clock report gives each sink's arrival midway between early and late,
and the 5% derates put the late arrival 5% above that and the early one 5%
below. The data path is taken early for hold and late for setup. The trees
were planned at 1.2 to 2.0 ns at the slow corner and were built longer. In
the release run on 1f53698 the lane 0 trees reach 1.88 to 2.11 ns at that
corner and the lane 1 trees 1.38 to 1.63 ns, over all four partitions. Each
margin below pairs the latest sink with the shortest data path for hold, and
the earliest sink with the longest path for setup. The flat functional run
on the same layouts gives the worst slack of the lane data inputs beside it
(times in ns).

.. list-table::
   :header-rows: 1

   * - Corner, clock
     - Insertion L
     - Data path d
     - t_hold, t_setup
     - Hold margin, flat slack
     - Setup margin, flat slack
   * - slow, lane 0
     - 1.876 to 2.105
     - 0.379 to 3.135
     - -0.205, 0.350
     - 0.324, 0.478
     - 2.484, 2.626
   * - slow, lane 1
     - 1.381 to 1.627
     - 0.277 to 3.472
     - -0.207, 0.358
     - 0.725, 0.964
     - 1.669, 1.889
   * - fast, lane 0
     - 0.779 to 0.864
     - 0.159 to 1.238
     - -0.087, 0.136
     - 1.289, 1.327
     - 3.553, 3.619
   * - fast, lane 1
     - 0.559 to 0.705
     - 0.116 to 1.347
     - -0.087, 0.138
     - 1.413, 1.523
     - 3.233, 3.348

For lane 0 at the slow corner, the latest sink at 2.105 ns arrives 2.210 ns
late, so hold keeps 2.0 + 0.379 - 2.210 - 0.05 + 0.205 = 0.324 ns. The
earliest sink at 1.876 ns arrives 1.782 ns early, so setup keeps
7.407 + 1.782 - 0.22 - 0.350 - 3.0 - 3.135 = 2.484 ns. Every flat slack is at
least its margin, since on the layout the latest sink and the shortest path
belong to different registers.

The slow corner binds hold, because the input delay stays 2.0 ns while the
trees are more than twice as long there. Hold holds while a lane 0 tree
stays below 2.41 ns and a lane 1 tree below 2.32 ns, both under the 2.7 ns
limit on lane insertion, so this window and not that limit bounds the lane
trees. Setup sets no lower bound and would hold with no tree at all. The
longest data paths are long because the layout's hold repair put delay
cells on some of them.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty setup, hold
     - Notes
   * - ``core_clk``
     - 7.692 ns
     - 0.25, 0.05 ns
     - display PLL, 130 MHz
   * - ``cfg_clk``
     - 15.384 ns
     - 0.40, 0.05 ns
     - core divided by two outside the block, rising edges aligned, timed as synchronous to core; clocks only the AXI front end
   * - ``rxa_l0_clk`` to ``rxb_l3_clk``
     - 7.407 ns
     - 0.22, 0.05 ns
     - recovered lane clocks, 135 MHz at most with 0.5% down-spread, asynchronous to core and to one another
   * - ``lane0_clk``, ``lane1_clk``
     - 7.407 ns
     - 0.22, 0.05 ns
     - a segment's two lane clocks
   * - ``scan_clk``
     - 40 ns
     - 0.25, 0.05 ns
     - shift mode only

The modes are ``func`` (``test_mode`` 0, ``scan_en`` 0) and ``shift``
(``test_mode`` 1, ``scan_en`` 1). In ``shift`` a test clock mux at every clock
root selects ``scan_clk``. The partition muxes its own three clocks from its
own ``scan_clk`` pin, and the top muxes ``core_clk`` and ``cfg_clk``.
So the partition gives the top a timing view of each mode: in the ``func``
views its clock pins are ``core_clk``, ``lane0_clk`` and ``lane1_clk``, and
in the ``shift`` views ``scan_clk`` alone.

The core tree reaches every flop and SRAM across the top and the four
partitions within 5.1 ns, with at most 0.8 ns of skew. Each RAM's clock is
planned 0.4 ns early, and the other sinks lie within 0.4 ns of one another.
The lane trees stay within 2.7 ns of insertion and 0.5 ns of skew. The configuration tree is
built to the core tree's insertion, so that the handshake registers of both
clocks stay within the core skew limit.

Resets and crossings
--------------------

``core_rst_n`` resets the core domain of the top and of every partition.
``cfg_rst_n`` resets the AXI front end. ``rxa_rst_n`` and ``rxb_rst_n`` reset
the lane side of the segments of each link. Each is asserted
asynchronously and released through a ``reset_synchronizer`` in every domain
that it resets. While ``test_mode`` is high, in shift and in capture, the reset
synchronizers are bypassed, so that the tester controls reset.

A reset of either side of a mixed-clock FIFO empties it from both sides. Each
side clears at once only on its own reset. The other side's reset drops that
side's running flag at once, and a side that sees the flag low through its
synchronizer stops and clears its pointer at its own edges. Neither side
accepts a transfer until both have left reset and raised their flags again,
each once its pointer has stayed cleared for four clocks. For up to two clocks
before the core side sees a lane reset, its view of the write pointer can be
wrong and the FIFO can hand out entries that were never written. So the
elastic buffer holds every entry for two core clocks after the FIFO and drops
those it holds when the FIFO's ``read_ready`` falls. The lane side can
misjudge full in the same way, but only while the core side is in reset,
which drops what it writes. The deskew FIFO, whose two sides take one reset
pin, and test mode keep the clears at once. The overflow toggle of the
elastic buffer and the handshakes of the rate recovery and the error counts
follow the rule of the AXI handshake below: a reset of the other side clears
at once only the toggles, the published requests and the flags that hold them
low, and reaches every other register through a synchronizer.

In the AXI handshake, either of ``core_rst_n`` and ``cfg_rst_n`` clears the
request and answer toggles of both sides at once, through the output of each
side's reset synchronizer, which stays low for two edges after the reset
ends. Every other register of the handshake, and every register that it
enables, sees the other side's reset only through a further synchronizer
(``core_running`` in the front end, ``cfg_running`` in the register file), so
it changes only at an edge of its own clock, two or three edges after the
reset arrives. The change of a toggle that a reset clears could look like a
request or an answer. Its path therefore has two stages more than the reset's,
so it arrives no sooner than the side has seen the reset, even when the reset
reaches that synchronizer a clock late, and the side ignores it. A ready may
still rise before the front end sees a core reset. Its access ends with
SLVERR and is never handed to the core, because the flag that allows the
handover (``handover_live``) is cleared with the toggle. An answer that
reaches the front end before it sees the core reset ends its access with
OKAY. The register file performs a write whole up to the edge after
``cfg_running`` falls, the fourth core edge after ``cfg_rst_n`` arrives at the
latest, and gives it no answer. The held request is cleared through a
synchronizer at the third ``cfg_clk`` edge after ``cfg_rst_n`` reaches the
front end or later, which is the fifth core edge or later. The held answer is
cleared by ``cfg_rst_n`` alone. While ``test_mode`` is high the resets
bypass their synchronizers, so there the other side's reset clears the whole
handshake at once, as it does the toggles.

Every crossing is one of these:

* a ``synchronizer`` of two flops on a single bit or on a toggle;
* a Gray-coded pointer of a mixed-clock FIFO, through a ``synchronizer``;
* data held stable under an enable that comes from a synchronizer
  (request and acknowledge for Mvid, Nvid, the rate, the attributes and the
  error counts; the AXI toggle handshake; the FIFO storage).

Pointers of both mixed-clock FIFOs are cyclic Gray codes of 2N states, the
middle 2N codes of the reflected code of the next power of two, whose two ends
differ in one bit. So a depth that is not a power of two still changes one
bit a step, the wrap included. An assertion in the FIFO checks every step.
In the partition's constraints every path from one of its three clocks to
another, the Gray buses included, carries ``set_max_delay 6.0
-ignore_clock_latency`` and ``set_false_path -hold``. A project script
reports each Gray bus's bit spread at the first synchronizer (limit 1.0 ns)
and its delay (limit 6.0 ns).

Core and config are one synchronous pair, but no logic knows which core edge
is also a config edge. The AXI front end therefore hands each access to the
register file as a toggle that the core side sees exactly once, and the
answer returns the same way. The front end holds the access's address, data
and strobes from the toggle until the answer returns. The register file sees
the toggle four clocks later, through its synchronizer and two more stages,
and loads the answer nine core clocks after the toggle (seven in test mode,
which skips the two stages). The paths from the held address to the answer
registers are therefore constrained with a multicycle of four core clocks,
which leaves five in hand. An assertion in the register file checks that the
address and the read flag stay put while an access is in flight. The writes
keep their single-cycle timing.

Floorplan
---------

The die is about 3.8 mm by 1.7 mm with its long south edge on the strip.

.. code-block:: text

   north: AXI, status, clocks, resets, test (over the vertical channel)
   +--------+--------+--------+--------+---+---------+---------+---------+---------+
   |        |        |        |        | v | R  c  R | R  c  R | R  c  R | R  c  R |
   | u_seg0 | u_seg1 | u_seg2 | u_seg3 | e | R  c  R | R  c  R | R  c  R | R  c  R |
   |        |        |        |        | r | seg0    | seg1    | seg2    | seg3    |
   | lanes  | lanes  | lanes  | lanes  | t |   |     |   |     |   |     |   |     |
   +--------+--------+--------+--------+---+---v-----+---v-----+---v-----+---v-----+
   south:  A0 A1    A2 A3    B0 B1    B2 B3       so0       so1       so2       so3

The partitions form a row along the south edge of the west half, each over
its own lane pins, 0.439 mm by 1.650 mm, with channels of at most 40 um.
Inside a partition the lane units sit along the south edge, so that the lane
trees stay small, the elastic buffer sits in the middle, and the core side at
the north end. Its core-side pins are on its east edge at one height for all
four copies. Partitions route Metal1 to Metal4 and leave Metal5 to the top,
whose horizontal wires cross them to carry each segment's pixels east.

Each segment's four RAMs form a cluster east of the partitions: two RAMs
stacked on each side of a vertical channel about 80 um wide, turned R90 and
R270 so that their pins face the channel. A RAM is 784.48 um by 191.34 um, so
a cluster is 2 x 191.34 + 80 = 463 um wide and 2 x 784.48 = 1,569 um tall. The
four clusters stand side by side in segment order, so that each channel runs
straight down to its own scanout port. The channel holds the segment's write
registers, the read capture registers beside each RAM's outputs, the read
mux, the formatter, and at its south end the output registers beside the
pins. The vertical channel between the partitions and the clusters holds the
timing generator, the aligner, the register file and the AXI front end below
their north pins, and carries the core clock trunk.

These widths leave the top at about 46% utilization rather than 62%,
because the top holds about 11,900 cells, buffers and ties aside, where
the plan expected 22,000, and
the die cannot shrink below the RAMs and partitions. A cluster's logic takes
about 76,000 um2, about 64% of its channel's rows. Narrower channels were
placed and routed in trials (record *Floorplan trial: narrower cluster
channels*), and each failed a sign-off rule or the flow. Gaps of 0.96 um
and 2.4 um between the clusters break the kit's well spacing between
neighbouring RAMs. Partition channels narrower than 20 um lose their rows
and leave partition 0's outputs over their load limit. The first trial
missed setup, and two builds did not finish routing: one with 64.32 um
cluster channels stopped with router markers, and one with 67.2 um cluster
channels and rows between the partitions failed the global route.

The sign-off limits set a goal of 6,245,000 um2 of die area for the top,
the outline at 62% utilization. Nine later attempts of five kinds
(partitions shaped to the RAM stacks' height, channels sized from their
cells, output registers moved into the channels' south ends, trimmed strips
and a smaller margin ring) reached 6,139,800 to 6,310,300 um2, but none
passed the global route (record *Floorplan attempts: the top's outline
against its die-area goal*). The top routes vertically only in its
channels, the cluster channels have no vertical tracks to spare, and a
shorter die overflows the strip under the partitions, which carries part of
the west-to-east traffic. The floorplan above therefore stays, about 2%
over the goal.

The three rows under each partition hold only the lane ports' buffers. The
placer keeps logic out of them, because wires from logic placed there once
ran along that strip and overflowed it.

South pins follow the strip, west to east: link A lanes 0 to 3, link B lanes
0 to 3, then scanout ports 0 to 3. Each lane's clock pin sits in the middle of
its data pins.

Power
-----

TopMetal1 (vertical) and TopMetal2 (horizontal) carry power. The partition's
supply pins are TopMetal1 straps joined to its Metal1 rails by via stacks.
The SRAMs' supply pins are Metal4 stripes, which run east to west once the
RAMs are turned, so TopMetal1 straps cross each RAM. The static IR-drop limit
of 3% is shared as 1.0% inside a partition and 2.0% at the top, since the two
drops add.

Test
----

Full scan and clock gating throughout. Clock gates are ``sg13g2_slgcp_1``
behind the ``clock_gate`` wrapper with ``scan_en`` on SCE. Each partition has
four chains and the top four of its own, so the top has 20 chains, and every
chain starts and ends at a top-level port. Chains are ordered by clock domain
with a lockup latch (``sg13g2_dllrq_1``) where the domain changes, the
falling-edge output registers stand at the head of their chains, and no chain
ends on a synchronizer's first stage.

The capture cycle of a scan test (``test_mode`` 1, ``scan_en`` 0, one
``scan_clk`` pulse) is timed in neither sign-off mode: ``func`` assumes
``test_mode`` 0 and ``shift`` holds ``scan_en`` at 1. In capture every domain
runs on ``scan_clk``, but a partition's flops get it through the partition's
own muxes and tree while the top's get it through the top's, so a functional
path between them can miss hold. The rule is that capture is timed flat
across both levels, with the partitions' netlists and parasitics under their
instances, at the slow and fast corners, with ``scan_clk`` on every clock
root and none of the functional crossing exceptions, and that its hold misses
are repaired without changing the two sign-off modes. The project's flat
timing script (``make flat-timing``) makes that run beside the two modes.

Sizing parameter
----------------

``ELASTIC_ENTRIES`` in ``mso_pkg`` sets the depth of the elastic buffer,
planned 24 and accepted 6 to 30. It was set once, at the first synthesis, to
bring the block nearest 114,000 cells, and the partition is instantiated
without an override. Every depth left the block well short, so it is 30, and
the corrected planned size is about 74,000 cells: 15,500 in each partition
and 12,000 at the top, with the 16 SRAMs (record *Sizing run: ELASTIC_ENTRIES*). Throughput at 6 and at 30 entries
is shown by the project's own simulation builds at those depths (record
*Four-state reset check and elastic-buffer depths*).

The ``cells`` entry of each level's sign-off limits is a ceiling, not the
estimate: it is twice the level's estimate (46,000 for the partition and
44,000 for the top against 23,000 and 22,000), because synthesis settings
alone can move a count by half. The sign-off's size check allows the
synthesized count up to 1.5 times that ceiling. The counts of each build
are compared with the estimates in the sizing record (*Sizing run:
ELASTIC_ENTRIES*).
