Die-to-die compare engine specification
=======================================

The engine receives 2,048-pixel, 8-bit lines from the sensor head at up to
400 Mpixel/s, restores die column order, writes every line into a ring of
line slots in eight HyperRAM devices, and compares the test die, one die pitch
behind the live line, with the earlier reference two pitches behind and with
the live die itself. A pixel is a defect when both comparisons flag it with the
same polarity. Connected defect pixels become one defect record, and each
record gets a 16x16 crop of the test die and of the reference. Records and
crops leave over RGMII, and the same port carries the register bus.

The target device is the LFE5U-85F, speed grade 8, in the CABGA756 package.
This document fixes the formats, the arithmetic and the rules that the RTL and
the bit-exact model share. The pin plan, the clock and reset plan, the
interface tables and the external timing budgets have documents of their own.

Geometry and rates
------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Line
     - 2,048 pixels of 8 bits
   * - Link rate
     - 400 Mpixel/s, 5.12 us per line
   * - Compare datapath
     - 4 pixels per px clock at 110 MHz, 512 clocks of a 563-clock line time
   * - HyperRAM clock
     - 150 MHz, 768 clocks per line time
   * - Die pitch P
     - register, 16 to 33,023 lines (32,768 required)
   * - Ring
     - 66,560 line slots (register RING_SLOTS, smaller values for tests)
   * - Block length B
     - register, 4,096 lines by default
   * - Alignment line D
     - register, 16 by default
   * - Overlap strip
     - 64 columns by 1,048,576 wafer rows

Column numbers are in die order, 0 to 2,047, after the line banks have undone
the mirroring of reversed swaths. Line numbers are the sensor head's own line
numbers. Each line of a swath is one wafer row, and the wafer row changes by
one per line, upwards or downwards according to the scan direction.

Sensor link
-----------

Lanes and bit order
~~~~~~~~~~~~~~~~~~~

The head drives eight data lanes, a framing lane and a forwarded clock, all
LVDS. Each lane carries 400 Mb/s, two bits per period of the 200 MHz forwarded
clock. The receiver gears each lane down by four in an IDDRX2F, so every lane
delivers one 4-bit nibble per 100 MHz word clock. The first bit of a nibble on
the wire is its most significant bit.

One word is the eight data nibbles of one word clock and holds four pixels.
Pixel ``j`` (0 to 3) of word ``w`` is column ``4w + j`` in arrival order. Its
high nibble is on lane ``2j + 1`` and its low nibble on lane ``2j``. A line is
512 words, sent without gaps, and the lines of a swath follow each other
without gaps.

Framing lane
~~~~~~~~~~~~

The framing lane carries one byte for every two words: byte ``k`` of a frame
is the nibble of word ``2k`` (high) followed by the nibble of word ``2k + 1``
(low). Multi-byte fields on the framing lane are big-endian.

A line frame is 512 words. Byte 0 starts in the same word as the line's first
pixels.

.. list-table:: Line frame on the framing lane
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 3
     - synchronization word 0x1ACFFC1D
   * - 4
     - frame type, 0x01 for a line
   * - 5
     - flags: bit 0 mirrored (columns arrive in reverse die order), bit 1 the
       previous-line CRC field is valid
   * - 6 to 7
     - swath number
   * - 8 to 11
     - line number
   * - 12 to 14
     - wafer row (bits 19 to 0 used)
   * - 15
     - die index within the swath
   * - 16 to 19
     - CRC-32 of the previous line of the same swath
   * - 20 to 255
     - fill, 0x00

A swath trailer follows the last line of a swath. It is a 64-word frame whose
data lanes carry no pixels. Its bytes 0 to 3 hold the synchronization word,
byte 4 holds 0x02, bytes 6 to 7 the swath number, bytes 8 to 11 the number of
the last line, and bytes 16 to 19 the CRC-32 of the last line, with bit 1 of
byte 5 set. Between swaths the head sends idle words, with every lane at zero.

Line CRC
~~~~~~~~

The CRC-32 is the one of IEEE 802.3 (polynomial 0x04C11DB7, reflected, initial
value 0xFFFFFFFF, final inversion). It covers the 2,048 pixel bytes of the line
in arrival order followed by bytes 4 to 15 of the line's own frame, so the
header is protected too. The result is sent as a big-endian 32-bit number, so
a software check is ``zlib.crc32(pixels + header[4:16])``.

Training pattern
~~~~~~~~~~~~~~~~

While training is requested, every data lane and the framing lane repeat the
16-nibble sequence 0x1, 0x2, 0x4, 0x8, 0x3, 0x6, 0xC, 0x9, 0x5, 0xA, 0x7, 0xE,
0xD, 0xB, 0x0, 0xF, one nibble per word, all lanes in step at the head. The
64-bit cycle has no rotational symmetry, so the bit slip of a lane and its
word skew against the framing lane follow from one match.

Head control
~~~~~~~~~~~~

The forwarded clock is edge-aligned with the data at the head, and the
receiver centres every lane with its DELAYF. The return pair (head_ctrl) is a
UART at 1 Mbaud, 8 data bits, no parity, one
stop bit, idle high, sent from the ctrl domain. The engine sends 0x54 to ask
for the training pattern, 0x4E to return to normal frames (the head resumes at
its next line boundary) and 0x52 to reset the head's link logic. The head does
not answer. On 0x54 the head sends the training pattern from its next word.
After 0x4E it keeps sending the pattern until its next line start, and lines
that fall into the training time are lost. On 0x52 it clears training, sends
idle words and resumes at its next line start.

Link receiver
-------------

