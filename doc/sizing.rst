Sizing
======

Every size and margin of the engine follows from the line time. A line is
2,048 pixels at 400 Mpixel/s, so it lasts 5.12 us, and every clock domain gets
a fixed number of clocks in that time. HyperRAM clock counts below use the
device figures of the external timing budgets.

Line time
---------

.. list-table::
   :header-rows: 1

   * - Domain
     - Frequency
     - Clocks per line
     - Use of the line
   * - word
     - 100 MHz
     - 512
     - 512 words of four pixels, no gaps
   * - px
     - 110 MHz
     - 563.2
     - 512 beats, 51 spare clocks (9.1 %)
   * - mem
     - 150 MHz
     - 768
     - one ring slot of bus time, see below
   * - eth_tx
     - 125 MHz
     - 640
     - 640 byte times on the gigabit link
   * - corr
     - 80 MHz
     - 409.6
     -
   * - ctrl
     - 50 MHz
     - 256
     -

The px domain gets 563 whole clocks in most line times. The head clock and the
board oscillator differ by at most 100 ppm (assumed, two crystal oscillators of
50 ppm each), which moves a line by 0.06 px clocks.

The registration reads a line in 523 px clocks when lines wait for it: 513
issues and about 10 clocks to set up the weights and to let the previous line
leave the read pipeline. That leaves 40 spare clocks a line. Nothing in the
extraction holds the readout at the line rate, because the crops never hold it
(Crop path rate) and the labeller keeps up with its run limit (Labeller).

A step of the integer offsets needs two earlier rows, 1,024 beats, for one
line. The registration takes the earlier stream row by row, up to two rows
past the line that it is reading and three once that line is done, so the
two rows of a step are in before the line is read, provided the stream has
regained the row that the previous step took. At the line rate the stream
gains 563 - 512 = 51 beats a line, so it regains the row in 10 lines. A block
has at least 17 lines (D is at least 16 and below B), so at the line rate a
step costs the readout nothing. While the readout catches up after a stall,
the stream gains only 11 beats a line, and a step costs what is left of the
512 beats.

.. list-table:: Registration, clocks a line with lines waiting
   :header-rows: 1

   * - Steps
     - Clocks a line
     - Margin to 563.2
   * - none
     - 523.0
     - 40.2
   * - every 24 lines
     - 533.9
     - 29.3
   * - every 17 lines
     - 542.1
     - 21.1

These figures are from a paced simulation of the registration alone with the
memory streams always ready. The readout therefore stays faster than the link
at every legal block length, and the px domain never falls behind the link
while the line banks have a free buffer.

Memory bandwidth
----------------

The requirements quote 1,680 MB/s at 70 % of the devices' peak. That is 70 %
of eight independent buses of 300 MB/s each (8 x 150 MHz x 2 bytes =
2,400 MB/s). Bank 4 has only 24 user balls, so the four bottom devices share
two buses and the engine has six buses, whose peak is 1,800 MB/s. The design
uses the six-bus figure. The external figure stays as the requirement, and the
traffic meets 70 % of either peak.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Requirements (eight buses)
     - Design (six buses)
   * - Peak
     - 2,400 MB/s
     - 1,800 MB/s
   * - 70 % of peak
     - 1,680 MB/s
     - 1,260 MB/s
   * - Traffic, 400 write + 800 read + 25 strip
     - 1,225 MB/s, 51.0 %
     - 1,225 MB/s, 68.1 %

The strip traffic is 64 bytes written and 64 read per line, 128 bytes in
5.12 us, which is 25 MB/s. The percentages count payload only. With the cost
of each transaction the buses are busy for 76.8 % (top) and 79.1 % (bottom)
of the line time, as derived next.

Transaction cost
~~~~~~~~~~~~~~~~

Every HyperRAM transaction costs a fixed number of mem clocks plus one clock
for every two bytes. CK runs in every clock of a transaction, including on the
shared bottom buses, so the cost does not depend on what the other bus does.

