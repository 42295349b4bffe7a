px memory registers
===================

The line banks, the line-valid map and the scheduler answer at px window
offsets 0x000 to 0x0FF. The geometry registers are taken at each swath's first
line, so a change written during a swath takes effect at the next one. An
address that is not listed answers with ``rb_err``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x2000
     - PITCH
     - read/write
     - 32,768
     - die pitch P in lines
   * - 0x2004
     - RING_SLOTS
     - read/write
     - 66,560
     - ring size in line slots, forced even
   * - 0x2008
     - BLOCK_LINES
     - read/write
     - 4,096
     - block length B in lines
   * - 0x200C
     - ALIGN_LINE
     - read/write
     - 16
     - alignment line D, below B
   * - 0x2010
     - STATUS
     - read
     - 0
     - bits 3:0 line buffers in use, bit 4 swath open, bit 5 order error (set
       only in simulation, by the overwritten-slot assertion), bit 6 the
       controllers' px ports are in reset
   * - 0x2014
     - CONTROL
     - read/write
     - 0
     - bit 0 CORRELATOR: the offsets in effect come from the correlator's
       block results instead of the offsets table
   * - 0x2018
     - CORR_WAIT
     - read/write
     - 1,024
     - px clocks that a switch waits for the result of the block before it
   * - 0x2020
     - EFFECT_T
     - read
     - 0
     - TX in effect in bits 15:0 and TY in bits 31:16, sign-extended
   * - 0x2024
     - EFFECT_E
     - read
     - 0
     - EX and EY in effect, as EFFECT_T
   * - 0x2028
     - EFFECT_S
     - read
     - 0
     - SX and SY in effect, as EFFECT_T
   * - 0x20C0
     - LOG_START
     - read
     - 0
     - oldest record held, the last acknowledged number
   * - 0x20C4
     - LOG_END
     - read
     - 0
     - readable end: every record below it has its write completed
   * - 0x20C8
     - LOG_NEXT
     - read
     - 0
     - number of the next record taken in
   * - 0x20CC
     - LOG_WAIT
     - read/write
     - 563
     - px clocks that a staged record waits for a fuller batch before it is
       written (bits 15:0)
   * - 0x2080 + 4k
     - SEAM_TABLE
     - read/write
     - 0
     - seam of offsets table entry ``k`` (0 to 15): SX (-1,024 to 1,023) in
       bits 10:0 and SY (-4,096 to 4,095) in bits 28:16, read back
       sign-extended as EFFECT_T

The counters count from the last px reset and wrap at 2^32. Writing a counter
loads the written value. The counts are kept in a block RAM that a sweep
updates one counter a clock, so a counter read or write is answered 3 to 22
px clocks after its request, and it reads or loads the count of that clock.

.. list-table::
   :header-rows: 1

   * - Address
     - Counter
   * - 0x2040
     - lines released
   * - 0x2044
     - lines dropped: every descriptor the scheduler drops, the second lost
       descriptor of a loss included
   * - 0x2048
     - lines that failed their CRC
   * - 0x204C
     - missing lines
   * - 0x2050
     - swaths started
   * - 0x2054
     - row reads issued
   * - 0x2058
     - ring writes issued
   * - 0x205C
     - write completions
   * - 0x2060
     - link resets at whose end the line banks dropped lines without a
       descriptor
   * - 0x2064
     - mem resets seen
   * - 0x2068
     - ring writes lost to a mem reset (slots cleared in the line-valid map)
   * - 0x206C
     - correlator results taken for the swath in progress
   * - 0x2070
     - switches made without the result of the block before them
   * - 0x2074
     - strip batch reads issued (one burst to each of the four bottom devices)
   * - 0x2078
     - strip batch writes issued
   * - 0x20D0
     - records taken into the log
   * - 0x20D4
     - defect records dropped because the staging buffer was full
   * - 0x20D8
     - record log write bursts issued
   * - 0x20DC
     - record log read bursts issued

A lost descriptor counts as a line released (0x2040) and as a line that
failed its CRC (0x2048).

Added ports
-----------

px_memory has these ports beyond the specification's scheduler port table.
All are on ``clk`` (px) and follow the valid and ready rule of that table.

