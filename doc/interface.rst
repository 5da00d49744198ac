Yamdrok-MSO interface
=====================

The block's top level is ``mso_top``. The segment partition
``mso_segment`` is placed four times inside it as ``u_seg0`` to ``u_seg3``,
west to east, and its own ports are given at the end. What is seen at the
ports and registers is given here fully enough to verify the block without
the RTL.
Times are in core clocks (7.692 ns) unless a unit is named.

Ports of the top
----------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 14 52

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - core clock, 130 MHz
   * - ``cfg_clk``
     - in
     -
     - configuration clock, ``core_clk`` divided by two, rising edges aligned
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low, for the top and the core side of every segment
   * - ``cfg_rst_n``
     - in
     - async
     - configuration reset, active low, for the AXI front end only
   * - ``rxa_l0_clk`` ... ``rxa_l3_clk``, ``rxb_l0_clk`` ... ``rxb_l3_clk``
     - in
     -
     - recovered lane clocks of link A and link B, 135 MHz at most
   * - ``rxa_l0_data[39:0]`` ... ``rxb_l3_data[39:0]``
     - in
     - own lane clock
     - four 10-bit symbols a lane clock, the earliest in bits 9:0
   * - ``rxa_rst_n``, ``rxb_rst_n``
     - in
     - async
     - lane reset of link A and of link B, active low, asserted while the PHY is unlocked
   * - ``so0_data[59:0]`` ... ``so3_data[59:0]``
     - out
     - core, falling edge
     - scanout pixel pair of port s: column 2k in bits 29:0 and column 2k+1 in bits 59:30, each pixel {R, G, B} from its top bit down
   * - ``so0_de`` ... ``so3_de``
     - out
     - core, falling edge
     - data enable: high for the 480 pairs of a line
   * - ``so0_ls`` ... ``so3_ls``
     - out
     - core, falling edge
     - line strobe: high for one clock at each line start
   * - ``so0_fs`` ... ``so3_fs``
     - out
     - core, falling edge
     - frame strobe: high together with the line strobe of line 0
   * - ``axi_*``
     - in/out
     - config
     - AXI4-Lite slave, 12-bit address, 32-bit data, no ``prot``
   * - ``sts_pll_trim[15:0]``
     - out
     - core
     - the PLL trim word in force
   * - ``sts_locked[3:0]``
     - out
     - core
     - bit s is high while segment s is locked
   * - ``sts_freerun``
     - out
     - core
     - high while the panel runs on free-run timing (acquisition included)
   * - ``sts_irq``
     - out
     - core
     - interrupt, high while any enabled event is pending
   * - ``scan_clk``
     - in
     -
     - test clock, 25 MHz, used only with ``test_mode`` high
   * - ``scan_en``, ``test_mode``
     - in
     -
     - scan shift enable and test mode; both low in functional use
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in/out
     - ``scan_clk``
     - scan chains 0 to 15 run through segments 0 to 3 (four each), 16 to 19 through the top

Segment s takes link A for s = 0 and 1 and link B for s = 2 and 3. Its lane 0
is lane 2(s mod 2) of that link and its lane 1 is lane 2(s mod 2)+1. Segment 0
is the leftmost 960 columns of the panel and feeds scanout port 0.

Receive stream
--------------

Symbols
~~~~~~~

Each lane clock delivers four 10-bit 8b/10b symbols, the earliest in bits
9:0. Within a symbol, bit 0 is the first bit on the line (bit *a* of the code
group *abcdei fghj*). The PHY aligns symbol boundaries. Codes are those of the
usual 8b/10b table with running disparity. After a lane reset the decoder
takes the running disparity from the first symbol that is valid in only one
column. A symbol that is not in the table is a code error, and a valid symbol
of the wrong disparity is a disparity error. Either is delivered as data 0x00
with an error flag and counted. A valid K code that is not one of the control
symbols below is dropped.

The control symbols in use are:

.. list-table::
   :header-rows: 1

   * - Name
     - Code
     - Value with K flag
     - Meaning
   * - BS
     - K28.5
     - 0xBC
     - blanking start, begins every line period
   * - SR
     - K28.0
     - 0x1C
     - BS that also resets the scrambler
   * - BE
     - K27.7
     - 0xFB
     - blanking end, the active pixels follow
   * - FS
     - K30.7
     - 0xFE
     - fill start inside a transfer unit
   * - FE
     - K23.7
     - 0xF7
     - fill end
   * - SS
     - K28.2
     - 0x5C
     - start of the main stream attributes
   * - SE
     - K29.7
     - 0xFD
     - end of the main stream attributes