.. list-table::
   :header-rows: 1

   * - Phase
     - Clocks
     - Reason
   * - Request taken
     - 1
     - the clock in which the sequencer takes the request
   * - CS# falls
     - 1
     - CS# falls in the middle of this clock, three quarters of a clock before
       the first CK rising edge (tCSS 4 ns)
   * - Command and address, and initial latency
     - 3 + 11 = 14
     - 48 bits on eight DDR lines take 3 clocks. tACC of 35 ns needs latency
       code 6 at 6.67 ns. Fixed latency doubles it, counted from the first
       command clock, so data starts 2 x 6 + 2 clocks after it.
   * - Data
     - bytes / 2
     - DDR on eight lines
   * - Read tail
     - 1, reads only
     - one more CK clock with CS# low keeps the last read word valid for a
       whole eye
   * - CS# rises
     - 1
     - CS# high from the start of the clock after the last CK clock (tCSH
       0 ns)
   * - Recovery
     - 5
     - CS# stays high 7.5 clocks (50 ns) against tRWR 35 ns
   * - Total
     - 22 + bytes / 2 for a write, 23 + bytes / 2 for a read
     -

Six clocks of CS# high would still meet tRWR, so a write could cost 21 clocks.
The controller keeps the default recovery setting of 6, and the budgets below
use 22 and 23. These counts follow from the sequencer's states and were read
from its RTL, not measured in a run.

Bus time per line
~~~~~~~~~~~~~~~~~

A top device holds 348 columns of every line. A bottom bus holds 328 columns,
written to its even device on even lines and to its odd device on odd lines.
Each device sees one write and two reads (test and earlier) of its chunk per
line. The bottom buses also carry the strip, one half row of 36 bytes (32
pixels, the swath tag and the flags) written and one read per line.

.. list-table:: Top bus, per line
   :header-rows: 1

   * - Transfer
     - Bytes
     - Clocks
   * - Ring write
     - 348
     - 22 + 174 = 196
   * - Test read
     - 348
     - 23 + 174 = 197
   * - Earlier read
     - 348
     - 197
   * - Total
     -
     - 590 of 768 (76.8 %)
   * - Left for the record log
     -
     - 178

.. list-table:: Bottom bus, per line
   :header-rows: 1

   * - Transfer
     - Bytes
     - Clocks
   * - Ring write
     - 328
     - 22 + 164 = 186
   * - Test read
     - 328
     - 23 + 164 = 187
   * - Earlier read
     - 328
     - 187
   * - Strip write, batched over 8 lines
     - 4 half rows per device, 144
     - 2 x (22 + 72) / 8 = 23.5
   * - Strip read, batched over 8 lines
     - 4 half rows per device, 144
     - 2 x (23 + 72) / 8 = 23.75
   * - Total
     -
     - 607.25 of 768 (79.1 %)
   * - Left
     -
     - 160.75

Consecutive wafer rows of one parity are 36 bytes apart in one device, so
eight lines of strip make one burst per device in each direction. Without
batching the strip costs 81 clocks a line and the bottom bus is busy for 641
clocks (83.5 %). Batching over 16 lines saves only 5.6 clocks more. The design
batches 8 lines, which needs 512 bytes of strip staging in the px domain for
each direction.

A step of the integer offsets adds one earlier read to one slot (197 clocks on
a top bus, 187 on a bottom bus). It happens at most once per block, at line D,
and the following line or two repay it from their slack while the prefetch
keeps the reads ahead. The registration's side of a step is derived under
Line time.

Ring and die pitch
------------------

.. list-table:: Use of one device (32 MiB)
   :header-rows: 1

   * - Region
     - Top device
     - Bottom device
   * - Ring
     - 66,560 slots x 384 = 24.375 MiB
     - 33,280 slots x 384 = 12.1875 MiB
   * - Strip
     - none
     - 524,288 half rows x 36 = 18 MiB
   * - Record log
     - 245,760 entries x 32 = 7.5 MiB
     - none
   * - Used
     - 31.875 MiB
     - 30.1875 MiB

The ring holds 130 MiB of line data (66,560 x 2,048 bytes). The two die
buffers that the requirements count take 128 MiB (2 x 32,768 x 2,048), and
the strip's 64 MiB of pixels (1,048,576 x 64) takes 72 MiB with its tags and
flags.

Line ``L`` overwrites the slot of line ``L - 66,560``. The oldest row that line
``L`` needs is the earlier reference's upper kernel row, ``L - 2P - 2A`` for
integer offsets down to ``-A``. It must not be the row that line ``L``
overwrites, and the reads of a slot are queued before its write, so