.. list-table::
   :header-rows: 1

   * - Ports
     - Width
     - Direction
     - Meaning
   * - ``mem_port_rst``
     - 8
     - in
     - the px end of controller ``k``'s FIFOs is held in reset (the
       ``wr_in_reset`` of its command FIFO), bit ``k``
   * - ``corr_held``
     - 1
     - in
     - corr is held in reset, the corr reset request through a reset
       synchronizer on px
   * - ``mem_waking``
     - 1
     - in
     - a controller is in reset or does not serve yet, the mem reset request
       or ``hyperram_top``'s ``serving`` low through a reset synchronizer on px
   * - ``test_lost``, ``early_lost``
     - 1, 1
     - out
     - the beat on ``test_*`` or ``early_*`` holds zeros for a read that a mem
       reset dropped
   * - ``corr_result_valid``, ``corr_result_ready``, ``corr_result_data``
     - 1, 1, 74
     - in, out, in
     - block results of ``corr_unit`` (its ``result_*`` port), taken on every
       clock outside reset
   * - ``corr_desc_valid``, ``corr_desc_ready``, ``corr_desc_data``
     - 1, 1, 119
     - out, in, out
     - one line descriptor per released line, to ``corr_unit``'s ``desc_*``
   * - ``corr_live_valid``, ``corr_live_ready``, ``corr_live_data``
     - 1, 1, 32
     - out, in, out
     - the live row, to ``corr_unit``'s ``live_*``
   * - ``corr_test_valid``, ``corr_test_ready``, ``corr_test_data``
     - 1, 1, 32
     - out, in, out
     - the test row, to ``corr_unit``'s ``test_*``
   * - ``corr_strip_valid``, ``corr_strip_ready``, ``corr_strip_data``
     - 1, 1, 32
     - out, in, out
     - one strip group per released line, to ``corr_unit``'s ``strip_*``
   * - ``rec_in_valid``, ``rec_in_ready``, ``rec_in_data``, ``rec_in_last``
     - 1, 1, 32, 1
     - in, out, in, in
     - records from the extraction or the merge, eight beats each, record
       bytes 0 to 3 in bits 7:0 to 31:24 of the first beat, last on the
       eighth
   * - ``log_overflow``
     - 1
     - out
     - one-clock pulse when the log drops a record or takes one while full,
       for the px pipeline's ``log_overflow_in``
   * - ``log_*``
     - below
     - below
     - the streamer port

The correlator's live and test rows are forks of the registration's. A beat
moves on both ports in the same clock, so a stall on either side holds the
other, except while the correlator's streams are dropped.

The correlator's ports take nothing while corr is held, so px does not wait
for them then. From the fourth px clock after ``corr_held`` rises, each of the
four streams (descriptor, live row, test row and strip group) moves on
without its port. The correlator's intake restarts every stream at the first
line that none of them had begun and finds line ends by counting beats, so
each stream drops whole lines and all four drop the same number. When the
hold has ended, a stream that has dropped fewer lines than the others drops
more, and a stream that had begun a line on its port first completes it with
filler beats, which the intake discards with that line. Only then does the
stream use its port again. The registration and the ring writes are held for
three clocks after the hold and for the filler beats. The correlator thus
sees a gap of whole lines, and the block in progress has no result.

The correlator descriptor follows the Correlator unit and registers
document. Its die alignment line bit is set when ``L - F`` is even and
``(L - F) mod B`` is at least D, its usable bit when the test row's map bit
is set and the row is not before ``F``, and its previous-swath bit when the
swath handled before had the number one below and ended without a loss.

Offsets in effect
-----------------

The scheduler switches the offsets at the first line it releases at or after
line ``F + cB + D`` of every block ``c`` from 1 on, and loads table entry 0 at
the first line of every swath in both modes. With CORRELATOR clear, the switch
of block ``c`` loads table entry ``c mod 16`` with its seam from SEAM_TABLE.
With CORRELATOR set, it applies the result of block ``c - 1`` to TX, TY, SX
and SY and the result of block ``c - k`` to EX and EY, where
``k = max(1, (P + B/2) div B)`` is worked out at the first line of the swath.
A result without a measurement leaves its offsets unchanged. When released
lines skip over several switches, each is applied in turn.

Results are kept for the last 32 blocks of the swath in progress, and a result
of another swath is ignored. With the correlator, k must therefore not exceed
31, and a larger k leaves EX and EY at their values from the swath's first
line. A switch waits until the result of block ``c - 1`` has arrived, unless
no line of that block was released. After CORR_WAIT clocks it goes on with
the offsets held, and counts the miss at 0x2070. The correlator reports a
block about 3.3 line times after its last line, so with D of 16 the wait
engages only after a corr reset or when the registration has stalled.

At the first line of every swath and at every switch, the scheduler sends the
merge a seam update on ``seam_*`` with the swath, the test line
``L - P + (TY >> 4)`` of the line ``L`` at which the new offsets take effect,
and SX and SY in effect. The update leaves before that line's reads are
issued.

Overlap strip
-------------

The strip lives on the four bottom devices in batches of eight wafer rows.
Batch ``k`` holds rows ``8k`` to ``8k + 7``, and each bottom device keeps the
four half rows of its parity and bus as one burst of 36 beats at word address
``0x0640000 + 72 k`` (byte address ``0x0C80000 + 36 (r >> 1)`` of the first
row). A half row is eight beats of pixels, four a beat with the lowest column
in bits 7 to 0, then the tag word with the swath tag in bits 15 to 0 and the
flag word in bits 31 to 16.