Scrambling
~~~~~~~~~~

Data symbols are scrambled by the polynomial x^16 + x^5 + x^4 + x^3 + 1,
run as a 16-bit register ``s`` as follows. An SR sets ``s`` to 0xFFFF, and the
symbol after the SR is the first to use that value. Every other symbol,
control, data or errored, advances ``s`` by eight steps. In step i (i = 0 to 7) the key
bit is ``s[15]``, and ``s`` becomes ``{s[14:0], 1'b0}`` XOR 0x0039 when
``s[15]`` was 1, else ``{s[14:0], 1'b0}``. A data symbol's bit i is XORed with
key bit i. Control symbols are sent unscrambled. The SR itself does not
advance ``s``.

Both lanes of a segment are scrambled alike and reset by SRs at the same
symbol times. The source sends SR in place of BS at least once every 512 line
periods.

Line period
~~~~~~~~~~~

The two lanes of a segment carry their control symbols at the same symbol
times; only the transport skews them, by up to 16 symbols either way. A line
period on each lane is:

#. BS or SR.
#. VB-ID, one data symbol: bit 0 is high in vertical blanking, bit 1 is the
   frame parity (it changes at each frame, and the four sources carry the
   same value in the same frame), bit 3 is high when there is no video
   stream. The other bits are 0.
#. Mvid[7:0], then Maud (0x00), each one data symbol. The receiver takes Mvid
   from the attributes only.
#. Blanking, made of data symbols that carry nothing. In one line period of
   each vertical blanking the blanking holds the main stream attributes
   (below).
#. On an active line (VB-ID bit 0 low) a BE, then the active region.

Every line period, blanking lines included, has the length of an active one.

The active region of a line holds exactly 1,800 data bytes on each lane,
after fill is removed: 480 pixels of 30 bits. It is sent in transfer units of
64 symbols. A transfer unit carries its data symbols first and then, if it has
fewer than 64, FS, any number of fill symbols and FE, so that the unit is 64
symbols long. The fill positions are the same on both lanes. The line's last
unit may end after its last data symbol. Data symbols after the 1,800th byte
are blanking and are ignored until the next BS. A BS that arrives before the
1,800th byte ends the line short. A line has one header: a further BE in
the active region, outside fill, starts no new line and carries no byte, so
the byte count runs on. A source never sends BE inside fill, and what the
segment does with one there is not defined. Inside the active region an
errored data symbol counts as one byte of 0x00, so the line is delivered
whole with that byte as 0x00. An errored FS or FE leaves the rest of that
line undefined.

Averaged over the active region, a source sends at most one pair a core
clock (at 135 MHz, at most 57 data symbols a transfer unit), because a
segment passes on one pair a core clock and a faster source overflows its
elastic buffer. A source also keeps at least 5 core clocks from a line's
last active data symbol to the next line's first, since with less a leading
segment can overflow its line RAMs (specification, *RAM ownership and
skew*).

A 30-bit pixel is {R, G, B}, R in bits 29:20 and B in bits 9:0, in the
segment's entries and at the scanout pins alike. Pixels are packed into each
lane's data bytes most significant bit first:
R[9:0], G[9:0], B[9:0] of the lane's first pixel, then of its second, so that
every 15 bytes carry four pixels. Lane 0 carries the even columns of the
segment and lane 1 the odd ones.

The main stream attributes are SS, SS, fifteen data bytes and SE, the same on
both lanes: Mvid[23:16], Mvid[15:8], Mvid[7:0], Nvid[23:16], Nvid[15:8],
Nvid[7:0], Htotal[15:8], Htotal[7:0], Vtotal[15:8], Vtotal[7:0],
Hactive[15:8], Hactive[7:0], Vactive[15:8], Vactive[7:0] and a format byte
(0x00 for 30-bit RGB). A set is stored only when both lanes carry exactly
fifteen bytes, alike and without errors.

Line numbers
~~~~~~~~~~~~

A segment numbers the active lines of each frame from 0. A line period
with a blanking VB-ID (bit 0 or bit 3 set) makes the next line period line 0,
and every other line period adds one, whether its line arrives whole, damaged
or not at all. A VB-ID with a code or disparity error counts as blanking
unless a BE follows in the same line period, and so does a control symbol
other than BS or SR in its place. An errored VB-ID in the vertical
blanking therefore costs no active line, and an active line with an errored
VB-ID delivers nothing but keeps its number. An errored VB-ID leaves the
frame parity as it was. A missed line period (below) has lost its VB-ID with
its BS, so it counts as blanking in the same way unless a BE comes in it,
from 8 lane clocks before its expected time on. A BS lost in the vertical
blanking therefore costs no active line either. After alignment is lost, line numbering goes on, and lines are
delivered again from the first active VB-ID after realignment. After a lane reset the descramblers start
from their seed while the source's scrambler runs on, so data symbols are
meaningless until the next SR. Each lane's descrambler notes the first SR it
takes after the reset, and lane 1's note travels through the deskew with its
symbols. No line is delivered until lane 0 has taken an SR and lane 1's note
is set, and a blanking VB-ID has been seen after that. No attribute set is
stored before then. A reset released between the SRs of the two lanes
therefore delivers nothing until the next SR.

The segment measures every BS-to-BS time to the symbol, from the places of
the two BS or SR in their lane words. When two consecutive times agree within
8 symbols, the later one becomes the line period. Until the period is known
(from the fourth BS after a lane reset), no missed period is counted. A BS or
SR is on time when it arrives within 2 lane clocks of its expected time.
Every BS or SR on time makes its own BS-to-BS time the line period, unless a
missed period lies between it and the BS or SR before, so the period follows
a spread lane clock from line to line. The next BS or SR is expected one line
period after the last one taken, or after the expected time of a missed
period. Before line framing is held, each one taken puts the next one its
own BS-to-BS time after itself instead, whether or not it came on time,
unless a missed period lies between it and the one before. When no BS or SR
arrives within 2 lane clocks of the expected time, it counts a missed line
period, which is numbered like any other line period and delivers nothing. A BS
that arrives later, within half a period, is taken as the late start of the
missed period and only moves the expected time, so BS-to-BS times are still
measured from the BS or SR before the miss. The BS or SR after a missed
period, with or without a late start, is looked for up to 4 lane clocks after
its expected time instead of 2. One taken there makes half the time since the
BS or SR before the miss the line period, and the next one is expected that
period after it. A BS 3 or 4 lane clocks late therefore costs its own line
if that line is active, and no other line.

While line framing is held, a BS or SR that arrives more than 8 lane clocks
before the expected time is taken as a damaged symbol. It ends the line
short, and it neither counts a line period nor moves the expected time or the
period measurement. One that arrives from 8 lane clocks before the expected
time to 2 after it (4 after a missed period) starts a line at once. The first in that span counts the
line period and ends the line before. Each later one starts the line again
under the same number, and the last one is the start taken for the timing. A
false BS within the last 8 clocks of a line therefore costs only that line,
and only when the line had not yet delivered its 1,800 bytes. When one came
in that span, a further one in the next lane clock is ignored like an early
one, and no missed period is counted.

A line whose VB-ID or BE is damaged delivers a short line, or none, and
its number is still counted. Either way the next line keeps its right number,
so one damaged line stays one damaged line.

Lock
~~~~

Line framing is held when two BS in a row came on time, and dropped after two
missed line periods in a row. A BS off time changes neither. A segment is
locked while both lanes have found BS at the same symbol after deskew, its
line framing is held, and it has received the main stream attributes since
the first SR after its lane reset. The deskew is checked at every BS or SR
on either lane, and a single one that is not at the same symbol on both
lanes, as when one lane's BS is errored, leaves the lanes aligned. One missed line period alone does not drop the lock. It loses lock on two missed line periods in a row, on a
deskew that no longer matches at two line starts in a row, or on a lane reset.

Scanout
-------

Line and frame timing
~~~~~~~~~~~~~~~~~~~~~

All four ports run in step from one timing generator. A panel line starts
with ``so_ls`` high for one clock. The line's first pair appears with
``so_de`` high exactly **7** clocks after the clock in which ``so_ls`` is
high, and ``so_de`` stays high for 480 clocks, one pair a clock, in column
order. ``so_fs`` is high together with ``so_ls`` of line 0 of a frame.
Between lines ``so_de`` is low and ``so_data`` is 0. Each output changes on
the falling edge of ``core_clk``.

A frame has VACTIVE active lines (register ``VACTIVE``). Line strobes come
only with active lines.

Locked timing
~~~~~~~~~~~~~

In locked mode the panel follows the source. Panel line P of the current
frame starts when all three of these hold:

* every enabled segment is ready for line P: it holds line P complete, or
  line P or a later line has ended in that segment without line P arriving
  whole, or the header of a later line has already claimed a RAM (in both
  cases line P is lost in that segment);
* ``LOCK_DELAY`` clocks (0 to 10, default 8) have passed since the last
  segment became ready;
* at least ``MIN_LINE_PERIOD`` clocks (default 490, never less than 490) have
  passed since the previous line start.

A segment that is disabled (``CTRL.SEG_ENABLE``), or that is ready for line
P without holding it complete, is shown blank on its port for that line:
``so_de`` is high for the usual 480 clocks and every pair is 0. After line
VACTIVE-1 the panel waits in the same way for line 0 of the
next frame, so the vertical blanking is the source's.

A segment enabled again in mid-frame is ready for the awaited line at its
first header after the enable, when that header belongs to a later line. It
is also ready, without a header, once another enabled segment has held three
lines besides the one being shown for 8 clocks. The awaited line's header is
then more than two lines late, by more than the lane deskew and the clock
crossings can delay it at two lines of skew. A line whose header came before
the enable is therefore blank on that port, and a line whose header comes
after it is shown. Its start waits for the segment's next header only until
then, so no segment within two lines of the slowest overflows.

If no line starts within ``LINE_TIMEOUT`` clocks (default 4,000) of the
previous start, the panel gives up the source. A start exactly
``LINE_TIMEOUT`` clocks after the previous one is in time, and a start wins
over a time-out in the same clock. In mid-frame a value below
``MIN_LINE_PERIOD`` acts as ``MIN_LINE_PERIOD``. A segment that loses a line
is ready for it at the line's end, the last active line included. Only if
the segment gives no end for the last active line either, as when its lanes
are out of alignment at the next BS, is it ready for that line at the next
frame's line 0 header. Locked mode then holds only while ``LINE_TIMEOUT``
exceeds V+1 source line periods plus the source's horizontal blanking, V
being the source's vertical blanking lines. The reset value covers up to six
blanking lines of 500 clocks. While it waits for line 0 of
the next frame, the source's vertical blanking comes first, so the time-out
then counts from the end of a free-run vertical blanking timed from the last
line start, (``FR_FRAME_LINES`` - VACTIVE + 1) x ``FR_LINE_PERIOD`` clocks
after it (3,500 at the reset values). It finishes the current frame with
blank lines, the first exactly ``LINE_TIMEOUT`` clocks after the last start
and the rest every ``FR_LINE_PERIOD`` clocks, runs the free-run vertical
blanking, and goes on in free-run mode. Complete lines held in the
RAMs are then freed, and an incomplete one is freed when it completes or
when the next header arrives. A time-out while the panel holds for line 0
starts a pattern frame at once, with ``so_fs``. ``IRQ_STATUS.LINE_TIMEOUT`` and
``IRQ_STATUS.MODE_CHANGE`` are set, and ``sts_freerun`` rises, at the
time-out.

Free-run timing
~~~~~~~~~~~~~~~

In free-run mode a line starts every ``FR_LINE_PERIOD`` clocks (default 500,
never less than 490). A frame is VACTIVE active lines followed by
``FR_FRAME_LINES`` minus VACTIVE blanking line periods without strobes
(default 2,166 lines in all). Entering free-run from locked mode, the panel
runs the blanking part first. The active lines show a pattern: the pixel of
panel column c (0 to 3,839, segment s holding columns 960s to 960s+959) on
active line l has R = c[9:0], G = l[9:0] and B = c[9:0] XOR l[9:0]. A disabled
segment shows the pattern too.

The block leaves reset in free-run mode and begins with the free-run vertical
blanking at the reset values, ``FR_FRAME_LINES`` minus VACTIVE line periods.
The first ``so_ls`` and ``so_fs`` are therefore sampled high at the 3,004th
rising edge of ``core_clk`` after ``core_rst_n`` is released, which is 3,000
clocks of blanking and four of reset synchronizer and output registers. If
every enabled segment is locked when that blanking ends, the panel acquires
the source there instead, as at the end of any free-run frame. Software can
change and commit the timing registers before then, and they take effect at
the first frame start.

Changes between modes
~~~~~~~~~~~~~~~~~~~~~

Modes change only between frames, except at a line time-out, where the
panel changes to free-run timing at once and shows the rest of the frame as
blank lines. With ``CTRL.FREERUN`` set, the panel goes to free-run
``FR_LINE_PERIOD`` clocks after the start of the last active line of the
current locked frame, or at once if it is set while the panel holds for line
0. The pattern frame then starts
where the free-run vertical blanking timed from the last line start ends
(*Locked timing* gives the time), or at once if that time has passed. At the
end of a free-run frame, if ``CTRL.FREERUN`` is clear and every enabled
segment is locked, the panel acquires the source: it waits, as in locked
mode, until every enabled segment holds line 0 of one frame, and starts that
line in locked mode. When an enabled segment has begun a frame without
holding its line 0, because free-run freed that line or it was lost, the
other segments free their line 0 of that frame, and acquisition takes the
next frame's. Acquisition waits for one silent free-run frame (free-run
timing without strobes) and then ``LINE_TIMEOUT`` clocks more. If line 0 has
not started by then, the panel runs another free-run frame, which starts at
the end of that window. A failed acquisition does not set
``IRQ_STATUS.LINE_TIMEOUT``. Acquisition needs at least one enabled segment.
While it acquires, ``sts_freerun`` stays high and no strobes are sent. Every
change of mode sets ``IRQ_STATUS.MODE_CHANGE``. In locked mode with no
segment enabled, blank lines start every ``MIN_LINE_PERIOD`` clocks.

Line memory and overflow
~~~~~~~~~~~~~~~~~~~~~~~~

Each segment owns four line RAMs and uses them in turn. A RAM is written
with one line from the line's header on, and read while that line is shown.
A RAM is never written while it is read, and the RAM being read is freed when
its 480 pairs have been read. Lines that the panel has passed (a line of a
segment that was shown blank, or a line of the previous frame) are freed as
soon as they reach the head of the segment's queue, so that a stale line never
hides a later one. So a segment can lead the slowest one by up to two lines.

A line that arrives while all four RAMs of its segment are held is an
overflow. That line is not written, so the panel shows it blank for that
segment, the segment's count in ``OVERFLOW_COUNT`` goes up by one and
``IRQ_STATUS.LINE_OVERFLOW`` is set. A line that ends short of 480 pairs is
discarded in the same way, without an overflow. In free-run mode every line
is freed as soon as it is complete.

Scanout CRC
~~~~~~~~~~~

Each port computes a CRC-32 over the frame's pairs as they leave the pins:
polynomial 0x04C11DB7, not reflected, initial value 0xFFFFFFFF, no final
XOR, fed with the 60 bits of each pair with ``so_de`` high, bit 59 first.
Blank lines count. At each ``so_fs`` the value of the frame that just ended is
stored in ``SCANOUT_CRC`` of that port and the CRC starts again.

Configuration port
------------------

Bus behaviour
~~~~~~~~~~~~~

The AXI4-Lite port takes one access at a time. A write needs both its address
and its data; ``axi_awready`` and ``axi_wready`` are raised together, once
both valids are high. If a read address and a write are both waiting when the
port is idle, the write goes first. An access completes in at most 16
``cfg_clk`` cycles when no reset intervenes, counted from the first edge at
which the port is idle and the access's valids are high to the edge at which
its response is valid. Responses are OKAY (0) or SLVERR (2). An address
outside the map, or not a multiple of 4, answers SLVERR; its write does
nothing and its read returns 0. Byte strobes are honoured for the
read-write registers, for the write-one-to-clear bits of ``IRQ_STATUS``, and
for the command bits of ``CTRL`` (COMMIT and ERROR_CLEAR are in byte 1). Data
bits that no register holds are ignored. A read-only register ignores writes
and answers OKAY.

Registers
~~~~~~~~~

All registers live in the core domain. The timing registers and the PLL trim
word have a shadow copy that software writes and reads, and a copy in force
that takes the shadow's value at the first frame start after a commit
(``CTRL.COMMIT``). A commit written in the same clock as a frame start waits
for the next one.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 12 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D534F01
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x000000F0
     - [0] FREERUN, [7:4] SEG_ENABLE, [8] COMMIT (write 1, reads 0), [9] ERROR_CLEAR (write 1, reads 0)
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00000001
     - [0] FREERUN_ACTIVE, [1] ACQUIRING, [2] COMMIT_PENDING, [7:4] SEG_LOCKED, [11:8] SEG_ERROR
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] FRAME_START, [1] LINE_OVERFLOW, [2] LINE_TIMEOUT, [3] SEGMENT_ERROR, [4] PARITY_ERROR, [5] LOCK_CHANGE, [6] MODE_CHANGE
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [6:0], one bit for each event
   * - 0x014
     - ``PLL_TRIM``
     - RW, shadowed
     - 0x8000
     - [15:0] trim word, driven on ``sts_pll_trim`` once in force
   * - 0x018
     - ``LINE_PERIOD``
     - RO
     - 0
     - [21:0] core clocks from the header of line 0 to that of line 8 of the last frame, at segment 0 (the lowest enabled segment)
   * - 0x01C
     - ``FRAME_COUNT``
     - RO
     - 0
     - [31:0] panel frames started since reset
   * - 0x020
     - ``FR_LINE_PERIOD``
     - RW, shadowed
     - 500
     - [11:0] free-run line period; values below 490 act as 490
   * - 0x024
     - ``FR_FRAME_LINES``
     - RW, shadowed
     - 2166
     - [11:0] free-run lines per frame, blanking included
   * - 0x028
     - ``VACTIVE``
     - RW, shadowed
     - 2160
     - [11:0] active lines per frame, 1 or more
   * - 0x02C
     - ``LOCK_DELAY``
     - RW, shadowed
     - 8
     - [4:0] clocks from the last segment ready to the line start; values above 10 act as 10
   * - 0x030
     - ``MIN_LINE_PERIOD``
     - RW, shadowed
     - 490
     - [11:0] least locked line period; values below 490 act as 490
   * - 0x034
     - ``LINE_TIMEOUT``
     - RW, shadowed
     - 4000
     - [15:0] clocks without a line start before the panel gives up the source; the reset value exceeds the source's usual vertical blanking of about six lines, so that a lost last line of a frame does not end locked mode
   * - 0x038
     - ``OVERFLOW_COUNT``
     - RO
     - 0
     - [8s+7:8s] overflows of segment s, saturating at 255, cleared by ``CTRL.ERROR_CLEAR``; an overflow in the clock of the clear counts as the first
   * - 0x040 to 0x04C
     - ``SCANOUT_CRC0`` to ``3``
     - RO
     - 0
     - CRC-32 of the last complete frame of port s
   * - 0x100 + 0x40s + 4k
     - ``SEGs_STATUSk``
     - RO
     - see *Resets*
     - status word k (0 to 15) of segment s, below