.. list-table::
   :header-rows: 1

   * - Limit
     - Arithmetic
     - Result
   * - Largest pitch
     - 2P + 2A + 2 <= 66,560 with A = 256 (offset registers)
     - P <= 33,023 lines
   * - Offset range at the required pitch
     - 2 x 32,768 + 2A + 2 <= 66,560
     - A <= 511, registers allow 256
   * - Smallest pitch, prefetch of 8 lines
     - P - (TY >> 4) >= 9, and 2P - (TY >> 4) - (EY >> 4) - 1 >= 9
     - 9 lines at zero offsets, so the register minimum of 16 allows TY up
       to +7 lines. TY up to +255 lines needs 264.

Prefetch does not tighten the largest pitch, because prefetched reads are
earlier in the same device queue than the write that would overwrite their
slot.

Record log
----------

The log holds 983,040 records (245,760 entries in each top device). Record
``n`` goes to device ``n mod 4``, so the records of one device are
consecutive entries, and a batch of records is one burst per device. Log
traffic uses only the 178 clocks that a top bus has left in each line.

Link rate
~~~~~~~~~

A frame of 40 records occupies the link for 1,350 byte times:

.. list-table::
   :header-rows: 1

   * - Part
     - Bytes
   * - Data port header and 40 records (4 + 40 x 32)
     - 1,284
   * - UDP header
     - 8
   * - IPv4 header
     - 20
   * - Ethernet header and FCS
     - 18
   * - Preamble, start delimiter and minimum gap
     - 20
   * - Total
     - 1,350

At 125 Mbyte/s that is 10.8 us for 40 records, or 3.70 million records/s,
which is 18.96 records per line time. Records go ahead of crops, so the link
carries no crops at that rate.

Memory rate
~~~~~~~~~~~

Each record is written once and read at least once for sending. The staging
buffer writes what it holds once per line, as one burst per device. The sender
reads one frame as 10 records from each device, one burst of 320 bytes
(23 + 160 = 183 clocks, 18.3 clocks a record). For ``r`` records per line,
each top device spends

``22 + 16 r/4 + 18.3 r/4 <= 178``, so ``r <= 18.19`` records per line.

The sustained record rate is therefore 18.19 records per line, 3.55 million
records/s. Memory time limits it, just below the link's 18.96. Writing every
second line instead would raise the memory limit to 19.47 and leave the link
as the limit, at the cost of one more line of staging latency.

Bursts
~~~~~~

During a burst the log writes take the slack first and the reads for sending
take what is left. Writes go to the controllers ahead of reads, and a read
for sending waits while 128 or more records wait for a write that their
free entries allow, so no record waits in staging while memory time is spent
on sending. A full log keeps sending, or no acknowledgement could free an
entry. With ``N``
records per line, the sender gets ``min(18.96, (156 - 4N) / 4.575)`` records
per line, the rest stays in the log, and the log fills after
``983,040 / (N - sent)`` lines from empty. The host's acknowledgements free
records within about one resend time-out (1 ms, 195 lines), which is small
against these times.

.. list-table::
   :header-rows: 1

   * - Records per line
     - Sent per line
     - Log growth per line
     - Log full after
   * - 18.19 or fewer
     - all
     - 0
     - never
   * - 20
     - 16.61
     - 3.39
     - 290,155 lines, 1.49 s
   * - 25
     - 12.24
     - 12.76
     - 77,043 lines, 0.39 s
   * - 30
     - 7.87
     - 22.13
     - 44,419 lines, 0.23 s
   * - 35
     - 3.50
     - 31.50
     - 31,205 lines, 0.16 s
   * - 39
     - 0
     - 39
     - 25,206 lines, 0.13 s

A burst above 39 records per line outruns the log writes themselves
((178 - 22) / 4 = 39), and the staging buffer of 1,024 records then fills in
``1,024 / (N - 39)`` lines (1,024 lines at 40, 49 lines at 60). The case of
40 records a line for 31 lines leaves 31 records in staging and 1,209 in the
log. When the log or the staging buffer is full, the swath ends invalid with
the overflow flag, as the specification states.

Staging
~~~~~~~

Records reach the log faster than it can write them only in bursts, and the
staging buffer absorbs them. The largest burst follows from the extraction.

.. list-table::
   :header-rows: 1

   * - Limit
     - Arithmetic
     - Result
   * - Intake
     - one beat a px clock, 8 clocks a record, 563.2 clocks a line
     - 70.4 records a line
   * - Write rate
     - a batch of 64 is 16 records a device, 22 + 256 = 278 clocks of the 178
       a line leaves
     - 41.0 records a line
   * - Largest burst
     - one output row closes every open blob, 512 labels
     - 512 records
   * - Refill
     - the labeller opens about 25 blobs a row, so 512 new ones take
     - about 20 lines
   * - Places
     - 1,024, of which 16 are kept for swath records and 2 cover the late
       count
     - 1,006 for defect records