The receiver deskews each lane with its DELAYF, finds the bit slip and the
word skew of each lane from the training pattern, and then follows the framing
lane. A lane whose eye is narrower than 28 DELAYF steps fails training. It computes the CRC of each line and checks it against the CRC that
arrives in the next frame or in the trailer.

Line numbering
~~~~~~~~~~~~~~

A line whose CRC passes keeps its header. A line whose CRC fails is placed as
the last placed line number plus one, so that consecutive failures never share
a slot. Its swath number, die index and mirror flag follow from the last good
line, and its wafer row steps from the last placed row, down by one on a
mirrored swath and up by one otherwise. The next good header of the same
swath number confirms the guess. If it is the guess plus one, nothing more happens. If it is larger,
the lines in between are reported missing. If it is not larger than the guess,
the framing is lost. A swath starts at its first line with a good CRC, and
lines of a swath that fail their CRC before any good line are counted and
dropped, because they cannot be placed. Each still gets a descriptor, which
the px side drops. It counts in LINES and DROPPED of the link registers and
in lines dropped (0x2044) of the px memory registers. The descriptor of that
first good
line carries the first-line flag. A good line whose swath number differs from
that of the last good line starts a swath too, even without a trailer in
between.

Only a CRC field whose flag (bit 1 of byte 5) is set gives a verdict. A line
whose next frame or trailer carries no flagged CRC field is placed as a failed
line. A frame
type other than 0x01 or 0x02 loses the framing. The trailer's line number is
not used. A swath ends at a descriptor with the last-line flag or at one with
another swath number.

Link loss
~~~~~~~~~

The link is lost when the word clock stops (no activity for 1 us seen from the
ctrl domain), when a synchronization word is missing where a frame must start,
when a gap of more than 64 missing lines is seen, or when more than CRC_LIMIT
(default 4) of the last 64 lines fail their CRC. Every verdict counts in that
window, including lines dropped before a swath's first good line, and the
window is cleared by a loss, not by a swath boundary. On a loss the receiver
completes the current line with a descriptor that has the lost flag, resets
the word domain through its reset bridge, asks the head for training, relocks
and asks for normal frames. Relock must complete within 64 line times. The
swath in progress is then invalid. The lost descriptor carries the last placed
line number plus one and the other fields of the last good line, with the
wafer row stepped from the last placed row as for a failed line. A line whose
CRC had not arrived yet goes into it, and a swath that had no good line yet
gets none. When a loss comes while one line waits for its verdict and the
next is arriving, both get a descriptor with the lost flag and LINES counts
both. The px side ends the swath at the first and drops the second.

The word domain cannot send that descriptor when its clock has stopped, and
the FIFO reset discards it when the px side has not taken it in time, for
example while every line buffer is in use. The px side of the receiver
therefore follows every descriptor that it passes on. When the FIFOs are reset
while the swath is open (a good line passed on since the last trailer or lost
descriptor), it sends one lost descriptor, built as above from the last
descriptor passed on, ahead of every later descriptor. That descriptor goes
with the oldest line whose first word the line banks took without a
descriptor, or with an empty line buffer when there is no such line. The same
happens after a forced retrain, which resets the word domain without a loss.

The px domain sends no records, adds no merge entries and writes no
strip tags for the swath from the loss onwards, and it discards the merge entries
that the swath had already made. The swath's counters stop at the loss, its
open blobs are discarded, pending crops are completed with zero rows, and its
swath record is still sent, with the valid flag clear.

Swath numbers restart at 0 on every wafer. A swath uses strip rows only from
the swath numbered one below its own, and only when that swath ended without a
link loss. It uses that swath's merge entries only when its swath record has
the valid flag set. Rows that an invalid swath tagged before its loss are
therefore never used, and neither are rows left from an older swath. The engine
does not know wafers, so the head must restart the numbering on a new wafer.

Px reset
~~~~~~~~

A px reset restarts the line banks, the scheduler and the pipeline behind
them, while the word domain keeps its line numbering and its swath. After the
reset the scheduler opens a swath only at a descriptor with the first-line
flag, and it drops every line before that one. The rest of the swath that the
reset cut is therefore dropped, and so is a whole swath whose first good line
was lost in the reset. A link loss later in the cut swath makes the receiver
flag its first good line after the relock, so the scheduler keeps the number
of the swath whose lines it drops and does not open that swath number again
until a trailer or a line of another swath has passed. When the link is lost
before any line of the cut swath has reached the scheduler after the reset,
its number is not known, and the first good line after the relock opens the
rest of that swath as a swath of its own. The scheduler and the merge unit
both forget the swath before the reset, so the first swath opened after it
uses no strip rows and merges nothing.

The cut swath gets no swath record, because the extraction restarts with px.
You receive the defect records that it made before the reset, and after them
records of a later swath number. Records of blobs still open at the reset are
never made. A swath whose swath record has not arrived when records of
another swath number arrive therefore ended in a px reset, and you must treat
it as invalid.

Pixel FIFO and line descriptor
------------------------------

Two dual-clock FIFOs carry a line from the word domain into the px domain.

The pixel FIFO carries 33-bit entries: bit 32 marks the first word of a line
and bits 31 to 0 hold the four pixels of a word in arrival order (pixel ``j``
in bits ``8j + 7`` to ``8j``). It is 1,024 entries deep.

The descriptor FIFO carries one 96-bit descriptor per line, pushed when the
line's CRC verdict is known. It reaches the px side at most 30 word clocks
after the head sends the last word of the CRC field that judges it. A line cut short by a link loss also gets one.