``IRQ_STATUS`` bits are sticky. Hardware sets a bit on its event, and writing
1 clears it. A set and a clear in the same clock leave the bit set.
``sts_irq`` is high while any bit of ``IRQ_STATUS`` AND ``IRQ_ENABLE`` is
set. FRAME_START is set at every panel frame start, SEGMENT_ERROR when a
segment's error flag rises, PARITY_ERROR when a line RAM word is read with
bad parity, and LOCK_CHANGE when any bit of ``sts_locked`` changes.

Segment status words
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - k
     - Name
     - Fields
   * - 0
     - ``STATE``
     - [0] LOCKED, [1] ALIGNED, [2] MSA_VALID, [3] ERROR (sticky), [4] ELASTIC_OVERFLOW (sticky), [12:8] deskew, the delay of lane 1's symbols at the pins behind lane 0's in symbol times (a quarter of a lane clock), positive when lane 1 is later, two's complement, clamped to -16 to +15. Since lane 1's clock phase is unknown, the field lies between that delay less 4 and the delay itself.
   * - 1
     - ``MVID``
     - [23:0] Mvid of the last attributes received
   * - 2
     - ``NVID``
     - [23:0] Nvid of the last attributes received
   * - 3
     - ``RATE``
     - [16:0] pair rate 2·Mvid/Nvid in pairs a lane clock, 16 fraction bits, rounded down; 0 while Nvid is 0, and 0x1FFFF when Mvid is Nvid or more
   * - 4, 5, 6
     - ``CRC_R``, ``CRC_G``, ``CRC_B``
     - [15:0] CRC-16 of one colour over the last complete frame
   * - 7, 8
     - ``LANE0_ERRORS``, ``LANE1_ERRORS``
     - [15:0] code errors, [31:16] disparity errors, each saturating
   * - 9
     - ``MSA_TOTAL``
     - [15:0] Htotal, [31:16] Vtotal
   * - 10
     - ``MSA_ACTIVE``
     - [15:0] Hactive, [31:16] Vactive
   * - 11
     - ``COUNTS``
     - [15:0] line headers delivered, [31:16] frames delivered, both wrapping
   * - 12 to 15
     -
     - read 0