A burst of 512 records at the intake rate takes 7.3 lines, in which the log
writes at most 299, so at least 210 records wait in staging on top of those
already waiting. Records that are written but not yet completed also hold
their places, up to three batches (192). The worst case that the
specification accepts is therefore such a burst on every row that can close
512 blobs, one about every 20 lines, over a steady 25 records a line, the
labeller's own limit. The record log testbench (``make test-log``) runs four
such bursts on a model of the controllers that gives the log 180 clocks a
line, and at most 529 records were staged, about half of the 1,006 places,
with no record dropped (commit 383363e).

A stream that stays above the write rate for longer than the staging lasts
drops records. At the full intake rate the places left beside three batches
in flight last about ``(1,006 - 192) / (70.4 - 41.0) = 28`` lines, so a burst
of about 1,950 records back to back is the most that an empty staging buffer
can take. In the testbench a burst of 2,600 records dropped 253. A dropped record gets no number, is
counted, and ends its swath invalid with the overflow flag, so the host knows
which swath to inspect again.

This is how the rule squares with the requirement that records are never
dropped. Within the rates above (18.19 records a line for as long as the
host acknowledges, bursts of a whole row of blobs, and up to 0.13 s of 39
records a line), no record is dropped. A stream beyond them has no way
through the engine, because holding the pipeline would stop the ring writes
that the log writes queue behind, and the pixel FIFO would overflow within
two line times and lose the swath as a link loss. The engine therefore keeps
what it can, numbers it without a gap and marks the swath, and a record is
never lost silently. At the sustained rate a line has a defect every 113
pixels, far above any wafer that the stage inspects, and the detection figures
allow one false defect in 100 million pixels, so the limits are reached only
by a wafer that is defective throughout.

Crops use what the records leave of the link. A crop frame is 594 byte times
(528 bytes of payload), so the link carries ``(640 - 33.75 r) / 594`` crops
per line: 1.08 with no records, 0.79 at 5 records per line and 0.04 at the
sustained record rate. Crops are dropped whenever defects come faster than
about one per line for longer than the crop queue (7 crops) lasts.

FIFO depths
-----------

.. list-table::
   :header-rows: 1

   * - FIFO
     - Depth and width
     - Block RAM
     - What sets the depth
   * - Pixel FIFO, word to px
     - 1,024 x 33
     - 2
     - two line times of stall, below
   * - Descriptor FIFO, word to px
     - 16 x 90 (96-bit descriptor, bits 95 to 90 zero)
     - 0
     - eight line buffers plus the lines in flight
   * - Controller command, px to mem, each of 8
     - 16 x 48
     - 0
     - three ring commands per line, so five lines of commands
   * - Controller write data, px to mem, each of 8
     - 512 x 32
     - 1
     - five top chunks (5 x 87 = 435 beats) while a write waits behind the
       reads queued before it
   * - Controller responses, mem to px, 3 of each of 8
     - 512 x 33
     - 3
     - a read starts only when its whole burst fits, and five chunks fit
   * - Record staging, px to the log
     - 1,024 records x 8 beats
     - 16
     - a row closing every open blob (512 labels) twice over
   * - Crop queue, px to eth_tx
     - 1,024 x 33
     - 2
     - 7 crops of 131 words

The pixel FIFO fills only when no line buffer is free. A line is released when
its descriptor arrives, and the CRC of a line arrives in bytes 16 to 19 of the
next frame, in words 32 to 39 of the next line. In normal flow three of the
eight buffers are busy (one filling, one waiting for its verdict, one being
read), and the FIFO holds only the crossing latency of a few words. The
longest stall in normal operation comes from a borrowed memory slot, an extra
earlier read of 197 mem clocks (1.31 us, 131 words). The 1,024 words ride through 10.24 us, two line
times, of stall in every line buffer at once. Afterwards the px domain drains
the FIFO 10 % faster than the link fills it (0.01 words per ns), so a full
FIFO empties in about 20 lines. An overflow ends the swath as a link loss.

The command FIFO of 16 entries holds five lines of ring commands, so the
scheduler's prefetch of eight lines waits for room. That costs nothing in
steady state, because the bus runs each line's reads within its own slot.