Every batch that the swath reads or writes is first read whole into one of
four batch slots, as soon as the read-ahead reaches one of its rows. The
line in hand at wafer row ``r`` needs the rows up to ``r + 4t``, so its
reads are issued before its own reads of the ring and before its ring write
is queued. When the swath moves on to another batch, or ends, the batch is
written back whole: the rows the swath wrote get their strip columns (die
columns 1,984 to 2,047, captured from the live row as it streams), the swath
tag and bit 0 of the flag word for a good line, and every other row goes back
exactly as it was read. Each row is therefore read before the swath writes
it, and rows that the swath does not write keep their content. A read of a
batch waits while a write-back of the same batch from the swath before has
not been issued, so a new swath reads what the previous one wrote.

Strip commands go to all four bottom controllers at once with tags 0xA0 to
0xA3 (reads) and 0xB0 to 0xB3 (writes), and the slot number in bits 1 to 0.
They are issued between lines and while a line's strip plan waits. The four
slots keep their old and new rows and their old tag words in one 2,048-word
RAM (four DP16KD). Per eight lines the strip costs one read and one
write burst of 36 beats on each bottom device, as the sizing document
budgets.

Each released line sends ``corr_unit`` one group, in the layout of the
Correlator unit and registers document: the rows from the one after the last
row read up to ``r + 4t``, or the nine rows ``r - 4t`` to ``r + 4t`` at the
first line of a swath and after a gap of more than nine rows, and no rows for
the line that ends a swath invalid. That line writes no strip row, and
neither does any line of the swath after it.

Write data order
----------------

A controller takes write data in the order of its write commands, and ring,
strip and record-log writes meet on the same controllers. Every write command
therefore leaves a mark in its controller's order queue, ring or other, as it
is issued. A ring beat goes to a controller only while a ring mark is at the
head of its queue, and the strip and log writers wait for their own marks in
the same way, so each source moves in parallel on the controllers it owns.

Link reset
----------

The line banks mark the first descriptor paired after ``link_rst`` rises,
which is the link receiver's lost descriptor when the swath was open, and the
scheduler ends the open swath invalid at that line. Unless the marked line is
the lost descriptor itself, it is handed on as the swath's lost descriptor,
numbered one after the last line released and written to the next slot, so
no line is counted missing. This holds also when its swath number differs,
and the next swath then opens at its next good line. A swath that a lost
descriptor has already ended is not ended again. Lines paired before the
reset are handled as they came, however long they wait in the line banks.

Px reset
--------

The scheduler restarts with ``rst`` and opens no swath until a descriptor
arrives with bit 89, the first-line flag of the link receiver. Every line
before it is dropped and counted as a dropped line (0x2044), which covers the
rest of a swath that the reset cut. A flagged line of that swath, which the
receiver sends after a link loss, is dropped as well. The swath that it opens
has no predecessor, so it reads no strip rows.

Record log
----------

The log keeps 983,040 records in the four top devices. Record ``n`` is
written to device ``n mod 4`` at log entry ``(n div 4) mod 245,760``, byte
address ``0x1880000 + 32 i``. Records are numbered by the log in the order
it takes them, from 0 after configuration or a loss of PLL B's lock, and the
log writes that number into the record number field (bytes 0 to 3) as it takes
the record in. With no record dropped this is the extraction's own numbering.

A record taken in is kept in a px staging buffer of 1,024 records (16
DP16KD) until its write completion has returned. Staged records go out in
batches of up to 64, once 64 are waiting or the oldest has waited LOG_WAIT
clocks, as one burst per device, split where a burst passes entry 245,759.
A record is written only when its entry is free, which means that the
record 983,040 numbers below it has been acknowledged. Each device returns
its completions in order, and LOG_END, the readable end, is the lowest record
not yet completed on any device. Only records below LOG_END can be read.
Writes go to the controllers ahead of reads, and a read for sending waits
while 128 or more records wait for a write that their free entries allow, so
a burst of records gets the memory time first.

The log takes its reset from ``log_rst`` (``px_keep_rst``), which only
configuration and a loss of PLL B's lock assert. A px reset only holds it.
LOG_START, LOG_END and LOG_NEXT, the staging buffer, the unacknowledged
records in HyperRAM and the numbering all stay. Numbering goes on from
LOG_NEXT, first with the records that the merge unit passes on during the
hold and then with those of the restarted extraction. The writes and reads in
flight are dropped, every staged record is written again from the readable
end, and the streamer's requests are dropped. The clock and reset plan gives
the steps and what the host sees. LOG_WAIT and the log counters (0x20D0 to
0x20DC) restart with the px reset, as the other registers of this window do.