``MVID``, ``NVID``, ``RATE``, ``MSA_TOTAL`` and ``MSA_ACTIVE`` take an
attribute set 22 lane clocks after the segment has received it, since the
set passes the rate divider and a handshake into the core clock. That is up
to 24 core clocks after ``sts_locked`` and ``STATE.MSA_VALID`` rise, so just
after the lock they can still read the previous set (0 after a reset).

The error counters, ERROR and ELASTIC_OVERFLOW clear on ``CTRL.ERROR_CLEAR``.
The segment CRC-16 uses polynomial 0x8005 (x^16 + x^15 + x^2 + 1), not
reflected, initial value 0, and is fed with each pixel's 10-bit component,
bit 9 first, pixels in column order. It restarts at each frame's first header
and is stored when the next frame's first header arrives.

A status word is read across a clock domain crossing of its own, so each
word is consistent but two words read one after the other may come from
different moments.

Resets
------

Each reset may be asserted alone, at any time.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Every core register of the top and the segments returns to its reset value, registers and the PLL trim word included, except the held answer of the last AXI access, which only ``cfg_rst_n`` clears. Every segment status word reads 0 after it. The LOCKED, ALIGNED and MSA_VALID bits of ``STATE`` follow the lanes again a few clocks after the release, and its deskew field a few lane clocks later if the lanes are aligned. The attribute words (``MVID``, ``NVID``, ``RATE``, ``MSA_TOTAL`` and ``MSA_ACTIVE``) stay 0 until the next attribute set arrives, and the colour CRCs until the second line 0 header after the release. The error counters and ``COUNTS`` count from 0. ``sts_locked`` restarts at 0, so its rise as the segments' lock reaches the core again sets ``IRQ_STATUS.LOCK_CHANGE``. The panel restarts in free-run mode. Each segment's elastic buffer is emptied from both sides. Its lane side sees the reset at the second to fourth lane clock edge after it arrives, writes nothing into it from then until both sides have left reset, and what it wrote before then is dropped. The AXI front end sees the reset at the second or third ``cfg_clk`` edge after it arrives. An AXI access whose response is not yet valid by then ends with SLVERR and read data 0, valid at the next edge, unless its answer from the core side reached the front end first, in which case it ends with OKAY and its data. A ready that rises before the front end sees the reset is still taken, because the master may see it, and that access ends with SLVERR too. After that the AXI port takes no new access until the core side has left reset. A response that is already valid stays unchanged until the master takes it.
   * - ``cfg_rst_n``
     - The AXI front end returns to idle and its ready signals stay low until both the configuration and the core side have left reset. An access under way is abandoned and no response is given for it. The core side sees the reset at the second or third core clock edge after it arrives. A write that it performs before then, at the latest at the fourth edge, is performed whole, and a later one is not performed. No core register changes, and no access is made that a master did not request.
   * - ``rxa_rst_n``, ``rxb_rst_n``
     - The lane side of the two segments of that link resets (decoding, descrambling, deskew, parsing, unpacking, rate recovery). Their elastic buffers are emptied from both sides. The core side sees the reset at the second to fourth core clock edge after it arrives, may deliver entries written before the reset until then, and delivers nothing more from then until both sides have left reset. A line in flight ends short and is discarded. The segments lose lock. ``STATE.LOCKED``, ``STATE.ALIGNED`` and ``STATE.MSA_VALID`` fall with the reset. The error counters, ERROR and ELASTIC_OVERFLOW keep their values, and the deskew field and the attribute words keep their last values until new ones arrive. The words of the first two lane clocks after the release are lost. The other link, the top and the registers go on.