Defect extraction
-----------------

Crop history
~~~~~~~~~~~~

A blob closes on the row after its last row ``l``. Its crop's top row is the
later of the peak row minus 8 and ``l - 14``, and the peak row is at most
``l``, so the crop of a blob that closes on row ``c = l + 1`` covers rows
``c - 15`` to ``c + 6`` at the most. The history keeps 32 rows, one for each
value of the 5-bit row slot. Each of T and Rl takes 32 rows of 512 words of 32
bits, 64 blocks in 4K x 4 mode, four groups of eight rows.

Crop path rate
~~~~~~~~~~~~~~

A crop leaves as 131 beats, and the crop queue takes one beat a clock, so the
queue accepts at most 563 / 131 = 4.3 crops a line time. The extraction reads
five history words for each of the 16 rows of each image, 160 reads, and adds
3 header beats and about 10 clocks of setup, 173 clocks a crop, 3.25 crops a
line time. The host link carries at most 1.08 crops a line (Record log), so
the crop path is never what limits the crops that reach the host.

The registration never waits for a crop, so every crop must start before the
registration finishes the row 30 rows below the crop's top. At least one more
row of 513 clocks then passes before row 32 below the top overwrites the top
row, against 173 clocks to send the crop. The crop's top is at least
``c - 15``, so that row is ``c + 15`` or later. Three bounds keep every granted
crop inside it:

* The registration starts a row only once the labeller has finished the row 9
  above it, so when the blob closes the registration has finished at most row
  ``c + 8``.
* Crops are captured in record order, and records are made in the order of
  their closing rows, so every crop ahead of this one has its last row at
  ``c + 6`` or above.
* The crop allowance of the specification grants at most ``12 + 2d`` crops to
  records whose closing rows span ``d`` rows.

Take the busy spell of the capture that ends with the crop's start, from the
last moment ``s`` at which the capture waited, idle or for the last row of the
crop at its head. Its first crop closes on a row ``c0`` no earlier than ``s``,
or waits at ``s`` for its last row, so at ``s`` the registration has finished
at most row ``c0 + 8``. The spell holds at most ``12 + 2 (c - c0)`` crops of 173
clocks, ``4.05 + 0.67 (c - c0)`` row times, while ``7 + (c - c0)`` row times
pass before the registration finishes row ``c + 15``. The worst case, 12 crops
of tall blobs that close together with the labeller 9 rows behind, starts its
last crop 3.7 row times after the close, 3.3 row times before the bound. A crop
that still missed the bound would be dropped whole and counted with the
allowance's drops, and the testbenches stop with an error if one is.

The lanes unit case ``ext_limit`` sends all 128 crops that the model grants,
and the input of its rows never waits for the line gate. The paced case
``ext_history`` holds the labeller 9 rows behind over rows of 12 runs, then
closes 12 blobs of 15 rows on one row with the labeller 5 rows behind (a blob
that tall leaves the labeller time to catch up), and 10 more crops behind
them. All 84 granted crops are captured, the tightest starting 7.1 row times
before its bound.

The labeller counts the rows since the previous record in 4 bits and stops at
12, more than the 6 rows that refill an empty allowance, so a record 6 or more
rows after the previous one always finds the allowance full. The lanes unit case ``ext_gap`` places two
groups of 12 records 65,537 rows apart and checks that every one gets a crop.

The allowance drops a crop only where the crop queue would drop it too:

.. list-table::
   :header-rows: 1

   * - Case
     - Crop queue and link
     - Allowance
   * - Sustained
     - the link carries 1.08 crops a line, the queue drops the rest
     - 2 crops a row, about two lines
   * - Burst on an idle link
     - a crop is queued every 1.57 us and sent every 4.75 us, so a burst of
       ``K`` crops leaves ``0.67 K`` in the queue of 7, which overflows above
       10 crops
     - 12 crops

Labeller
~~~~~~~~