When no more than 18 places of the staging buffer are free, an arriving
defect record (type 1) is dropped, counted at 0x20D4 and flagged on
``log_overflow``, which ends the open swath invalid at the next line paired
in the line banks and sets the overflow flag of its swath record. The last
16 places are kept for swath records (type 2), and the input holds only when
the buffer is completely full. The log does not wait for room otherwise,
because its writes queue behind ring writes whose data comes from the same
pipeline that sends the records. A record taken in while the log holds
983,040 unacknowledged records is kept, and also raises ``log_overflow``.

Log commands carry tag 0xC0 (writes) or 0xE0 (reads) and go to one top
controller at a time through the scheduler, after the strip's commands.

Streamer port
-------------

The host link reads the log through this port, in the px domain. A request
names a run of up to 40 consecutive records, and the log answers it with
eight beats per record in number order.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``log_read_valid``, ``log_read_ready``
     - 1, 1
     - in, out
     - read request handshake
   * - ``log_read_first``
     - 32
     - in
     - number of the first record
   * - ``log_read_count``
     - 6
     - in
     - records in the run, 1 to 40
   * - ``log_data_valid``, ``log_data_ready``
     - 1, 1
     - out, in
     - data handshake
   * - ``log_data``
     - 32
     - out
     - record bytes ``4b`` to ``4b + 3`` of beat ``b`` (0 to 7), the lowest in
       bits 7:0
   * - ``log_data_last``
     - 1
     - out
     - set on the last beat of the request
   * - ``log_data_error``
     - 1
     - out
     - set on the single beat that answers a refused request
   * - ``log_ack_valid``, ``log_ack_number``
     - 1, 32
     - in, in
     - one-clock acknowledgement: every record below the number may be freed
   * - ``log_start``, ``log_end``, ``log_next``
     - 32 each
     - out
     - oldest record held, readable end and next record number, as LOG_START,
       LOG_END and LOG_NEXT

Requests are answered in the order they were taken. A request is valid when
its count is 1 to 40, its first record is not below ``log_start`` and its
last record is below ``log_end``. Any other request is taken and answered
with one beat with ``log_data_error`` and ``log_data_last`` set and zero
data. A valid request is taken when it fits in the log's read buffer of 64
records: a request that starts where the previous one ended may run ahead
of delivery, and any other one, such as a resend from an older number, is
taken only after every record requested before it has been delivered.

An acknowledgement is used when its number lies above ``log_start`` and not
above ``log_end``, and ignored otherwise. It frees the entries of the
records below it for reuse 983,040 records later. The log never frees a
record by itself.

Mem reset
---------

A reset of the mem domain alone empties the controllers' FIFOs through their
reset bridges, and the px ends report not-ready until it has ended. Two clocks
after any bit of ``mem_port_rst`` rises, while the ports are still held (a
reset bridge holds its ends for at least three clocks), px_memory cuts every
transfer in flight:

* commands not yet taken are dropped, and the read credits restart at zero;
* every row read that was issued and not yet handed on is handed to the
  registration as zeros with ``test_lost`` or ``early_lost`` set on each beat,
  so the registration still gets each row it expects and knows it is unusable;
* the line descriptors still queued for the registration have their test and
  earlier map bits (179, 182 and 183) cleared, and so has the line in hand;
* the write data of every line released before the cut is not sent;
* every ring slot whose write had not returned all its completions is cleared
  in the line-valid map;
* strip batch reads not yet complete are issued again, and so are the strip
  write-backs whose data had not all left. A write-back whose data had left
  but whose write had not ended is lost, and its rows keep the tags of the
  swath before, so the next swath does not accept them;
* each top device writes again every staged record from its first one not
  completed, and every record requested and not yet delivered to the
  streamer is read again, so a mem reset loses no record.

The scheduler holds for the map repair, one clock for each ring write in
flight plus four, and then carries on with the next lines at the line rate.
The controllers serve no command until they have gone through RESET#, the
rest, configuration and training, which takes about 30 line times. From the
cut until ``mem_waking`` shows that every controller serves again, the
scheduler issues no ring command. Each read instead hands the registration a
row of zeros with the lost flag and clears its map bit in the line
descriptor, and each release queues no write, skips the line's write data
and clears its slot in the line-valid map. Such a line writes no strip row,
and a strip group whose batch read was cut goes out with the slot's rows as
they stand. Strip and log commands wait until every controller serves. A
training that you start with TRAIN makes no cut, so the scheduler waits for
it instead. The swath stays valid. Reads of the cleared slots are then
unusable, and every row handed on as usable holds the line it names.

The registration may already hold the descriptor of the line that it is
collecting, with map bits taken before the cut. The lost flag on the rest of
that line's test and earlier rows makes its output row invalid all the same.
The unit testbench checks every beat of a row called usable against the row's
data unless the beat carries the lost flag, and the case that resets the mem
domain half-way through a usable test row fails when the flag is held low.