Apart from the AXI transfers whose ready rose before the front end saw
``core_rst_n``, no port accepts a transfer while the logic behind it is in
reset.

Requests that can meet
----------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - AXI write and a hardware set of the same ``IRQ_STATUS`` bit in one clock
     - the bit stays set
   * - AXI write to a shadowed register and the frame start that applies a commit, in one clock
     - the frame start applies the shadow value from before the write; the new value waits for the next commit
   * - ``CTRL.COMMIT`` and a frame start in one clock
     - the commit applies at the next frame start
   * - AXI read of a counter or status word that hardware updates in the same clock
     - the read returns the value from before the update
   * - Read and write address both valid while idle
     - the write goes first
   * - Line writer and line reader of one segment
     - never on the same RAM; the writer only takes a free RAM
   * - A line start and a mode change
     - a mode changes between frames, or at a line time-out; a line that has started always completes its 480 pairs
   * - ``CTRL.FREERUN`` written during a locked frame
     - takes effect ``FR_LINE_PERIOD`` clocks after the start of that frame's last active line
   * - A new line header while the previous line of the segment is incomplete
     - the incomplete line is discarded and its RAM freed

Segment partition ports
-----------------------

Every output of ``mso_segment`` on the core side comes straight from a
register, and every core-side input goes straight into one.