.. list-table:: Line descriptor
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - line number, corrected as described under line numbering
   * - 51:32
     - wafer row
   * - 67:52
     - swath number
   * - 75:68
     - die index
   * - 76
     - mirrored
   * - 77
     - CRC good
   * - 78
     - all 512 words were pushed
   * - 79
     - last line of the swath (the verdict came from the trailer)
   * - 80
     - link lost, the swath ends invalid
   * - 88:81
     - missing lines just before this one (0 to 64)
   * - 89
     - first line, the first good line of its swath
   * - 95:90
     - zero

Line banks
----------

Eight line buffers, each one DP16KD, take the pixel FIFO's words. A line is
released only after its descriptor has arrived. Descriptors pair with lines in
arrival order. A link reset keeps the lines that have no descriptor until it
ends, so that the lost descriptor sent during the reset pairs with the oldest
of them, and in the clock after the reset the line banks drop the others and
reuse their buffers. When there is no such line, the lost descriptor takes the
next line buffer empty once that buffer is free, and no line starts before it.
A mirrored line is read out
with its columns reversed, so every released line is in die column order. The
released line is one stream of 512 beats of four pixels (column ``4c + j`` in
bits ``8j + 7`` to ``8j`` of beat ``c``), with its descriptor. The memory write
path and the registration both consume it, and the buffer is freed when both
are done.

Memory
------

Line split across the devices
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bus
     - Devices
     - Columns of every line
     - Bytes
   * - 0 to 3 (top)
     - 0 to 3, one each
     - 348 columns each, device ``k`` from column ``348k``
     - 348
   * - 4 (bottom)
     - 4 (even lines), 5 (odd lines)
     - 1,392 to 1,719
     - 328
   * - 5 (bottom)
     - 6 (even lines), 7 (odd lines)
     - 1,720 to 2,047
     - 328

The parity that selects a bottom device is the parity of the ring slot, which
equals the parity of the line number because the ring size is even.

Memory map of one device
~~~~~~~~~~~~~~~~~~~~~~~~

Addresses are byte addresses inside one 32 MiB device. The controller port
uses 16-bit word addresses, half of these.

.. list-table::
   :header-rows: 1

   * - Region
     - Top devices 0 to 3
     - Bottom devices 4 to 7
   * - Ring slot ``s``
     - ``384 s`` for every slot, 0x0000000 to 0x185FFFF
     - ``384 (s >> 1)`` for the slots of the device's parity, 0x0000000 to
       0x0C2FFFF
   * - Training pattern
     - bytes 348 to 383 of slot 0
     - bytes 328 to 383 of the device's first slot
   * - Strip half row
     - none
     - ``0x0C80000 + 36 (r >> 1)`` for wafer rows ``r`` of the device's parity,
       up to 0x1E7FFFF
   * - Record log
     - ``0x1880000 + 32 i`` for log entries ``i`` of 0 to 245,759, up to
       0x1FFFFFF
     - none

A strip half row holds 32 pixels (bus 4 has strip columns 0 to 31 and bus 5
has 32 to 63), then a 16-bit swath tag and a 16-bit flag word whose bit 0 marks
a written row. Even wafer rows go to devices 4 and 6, odd ones to 5 and 7.

The record log holds 983,040 records. Record number ``n`` goes to top device
``n mod 4`` at log entry ``(n div 4) mod 245,760``. A record stays in the px
domain's staging buffer until its controller returns the write completion, and
the log's readable end advances only over completed writes. After a reset of
the mem domain or of px the staging buffer writes every record not yet
completed again, so neither reset loses a record. The log and the merge unit
keep their state through a px reset, which the clock and reset plan
describes, and only configuration or a loss of PLL B's lock restarts them.

HyperRAM controller port
~~~~~~~~~~~~~~~~~~~~~~~~

Each of the eight controllers meets the px domain through its own dual-clock
FIFOs. The px side of controller ``k`` has these channels, each with a valid
and ready handshake.

.. list-table::
   :header-rows: 1

   * - Channel
     - Fields
   * - Command
     - write flag, reverse flag, word address [23:0], beats [7:0] (32-bit
       beats, 1 to 255), row beats [5:0] (reversed reads only), tag [7:0]
   * - Write data
     - 32 bits, the byte at the lower address in bits 7:0
   * - Test response
     - 32 bits, tag, last; read data of tags 0x00 to 0x3F
   * - Earlier response
     - 32 bits, tag, last; read data of tags 0x40 to 0x7F
   * - Other response
     - 32 bits, tag, last, write completion flag; read data of tags 0x80 to
       0xFF and one completion beat for every write

On the HyperBus the byte at the lower address travels on the rising edge of
CK, first, and the byte above it on the falling edge.

A reversed read of ``n`` rows of ``m`` beats starting at word address ``a``
reads the ascending range ``a`` to ``a + n m`` in bursts that ascend inside and
delivers the rows last row first. A write completion is returned only after the
device transaction has ended. The controller starts a read only when its
response FIFO has room for the whole burst. Every transaction keeps CS# low for
less than 4 us.

CK runs in every clock of a transaction, from the first command clock to the
end, so it never pauses while CS# is low. CS# falls in the middle of the clock
before the first command clock and rises at the start of the clock after the
last CK clock. A read keeps CS# low for one clock after its last word, and the
word that the device sends in that clock is not used. The two bottom buses
pulse their shared CK independently. The timing budgets document derives the
CS# edges against CK, under HyperRAM buses.

A transaction that its controller abandons, because a reset holds the
controller's port, still keeps the device protocol. It continues through its
command and latency and ends at the first beat boundary after its first data
beat, with every later write byte masked. The device never sees CS# rise
inside the command or the latency.

A mem reset reaches the devices in this order:

1. Every bus stops taking requests and abandons its transaction as above.
2. CS# stays high and CK low for at least eight mem clocks on every bus.
3. The sequencers and PHYs are reset, and RESET# falls.
4. When the mem reset ends, RESET# stays low for 150 more mem clocks (1 us)
   and the devices are left alone for 22,500 clocks (150 us) after it rises.
   Then configuration and training start again.