The labeller handles one run at a time, and each read of its tables takes
four clocks. The features of a blob are read together with its merge map
entry, so they are ready when the root is found. A run that continues one blob
of the row above costs about 38 clocks: the scan of the row above, the lookup
and merge of the blob, the write of the run, and the close check of the run
above. The extraction testbench took 1,028 clocks a row for 24 such runs a
row, about 43 clocks a run, with the labeller of commit d971f97 and the run
limit lifted. On 36 rows of 24 two-pixel columns, also with the limit lifted,
the labeller of commit 285cdd4 finishes 4,203 clocks sooner than that of
commit 5c214ea, 4.9 clocks a run. A run that starts a blob costs less, and the
close of a blob with its record about 12 clocks. At 563 clocks a line the
labeller keeps up with about 15 continuing runs a row, so the limit of 12 runs
a row leaves it a fifth in hand. The paced unit case ``ext_limit`` keeps to
the line rate with 12 and with 16 runs a row, with a largest lag of 191 clocks
against the 1,689 that the line banks absorb.

Every blob that is open at the start of a row has a run in the row above, so
at most 12 blobs are open then, and the row can start at most 12 more. At
most 24 labels are held at once, well below the 512 of the blob table, so the
label limit of the specification is never reached.

The requirements give no defect density, and the nominal wafer of the
detection document has about 0.003 planted defects a line. A compact defect of
``h`` rows keeps one run in each of its rows, so 12 runs a row carry about
``12 / h`` defects closing a line, 4 a line for defects of 3 rows. The record
log sustains 18.19 records a line (Record log), so the labeller, not the
record path, bounds the defect rate that the engine reports in full. Past the
limit, runs are dropped and counted, and the swath ends invalid with the
labeller overflow flag, as the record log does past its own limits. A defect
whose run is dropped may get no record, but its swath is then inspected again.
The lanes unit case ``ext_overrun`` plants 13 defects 150 columns apart in the
same three rows and checks that the swath record has the valid flag clear and
the labeller overflow flag set.

Block RAM and multipliers
-------------------------

The requirements' table gives unit estimates. The specification needs three
memories that the estimates leave out, and they are added below the
requirements' total.

.. list-table::
   :header-rows: 1

   * - Unit
     - DP16KD
     - MULT18X18D
   * - Link receiver (pixel FIFO 2, eye map 1, sync search delay 1)
     - 4
     - 0
   * - Column-reversal line banks
     - 8
     - 0
   * - HyperRAM controllers, 8 x 4 FIFOs
     - 32
     - 0
   * - Registration, 4 lanes
     - 16
     - 32
   * - Difference, noise, threshold, arbitration, 4 lanes
     - 8
     - 16
   * - Defect extraction and crop capture
     - 32
     - 0
   * - Overlap strip and correlator
     - 16
     - 40
   * - Overlap duplicate merge
     - 16
     - 0
   * - Ethernet MAC, register bus, streamer
     - 10
     - 0
   * - Requirements' total
     - 142
     - 88
   * - Line-valid map, 66,560 bits
     - 5
     - 0
   * - Crop history beyond 16 rows, slot information, waiting crops
     - 37
     - 0
   * - Blob labels
     - 13
     - 0
   * - Record staging, 1,024 records of 32 bytes
     - 16
     - 0
   * - Strip batch slots, 4 x 8 rows of 34 words
     - 4
     - 0
   * - Scheduler counters, 19 x 32 bits
     - 1
     - 0
   * - Correlator results of the last 32 blocks, 53 bits each
     - 2
     - 0
   * - Total
     - 220 of 208 (106 %)
     - 88 of 156 (56 %)

The line-valid map needs 5 blocks in 16K x 1 mode, because 4 give only 65,536
bits. The crop capture takes 69 blocks: the 64 of the 32-row history, 2 for
the slot information (row, swath, inspected flag and test line of each history
row) and 3 for the waiting crops (512 x 100 bits). The blob labels are the run
lists of two rows (512 x 31 bits, 1 block), the open-blob table (512 x 182
bits, 6 blocks), the merge map (512 x 10 bits) and the free list (512 x 9
bits, 2 blocks) and the run buffer (512 x 119 bits, 4 blocks). The record
staging is 1,024 x 256 bits in 512 x 36 mode. The strip keeps the old and new
strip columns of four batches of eight rows and the old tag words of both
buses, 1,088 words in 2K x 9 mode. The
19 event counters of the px memory registers sit in one block, which a sweep
updates one counter a clock, because 19 counters of 32 bits in flip-flops take
about 1,300 LUTs of adders and multiplexers.

The multiplier estimates cover the specification. The registration needs four
kernel products for each of two references in each of four lanes (32). The
compare lanes need one GAIN x N product per pixel (4 of the estimated 16). The
correlator keeps its 40.