.. list-table::
   :header-rows: 1
   :widths: 28 8 12 52

   * - Port
     - Dir
     - Clock
     - Function
   * - ``lane0_clk``, ``lane1_clk``
     - in
     -
     - the segment's two lane clocks
   * - ``lane0_data[39:0]``, ``lane1_data[39:0]``
     - in
     - own lane clock
     - symbols, as at the top
   * - ``lane_rst_n``
     - in
     - async
     - the link's lane reset
   * - ``core_clk``, ``core_rst_n``
     - in
     -
     - core clock and reset
   * - ``pix_valid``
     - out
     - core
     - an entry is present this clock
   * - ``pix_line_start``
     - out
     - core
     - the entry is a line header
   * - ``pix_frame_start``
     - out
     - core
     - the header is that of line 0
   * - ``pix_line_end``
     - out
     - core
     - the line that ``pix_pair`` names has ended, with ``pix_valid`` low in this clock
   * - ``pix_pair[59:0]``
     - out
     - core
     - a pair (lane 0 pixel in 29:0, lane 1 pixel in 59:30), or in a header or a line end the line number in 11:0 and the frame parity in 12, other bits 0
   * - ``ctl_enable``
     - in
     - core
     - low: the segment delivers no entries; after it rises, delivery starts at the next line header
   * - ``ctl_error_clear``
     - in
     - core
     - one-clock pulse that clears the error counters and sticky flags
   * - ``ctl_status_addr[3:0]``
     - in
     - core
     - status word to read
   * - ``sts_status_data[31:0]``
     - out
     - core
     - the word that ``ctl_status_addr`` named two clocks earlier
   * - ``sts_locked``
     - out
     - core
     - the segment is locked
   * - ``sts_error``
     - out
     - core
     - sticky: a code, disparity or elastic-buffer overflow error since the last clear
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     -
     - test clock and controls
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in/out
     - ``scan_clk``
     - the segment's four scan chains

A segment delivers each active line as one header entry followed by its 480
pair entries, at most one entry a clock. Entries of one line can have gaps
between them but never interleave with another line's.

The segment also marks the end of each active line period on
``pix_line_end``, whether the line arrived whole, short or not at all. The
end of line L is the next counted BS or SR, or the next missed line period,
and its mark follows line L's last pair and comes before the next header. A
line that never began (no header) is marked sooner, about a lane clock before
its last pair would have come. That time is as far ahead of the expected BS
as the last pair of the last whole line was ahead of its next BS. A
BS while the lanes are out of alignment gives no mark, so the line before it
ends only at a later mark or header. A mark that would come in the clock
of the next line's header is left out, since that header tells the top as
much. Like entries, marks are delivered only while ``ctl_enable`` is high
and from the first header after it rose.