Steps 1 and 2 take at most 45 mem clocks (0.3 us). The controllers and the
trainers stay in reset from the start of the mem reset until step 3 is over,
so no transaction starts while RESET# is low. These steps run on the mem clock.
When the mem clock stops during a mem reset, as it can when PLL A loses lock,
the pins keep their state, CS# possibly low, until the clock runs again, and
the steps then follow. A px reset holds the controllers' ports only, so the
buses abandon the transactions of those ports and RESET# does not move.

Read capture is trained at start-up and between swaths. Training fails, and
says so in the controller's status register, when the eye it measures is
narrower than 20 DELAYF steps, or when the chosen delay cannot stay 10 steps
from each edge of the eye. On a bottom bus the eye is the part common to both
devices. The timing budgets document derives these numbers.

Memory scheduler
~~~~~~~~~~~~~~~~

The scheduler runs in the px domain. For each released live line ``L`` with
the offsets in effect (see registration), it issues to every device of the
line's column chunks:

1. the read of the test row ``L - P + (TY >> 4)``;
2. the read of the earlier row ``L - 2P + (TY >> 4) + (EY >> 4) + 1``, and on
   a step of the integer offsets also the row below it;
3. the write of line ``L`` into its slot, ``(F mod RING_SLOTS + L - F) mod
   RING_SLOTS`` with ``L - F`` modulo 2^32, which is ``L mod RING_SLOTS``
   unless the line number wraps inside the swath.

Reads may be issued for up to eight lines ahead of the released line (the
prefetch), in line order. A read is issued only while the reads issued to that
controller's response channel and not yet taken by the registration fit in the
channel, and every channel holds at least the reads of one line (one test
read, two earlier reads). Without this credit the prefetch deadlocks when the
registration falls behind, as the scheduler model showed. The earlier stream
delivers the lower row before the upper row, taking each row from the device
that holds it. The write of the released line is queued before any later read
is issued. A step is a change of ``(TY >> 4) + (EY >> 4)`` from one line to
the next, and the first line of a swath counts as one. The map bit of a row is
captured when its read is issued and travels with the read, and the map is
updated when the write is queued. The write of line ``L`` is queued only after every
read of a row held in the slot of line ``L`` that any line up to ``L``
needs, in the same device's command queue, so reads of a slot always precede
its write. A slot is one line time of bus time, and a slot that needs an extra
read borrows time from the next. The line-valid map keeps one bit per ring
slot: it is set when a good line is written and cleared when a failed line is
written or a missing line's slot is skipped. A row read for line ``L`` is
usable only when its map bit is set and its line number is not below the
swath's first line.

With integer offsets of at most ``A`` lines in magnitude, the oldest row the
earlier reference needs is ``L - 2P - 2A``, and it must not have been
overwritten by line ``L`` itself, so ``2P + 2A + 2 <= RING_SLOTS`` with the
reads of a slot issued before its write. The offset registers limit the
integer parts to -256 to +255 lines, so the largest die pitch of the
66,560-slot ring is 33,023 lines. RING_SLOTS must be even.

A prefetched read must find its row already written, so the test row must be
at least nine lines behind the live line, ``P - (TY >> 4) >= 9``, and the
earlier rows too, ``2P - (TY >> 4) - (EY >> 4) - 1 >= 9``. The smallest die
pitch is 16 lines.

Scheduler ports
~~~~~~~~~~~~~~~

The line banks, the line-valid map and the scheduler form one px-domain module,
``px_memory``. All ports are on ``px_clk``, and every channel has a valid and
ready handshake.

.. list-table::
   :header-rows: 1

   * - Ports
     - Width
     - Meaning
   * - ``rst``
     - 1
     - the px reset ``px_rst``, asserted asynchronously and released on
       ``px_clk``. It resets every part except the record log, which it
       only holds. After it a swath opens only at a first line (descriptor
       bit 89).
   * - ``log_rst``
     - 1
     - ``px_keep_rst``, the record log's own reset, which only configuration
       and a loss of PLL B's lock assert
   * - ``link_rst``
     - 1
     - the link receiver's FIFOs are in reset: the line banks take the lost
       descriptor that closes the oldest line without one, drop the other
       such lines when the reset ends, and the swath in progress ends invalid
   * - ``pixel_valid``, ``pixel_ready``, ``pixel_data``
     - 33
     - pixel FIFO output of the link receiver
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - 96
     - descriptor FIFO output of the link receiver
   * - ``line_valid``, ``line_ready``, ``line_data``
     - 238
     - registration line descriptor
   * - ``live_*``, ``test_*``, ``early_*`` (valid, ready, data)
     - 32 each
     - the three row streams to the registration
   * - ``test_lost``, ``early_lost``
     - 1 each
     - the beat of the test or earlier stream comes from a read that a mem
       reset dropped, and holds zeros
   * - ``offset_index``, ``offset_entry``
     - 4, 48
     - read of the offsets table
   * - ``mem_cmd_valid``, ``mem_cmd_ready``, ``mem_cmd_write``,
       ``mem_cmd_reverse``
     - 8 each
     - command channel of controllers 0 to 7, bit ``k`` for controller ``k``
   * - ``mem_cmd_address``, ``mem_cmd_beats``, ``mem_cmd_row_beats``,
       ``mem_cmd_tag``
     - 192, 64, 48, 64
     - command fields, controller ``k`` in slice ``k``
   * - ``mem_wr_valid``, ``mem_wr_ready``, ``mem_wr_data``
     - 8, 8, 256
     - write data
   * - ``mem_test_*``, ``mem_earlier_*``, ``mem_other_*`` (valid, ready,
       data, tag, last, and write for the other channel)
     - 8, 8, 256, 64, 8, 8
     - the three response channels
   * - ``seam_valid``, ``seam_ready``, ``seam_swath``, ``seam_line``,
       ``seam_x``, ``seam_y``
     - 1, 1, 16, 32, 11, 13
     - seam update for the duplicate merge, sent at each swath's first line
       and at each offset switch: the swath, the test line from which the
       seam holds, and SX and SY in sixteenths
   * - ``rb_req``, ``rb_we``, ``rb_addr``, ``rb_wdata``, ``rb_ack``,
       ``rb_rdata``, ``rb_err``
     - 1, 1, 12, 32, 1, 32, 1
     - px register window offsets 0x000 to 0x0FF