The total is 12 blocks above the device. The estimates are above what some units use,
so the whole design synthesized at commit 7b85e10 takes 197 (161 DP16KD and 36
PDPW16KD), 11 fewer than the device holds. The registration, for example,
takes 9 of its 16 out of context (Out-of-context timing of the px lanes). If a
unit grows, the record staging can drop to 512 records (8 blocks saved, still
two rows of 256 closing blobs), and the line-valid map can use 18-bit words (1
block saved). The synthesis utilisation report is checked against this table
and against the device's 208 blocks.

Logic
-----

The requirements estimate about 52,100 LUTs for the units of their table, and
that estimate stays the aim. The specification adds logic that the table does
not list: the memory scheduler with the strip traffic and the px memory
register window, the record log, the pipeline stages between the units, and
the clocks, resets and crossings. The budgets below count LUT sites after
synthesis, a LUT4 as one site and a CCU2C carry cell as two.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT sites
     - Source
   * - Link receiver
     - 2,500
     - requirements
   * - Column-reversal line banks
     - 1,200
     - requirements
   * - HyperRAM controllers, 8 x 1,700
     - 13,600
     - requirements
   * - Registration, 4 lanes
     - 9,600
     - requirements
   * - Difference, noise, threshold, arbitration, 4 lanes
     - 7,200
     - requirements
   * - Defect extraction and crop capture
     - 4,500
     - requirements
   * - Overlap strip and correlator
     - 6,000
     - requirements
   * - Overlap duplicate merge
     - 3,000
     - requirements
   * - Ethernet MAC, register bus, streamer
     - 4,500
     - requirements
   * - Memory scheduler, strip traffic, px memory registers
     - 6,500
     - specification
   * - Record log, staging and reader
     - 2,500
     - specification
   * - Pipeline stages between units
     - 600
     - specification
   * - Clocks, resets and crossings
     - 300
     - specification
   * - Logic ceiling after packing
     - 66,912 logic cells
     - 80 % of 83,640

The ceiling is counted in packed logic cells (TRELLIS_COMB), because that is
what the slices must hold. A 16 x 4 LUT RAM (TRELLIS_DPR16X4) packs into six
cells, so the packed count runs above the synthesis count. The first full run
placed and routed at 61 % of the logic cells. The design at 96 % had no legal
placement with either placer. The ceiling of 80 % leaves the placer room to
keep each unit's LUTs and flip-flops together and the router room to detour
around the block RAM and multiplier columns. It is a project rule taken from
those two runs, and no run between 61 % and 96 % has been made to refine it.

CI packs the whole design with nextpnr and fails when the packed logic cells
exceed the ceiling. The per-unit breakdown in the run records compares every
unit with the table above.

Logic of the px memory unit
---------------------------

The requirements' table gives the column-reversal line banks 1,200 LUTs and
leaves out the rest of the px memory unit: the memory scheduler with its read
credits, offsets in effect and completion table, the two row assemblers, the
overlap strip unit, the write order queues and the px memory register window.
Together they get a budget of 6,500 LUT4, counting a carry cell (CCU2C) as two
LUT4 as the synthesis utilisation report does. The record log and the line
banks are budgeted on their own.

The figures come from a synthesis of ``px_memory`` alone that keeps its
hierarchy (``read_slang --keep-hierarchy``, ``synth_ecp5 -noflatten``),
because a flat synthesis cannot split its count by part. The figure of an
unchanged part moved by up to about 100 LUT4 when another part changed, so
small differences are not significant.

.. list-table::
   :header-rows: 1

   * - Part
     - Commit 0b9e58f
     - Commit 9a8dfe7
   * - Scheduler with divider and offsets in effect
     - 3,214
     - 2,450
   * - Completion table
     - 488
     - 368
   * - Row assemblers, two
     - 654
     - 562
   * - Glue of px_memory (aux port, log command register, stream stage)
     - 149
     - 260
   * - Overlap strip unit
     - 3,077
     - 2,177
   * - Register window
     - 2,203
     - 917
   * - Write order queues and write data
     - 686
     - 607
   * - Total, budget 6,500
     - 10,471
     - 7,341

The total is still 841 above the budget. The largest remaining items are
the read credits (16 signed counters of 11 bits), the eight-way row selection
of each assembler, the write data selection of the eight controllers, which
the ring, strip and log writes need at once, and the log command register
and the stream stage (about 110 LUT4), which were added for timing.