Scheduler to registration
~~~~~~~~~~~~~~~~~~~~~~~~~

For every released live line the scheduler hands the registration a 238-bit
line descriptor and three streams of 512 beats in column order (four pixels a
beat, column ``4c + j`` in bits ``8j + 7`` to ``8j``): the live row, the test
row and the earlier row ``y0 + 1``. On a step of the integer offsets the
earlier stream carries 1,024 beats, row ``y0`` first. Each has a valid and
ready handshake, and the streams of one line may arrive in any order relative
to each other. The registration takes the earlier stream row by row, up to
two rows past those of the line that it is reading and three once that line is
done, also ahead of the rows' descriptors.

A mem reset drops the reads in flight, but the scheduler still hands on every
row that it has promised. The beats of the dropped reads come as zeros with
``test_lost`` or ``early_lost`` set. The registration marks each test or
earlier row buffer that takes such a beat, and unmarks a buffer when it is
taken for another row.

.. list-table:: Registration line descriptor
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - live line ``L``
   * - 63:32
     - first line ``F`` of the swath
   * - 95:64
     - test line ``L - P + (TY >> 4)``
   * - 127:96
     - earlier row ``y0``
   * - 143:128
     - swath number
   * - 163:144
     - wafer row of the live line
   * - 171:164
     - die index of the live line
   * - 178:172
     - missing lines just before ``L``
   * - 179
     - map bit of the test row
   * - 180
     - map bit of live row ``L``
   * - 181
     - map bit of live row ``L - 1``
   * - 182
     - map bit of earlier row ``y0``
   * - 183
     - map bit of earlier row ``y0 + 1``
   * - 184
     - the earlier stream carries two rows
   * - 185
     - first line of a swath
   * - 186
     - last line of a swath
   * - 187
     - the swath is invalid from this line on
   * - 200:188
     - TY in effect
   * - 213:201
     - EY in effect
   * - 224:214
     - TX in effect
   * - 235:225
     - EX in effect
   * - 236
     - the live line arrived mirrored
   * - 237
     - the live line's CRC was good

The offsets table lives in the px registers. The scheduler reads entry ``i``
by driving ``offset_index`` and takes ``offset_entry`` one clock later, packed
as EY (bits 47:35), EX (34:24), TY (23:11) and TX (10:0).

Registration
------------

Offsets
~~~~~~~

Offsets are signed numbers in sixteenths of a pixel.

* ``(TX, TY)``: a feature at column ``x`` of live line ``L`` appears at
  column ``x + TX/16`` of test line ``L - P + TY/16``.
* ``(EX, EY)``: a feature at column ``x`` of test line ``l`` appears at column
  ``x + EX/16`` of earlier line ``l - P + EY/16``.

``v >> 4`` is the floor of ``v / 16`` and ``v & 15`` its non-negative
remainder. TY and EY are limited to -4,096 to 4,095 and TX and EX to -1,024 to
1,023.

Sampling
~~~~~~~~

The output grid is the test die. For live line ``L`` the test line is
``l = L - P + (TY >> 4)``, and the registration produces, for every column
``x``, the test pixel ``T = test[l][x]``, the resampled later reference ``Rl``
and the resampled earlier reference ``Re``.

The 2x2 kernel on rows ``a`` and ``b`` with fractions ``fx`` and ``fy`` and
left column ``c`` is::

  k(a, b, c, fx, fy) = ( (16-fx)(16-fy) a[c] + fx (16-fy) a[c+1]
                       + (16-fx) fy b[c] + fx fy b[c+1] + 128 ) >> 8

where a column below 0 reads column 0 and a column above 2,047 reads column
2,047.

* ``Rl = k(live[L], live[L-1], x + ((-TX) >> 4), (-TX) & 15, TY & 15)``
* ``Re = k(early[y0], early[y0+1], x + (EX >> 4), EX & 15, EY & 15)`` with
  ``y0 = L - 2P + (TY >> 4) + (EY >> 4)``

Offsets in effect
~~~~~~~~~~~~~~~~~

Blocks are counted from the swath's first line ``F``: block ``b`` is lines
``F + bB`` to ``F + (b+1)B - 1``. The offsets measured over block ``b`` take
effect together at line ``F + (b+1)B + D`` and hold until the same line of the
following block. From ``F`` until line ``F + B + D`` the offsets of block 0
hold. While the correlator is disabled, the offsets come from a table of 16
entries in the px registers: block ``b`` uses entry ``b mod 16`` from its
line ``D`` (block 0 from line ``F``). D must be at least the prefetch depth
plus the pipeline and correlator latency, 16 lines. Which lines count towards
the die alignment of a block is set out in the Overlap strip and correlator
document, under Die alignment correlator.

Row validity
~~~~~~~~~~~~

Output rows exist only for released lines, so a missing line produces no
output row, and a 3x3 window spans consecutive output rows. The live row
``L - 1`` of the kernel is the previously released line. Each output row carries
a valid bit: the AND of the map bits of the test row, the two live rows and the
two earlier rows that it uses. The bit is also clear when the test row or
either earlier row sits in a buffer marked lost by a mem reset, which covers
an earlier row that a later line reuses. An output row is inspected only when
all of those rows are at or after the swath's first line, compared as signed
32-bit differences. The first output row of a swath is never inspected,
because its live row ``L - 1`` lies before ``F``. The last output row is
inspected, but the window centred on it has no row below it and is never
judged.

Comparison
----------

For every output pixel the compare lane forms two differences and a noise
sample::

  d1 = T - Rl          d2 = T - Re          n = |Rl - Re|

and their 3x3 sums around the pixel, ``S1``, ``S2`` and ``N``, over the
current output row and its neighbours above and below. A column outside 0 to
2,047 repeats the edge column. The region of the pixel is its test value's top
bits, ``r = T >> 5`` (eight regions, ``T >> 4`` after the change to sixteen).
The threshold and the flags are::

  t  = max(FLOOR[r], (GAIN[r] * N) >> 4)
  f1 = |S1| > t        f2 = |S2| > t
  defect = f1 and f2 and sign(S1) = sign(S2) and window valid

The window is valid when the three output rows it spans are valid and
inspected. A pixel whose flags both fire with matching signs in a window that
is inspected but not valid is suppressed and counted. The strength of a defect
pixel is ``min(|S1|, |S2|)``, and its polarity is bright when ``S1 > 0``.

GAIN is 8 bits in sixteenths, FLOOR 12 bits. The default GAIN and FLOOR come
from the bit-exact model so that both detection figures of the requirements
hold, and the model run that set them is recorded.

Defect extraction
-----------------

Defect pixels form blobs by 8-connectivity across lanes and lines, whatever
their polarity. A blob closes on the first output row that has none of its
pixels next to its last row, and all blobs close at the end of the swath. For
each closed blob one defect record is made. Its peak is the pixel of highest
strength, and the first one in raster order among equal strengths.

Labeller limits
~~~~~~~~~~~~~~~

A run is a horizontal stretch of defect pixels in one output row. The labeller
takes at most 12 runs of a row, in column order, and drops the rest. A run that
touches no open blob starts a new one, which needs one of 512 labels, and it is
dropped as well when every label is held by an open blob. The pixels of a
dropped run belong to no blob, so a blob can lose pixels or fall apart in two.
Every dropped run counts once in the label-drop counter. The defect pixel
counter still counts the pixels of dropped runs. The sizing document derives
the limit, and shows that 12 runs a row never hold all 512 labels.

A swath in which the labeller drops a run ends invalid. Its swath record has
the valid flag clear and the labeller overflow flag set (flags bit 2), so a
defect lost with the run is never lost silently and you know which swath to
inspect again. The merge treats such a swath as it treats one lost to the link.

Crop
~~~~

The crop is 16 rows by 16 columns of ``T`` and of ``Rl``. Its left column is
the peak column minus 8, held to 0 to 2,032. Its top row is the later of the
peak row minus 8 and the blob's last row minus 14. A crop row outside the
swath's inspected rows is zero. A crop is captured from a history of the last
32 output rows when its last row has been produced, or at the swath's end. The
registration never waits for a crop.

Crop allowance
~~~~~~~~~~~~~~

A swath starts with an allowance of 12 crops. Before each defect record the
allowance grows by 2 for every row from the last row of the swath's previous
defect record to the last row of this record's blob, up to 12. A record then
gets a crop if the allowance is at least 1, and uses 1 of it. The refill
counts every row between the two records, however far apart they are, so
rows 65,537 apart refill the allowance to 12. A record with no
allowance left gets no crop, and the drop counts in the extraction's crop-drop
counter. The rate and the burst are above what the host link carries, so the
allowance drops a crop only where the crop queue would drop it too, as the
sizing document shows. Every crop the allowance grants reaches the crop queue.
Records that close on the same row take the allowance in the order they are
made, which is free, so which of them loses its crop is free too.

Order
~~~~~

Records are numbered in the order they are made. Blobs that close on the same
output row may be recorded in any order, so a checker compares records of one
closing row as a set, sorted by first row and then first column.

Records
-------

Records are 32 bytes, little-endian.

.. list-table:: Defect record, type 1
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 0
     - 4
     - record number
   * - 4
     - 1
     - type, 1
   * - 5
     - 1
     - flags: bit 0 bright, bit 1 inside the overlap strip, bit 2 also seen
       in the previous swath (merged)
   * - 6
     - 2
     - swath number
   * - 8
     - 4
     - peak line (test die line number)
   * - 12
     - 4
     - bits 19:0 wafer row of the peak line, bits 27:20 test die index
   * - 16
     - 2
     - peak column
   * - 18
     - 2
     - first column
   * - 20
     - 2
     - last column
   * - 22
     - 2
     - rows from the first row to the peak row
   * - 24
     - 2
     - row count
   * - 26
     - 2
     - pixel count, saturating at 65,535
   * - 28
     - 2
     - peak strength
   * - 30
     - 2
     - N at the peak

.. list-table:: Swath record, type 2, made at the end of every swath
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 0
     - 4
     - record number
   * - 4
     - 1
     - type, 2
   * - 5
     - 1
     - flags: bit 0 valid (no link loss and no dropped run), bit 1 record
       log overflow, bit 2 labeller overflow (a run was dropped)
   * - 6
     - 2
     - swath number
   * - 8
     - 4
     - first line
   * - 12
     - 4
     - lines released
   * - 16
     - 2
     - lines that failed their CRC
   * - 18
     - 2
     - missing lines
   * - 20
     - 4
     - suppressed defect pixels
   * - 24
     - 4
     - defect records of the swath
   * - 28
     - 2
     - crops dropped in the swath
   * - 30
     - 2
     - dies seen

The first die of a swath is never a test die, because it has no earlier
reference, and neither is the last, because it has no later one. The second
die is the first test die, inspected from the moment the live die is the
third. Rows of the first and last dies are not inspected, and the swath record
tells how many dies the swath had (the highest live die index plus one).

In a defect record the test die index is the live die index minus one, and
the wafer row of the test line is the live row minus the row step times
``L - l``. A crop's rows count output rows, and its top line is the test line
of its top output row. The crops-dropped field counts the drops since the
previous swath record, those of the crop allowance and of the crop queue. The swath record is made only once the swath's last crop has entered
the crop queue, so the field covers every crop of its swath.

Host link
---------

The engine speaks UDP over IPv4 and answers ARP for its own address. Register
traffic uses UDP port 7000 and records and crops use port 7001, on the engine
and on the host. The host's addresses are taken from the last valid datagram
received on either port. Payload fields are little-endian.

.. list-table:: Register port datagrams
   :header-rows: 1

   * - Bytes
     - Request
     - Response
   * - 0 to 1
     - sequence number
     - sequence number
   * - 2
     - 0x01 read, 0x02 write
     - request op with bit 7 set
   * - 3
     - 0
     - status: 0 done, 1 domain in reset or not answering, 2 no such register
   * - 4 to 7
     - byte address
     - byte address
   * - 8 to 11
     - write data
     - read data, or the written data

The engine keeps the last response and its sequence number ``s`` in the ctrl
domain, so it survives a reset of the Ethernet domains. A request numbered 1 to
32,767 ahead of ``s`` (modulo 65,536) performs the access and becomes the
stored response. A request numbered ``s`` returns the stored response without
a second access. A request numbered behind ``s`` performs nothing, gets no
answer and is counted, so a delayed copy of an older request is never
performed again. The protocol model found that replaying only the last number
is not enough for that. After a ctrl reset no response is stored, and the
first request is performed whatever its number. A host that restarted and gets
no answer adds 32,768 to its number. The host keeps one request outstanding,
and a request frame must leave the network before the host has issued 32,767
later ones. The protocol model checks the narrower rule in which only ``s + 1``
performs an access, which behaves the same for a host with one request
outstanding.

The host answers every records frame with an acknowledge, duplicates
included. An acknowledge or a resend request beyond the last record sent
cannot come from a correct host, so the engine ignores it and counts it.

.. list-table:: Data port datagrams
   :header-rows: 1

   * - Type byte
     - Direction
     - Layout
   * - 0x01 records
     - engine to host
     - type, count (1 to 40), two zero bytes, then ``count`` consecutive
       records
   * - 0x02 crop
     - engine to host
     - type, three zero bytes, record number (4), top row line number (4),
       left column (2), two zero bytes, 256 test bytes row by row, 256
       reference bytes
   * - 0x81 acknowledge
     - host to engine
     - type, three zero bytes, the next record number the host expects
   * - 0x82 resend
     - host to engine
     - type, three zero bytes, the record number to resend from

Records are numbered from 0 after configuration, and the numbering continues
through a reset of any one domain, px included. A record sent again after a
reset carries the same number and contents as before, so the host treats it
as a duplicate. Records are sent in number order, ahead of crops, and kept in
the record log until acknowledged. The host link reads them from the log in runs of up to 40.
A run that the log refuses is asked for again about 1 us later at half the
length, and each run answered in full doubles the length back towards 40.
Without progress of the acknowledged number for RESEND_TIMEOUT (default 1 ms)
the engine resends from the oldest record not acknowledged. Crops are dropped
and counted when the crop queue is full, and when a reset of px or eth loses
them. A crop frame that has started when px is reset is sent whole.

Register bus
------------

The ctrl domain owns the register bus. Byte address bits 15 to 12 select a
window, and each window lives in one clock domain behind a handshake.

.. list-table::
   :header-rows: 1

   * - Window
     - Domain
     - Contents
   * - 0x0000
     - ctrl
     - identification, domain resets, clock and PLL status, LEDs, flash
       access, reload
   * - 0x1000
     - word
     - link control, lane delays and alignment, link counters
   * - 0x2000
     - px
     - geometry, offsets table, thresholds, line banks, scheduler, compare and
       extraction counters
   * - 0x3000
     - mem
     - the eight controllers, 0x100 apart
   * - 0x4000
     - corr
     - correlator
   * - 0x5000
     - eth_tx
     - addresses, delivery and crop counters

A register access to a domain that is in reset, or whose clock has stopped,
ends with status 1 after 1,024 ctrl clocks, so the register bus never hangs.
The word window still answers while the link is disabled, so that you can
enable it again.
Inside a domain the register port is a one-cycle request (``rb_req``,
``rb_we``, ``rb_addr[11:0]``, ``rb_wdata[31:0]``) answered by a one-cycle
``rb_ack`` with ``rb_rdata[31:0]`` and ``rb_err`` (no such register). Every
window answers within 50 of its own clocks, the port stages included, so an
access sent with 128 ctrl clocks of its time-out left is answered in time. The
registers of every window are listed in the interface document.

A write that a domain performs is answered with status 0, whatever its clock
and reset do afterwards. The link registers perform a write in the clock of
its ``rb_ack``, which reaches the crossing without a register, so the crossing
records the answer at the clock edge at which the write takes effect. The word
window's reset asserts on a word clock edge while the head's clock runs, and at
once when the link monitor finds the clock stopped, so a stop or a reset cuts
a write and its answer together or neither. The other windows perform a write
as its request arrives and answer a few clocks later. Their clocks come from
PLLs on the oscillator, and their resets can assert during an access only when
a PLL loses lock. For px and corr that reset also clears every register that a
write can set, so a write cut by it leaves no trace, and for mem and eth_tx it
comes with the ctrl reset, which ends the access without a response.

Configuration flash
-------------------

The configuration flash is a 128 Mbit (16 MiB) SPI NOR flash. The device
configures from address 0 at power-up. The flash holds two bitstreams in the
dual-boot layout that ``ecpmulti`` builds: the primary image at address 0,
which a field update replaces, and the golden image above it, which stays as
it left production. The last page holds a jump command to the golden image.
When the primary image fails to load, the configuration logic reads the jump
and loads the golden image, as described in the Lattice technical note
"LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual Boot and Multiple Boot
Feature" (TN1216), section "Introduction". The layout below is the one place
where the flash size, the golden address and the primary size are set. The
RTL parameter ``PRIMARY_SIZE`` and the register FLASH_PRIMARY_SIZE must
equal the size of the primary region, and the image check compares them.

.. list-table:: Configuration flash layout
   :header-rows: 1

   * - Region
     - First byte
     - Last byte
     - Host program and erase
   * - Primary image
     - 0x00_0000
     - 0x3F_FFFF
     - allowed
   * - Golden image
     - 0x40_0000
     - 0x7F_FFFF
     - refused
   * - Erased
     - 0x80_0000
     - 0xFF_FEFF
     - refused
   * - Jump page
     - 0xFF_FF00
     - 0xFF_FFFF
     - refused

The sizes follow from the bitstream. An uncompressed LFE5U-85F bitstream
holds 13,294 configuration frames, 1,927,721 bytes for a design without
block RAM contents. Initial block RAM contents add at most 208 x 2,304 bytes
(479,232 bytes) before framing, so every release bitstream fits a 4 MiB
region with more than 1.7 MB to spare. The flash size is the largest that
three address bytes reach, so the jump command and the plain read command
(0x03) address all of it. The golden address is a multiple of 64 KiB, because
``ecpmulti`` keeps only address bits 23 to 16.

Image contents
~~~~~~~~~~~~~~

``make flash-image`` writes the routed release bitstream at both addresses,
so the golden image is the release bitstream itself. ``ecpmulti`` places each
bitstream one erased page (256 bytes) after its address and sets the next
boot address (BOOTADDR) of the primary image to the golden address and that
of the golden image to 0. The jump page holds a short bitstream: the sync
word 0xFFFFBDB3, a control register write and the jump command 0x7E with the
read command 0x03 and the three address bytes of the golden image.

Updating the primary image
~~~~~~~~~~~~~~~~~~~~~~~~~~

The host updates the primary image through the flash registers of the global
window, one flash command per transaction. Every program and erase needs a
write enable (0x06) in its own transaction before it, and the host polls the
status register (0x05) until its busy bit clears before the next command.
The steps are:

#. Erase 64 KiB blocks (0xD8) from 0x00_0000 up to the end of the new image.
#. Program the new image in 256-byte pages (0x02), leaving the first page at
   0x00_0000 erased.
#. Read the image back (0x03) and compare it.
#. Program the first page, which holds the bitstream header.
#. Write the reload key to RELOAD, or power the board off and on.

The first page is programmed last, so that an update cut at any point leaves
a primary region without a bitstream header, which cannot load.

Interrupted update
~~~~~~~~~~~~~~~~~~

An update can end early through a ctrl reset, a lost host or a power loss.
The golden region, the erased region and the jump page never change, because
the flash master refuses every program and erase at or above
FLASH_PRIMARY_SIZE, so chip select is never asserted for them. The primary
region is left as follows.

.. list-table::
   :header-rows: 1

   * - Cut
     - Primary region afterwards
   * - ctrl reset or power loss inside a byte of a page program
     - CS# rises inside the byte, so the flash discards the command and the
       page keeps its contents. Earlier pages hold the new data.
   * - host stops sending and clears FLASH_CONTROL bit 0 within a page
     - CS# rises after whole bytes, so the flash programs the bytes sent
       and the rest of the page stays erased.
   * - ctrl reset while an erase or program runs in the flash
     - The flash completes the operation on its own. The write enable latch
       may stay set, so the host sends a write disable (0x04) after a reset.
   * - power loss while an erase or program runs in the flash
     - The block or page being written is undefined.

When the host follows the steps above, the primary region then holds no
complete bitstream in every case, and the next configuration falls back to
the golden image. That
fallback happens in the device's configuration logic, which no simulation
of the RTL contains. What is checked instead is the image layout (the image
check of the release), the write protection and the update over the
register bus (the field update test with the SPI flash model).

The write protection lives in the flash master of the running image. The
flash's own block protection is not used, because the design drives WP# high
and refuses status register writes. A primary image with a faulty flash
master could therefore still erase the golden image. Setting the flash's
block protection over the upper half at production, with WP# held low on the
board, would close this, and it is not part of the design yet.

A reload through RELOAD restarts configuration through PROGRAMN. From the
next boot addresses that ``ecpmulti`` sets for multiple boot (the same
technical note, section "Introduction"), a reload from the primary image
loads the golden image and a reload from the golden image loads the primary
image. This has not been tried on a device. A power cycle always starts at
address 0.

Test geometry
-------------

Die pitch, block length, alignment line and ring size are registers, so the
testbench runs short frames with full 2,048-pixel lines: for example a pitch
of 16 lines, blocks of 32 lines, D of 16 and a ring of 48 slots. The
full-length runs use the real geometry.
