Correlator unit and registers
=============================

The overlap strip and correlator unit, ``corr_unit``, measures the seam offset
and the die-to-die alignment of every block with the rules of the Overlap
strip and correlator document. The px memory module hands it, for every live
line that it hands the registration, a line descriptor and three streams: a
copy of the live row, a copy of the test row and the strip rows that it read
ahead from HyperRAM. The unit keeps the parts that it needs, carries them into
the corr domain through its own dual-clock FIFOs and returns one result for
every block in the px domain. Its registers are in the corr window at byte
addresses 0x4000 to 0x405F.

Inside the corr domain a sequencer hands every line to two engines. The seam
engine correlates 60 columns of the live line against the nine strip rows
around it with 16 multipliers, and the die alignment engine correlates the
512 band samples of a candidate line against five test rows with 20
multipliers. Both take their operands from registered block RAM outputs and
add each block's sums in two carry segments. The die alignment needs only 20
of the 24 multipliers that the budget gives it, because its 25 shifts are
worked as five dx for four samples a clock. When a block closes, one shared
unit finds the minimum, applies the tie rule and works out the two fractions
on a single adder, first for the seam and then for the die alignment.

Unit ports
----------

Every channel has a valid and ready handshake, and a beat moves on a rising
edge where both are high.

.. list-table::
   :header-rows: 1

   * - Ports
     - Width
     - Clock
     - Meaning
   * - ``px_clk``, ``px_rst``
     - 1, 1
     - px
     - px clock and its synchronous-release reset
   * - ``corr_clk``, ``corr_rst``
     - 1, 1
     - corr
     - corr clock and its synchronous-release reset
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - 1, 1, 119
     - px
     - one line descriptor per line (below)
   * - ``live_valid``, ``live_ready``, ``live_data``
     - 1, 1, 32
     - px
     - the live row, 512 beats in column order, column ``4c + j`` in bits
       ``8j + 7`` to ``8j`` of beat ``c``
   * - ``test_valid``, ``test_ready``, ``test_data``
     - 1, 1, 32
     - px
     - the test row ``l`` of the line, 512 beats in the same order
   * - ``strip_valid``, ``strip_ready``, ``strip_data``
     - 1, 1, 32
     - px
     - one strip group per line (below)
   * - ``result_valid``, ``result_ready``, ``result_data``
     - 1, 1, 74
     - px
     - one result per block (below)
   * - ``rb_req``, ``rb_we``, ``rb_addr``, ``rb_wdata``, ``rb_ack``,
       ``rb_rdata``, ``rb_err``
     - 1, 1, 12, 32, 1, 32, 1
     - corr
     - register port of the corr window

The four input channels are independent, so the streams of one line may
arrive in any order relative to each other and to the descriptor, and one
stream may run up to 127 lines ahead of another. Each of them must carry
exactly one item per line and the lines in the same order. You can therefore
fork the registration's live and test streams into the unit without a buffer.
The unit takes a beat that it does not keep on the clock that it is offered,
and holds ``ready`` low only while the FIFO that the beat goes to is full, or
the unit is in reset. The descriptor port is the exception: it takes at most
one descriptor every other clock, because a line brings only one. Every
``ready`` is decoded from registers of the unit only, never from the same
port's ``valid``.

Line descriptor
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - swath number ``s``
   * - 35:16
     - wafer row ``r`` of the live line
   * - 51:36
     - block of the line in its swath, ``(L - F) div B``
   * - 67:52
     - test row ``l = L - P + (TY >> 4)``, bits 15 to 0
   * - 74:68
     - ``TX >> 4`` in effect, two's complement
   * - 83:75
     - ``TY >> 4`` in effect, two's complement
   * - 97:84
     - seam minimum, ``max(1, B div 4)``
   * - 111:98
     - die alignment minimum, ``max(1, (B - D) div 4)``
   * - 112
     - first line of a swath
   * - 113
     - last line of a swath
   * - 114
     - the swath is invalid from this line on (link loss or link reset)
   * - 115
     - the line is good: CRC good and all 512 words arrived
   * - 116
     - die alignment line: ``L - F`` is even and ``(L - F) mod B >= D``
   * - 117
     - test row ``l`` is usable: its map bit is set and ``l >= F``
   * - 118
     - the swath processed just before this one had the number ``s - 1``
       and ended valid

A descriptor with bit 114 set still comes with its three streams, whatever
their content. The unit ends the swath there and drains the data of the
swath's later lines.

Live and test rows
~~~~~~~~~~~~~~~~~~

From the live row the unit keeps beats 0 to 16 (columns 0 to 67, the seam
window) and the even columns of beats 128 to 383 (the 512 band samples). From
the test row it keeps beats 111 to 399 (columns 444 to 1,599), which hold the
band columns ``510 + (TX >> 4)`` to ``1,536 + (TX >> 4)`` for every TX that the
offset registers allow. The die alignment of a candidate line uses its own
test row and those of the two lines released before it and the two released
after it, so the px memory module needs no reads of its own for it.

Strip groups
~~~~~~~~~~~~

Every line brings one group. Its first beat holds the number of rows ``n`` in
bits 3 to 0, and each row follows as 19 beats, in the layout of the two strip
half rows on the bottom buses:

.. list-table::
   :header-rows: 1

   * - Beat
     - Content
   * - 0
     - wafer row of the strip row in bits 19 to 0
   * - 1 to 8
     - strip columns 0 to 31 (bus 4), four a beat, the lowest in bits 7 to 0
   * - 9
     - half row of bus 4: swath tag in bits 15 to 0, flag word in bits 31 to 16
   * - 10 to 17
     - strip columns 32 to 63 (bus 5)
   * - 18
     - half row of bus 5: swath tag and flag word

With ``t`` the row step of the swath (+1, or -1 on a mirrored swath), the first
line of a swath at row ``r`` brings the nine rows ``r - 4t`` to ``r + 4t``, and
every later line brings the rows after the last one read up to ``r + 4t``, at
most nine, so after missing lines it brings the rows that they would have
read. The lookahead is four rows. Rows of a group may come in any order. A
row is accepted when both half rows carry the tag ``s - 1`` and bit 0 of their
flag words is set. A line adds to the seam sums only when it is good, bit 118
is set and all nine rows ``r - 4`` to ``r + 4`` of its swath have been accepted.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - swath number
   * - 31:16
     - block
   * - 32
     - the die alignment was measured
   * - 43:33
     - TX measured over the block, -1,024 to 1,023
   * - 56:44
     - TY measured over the block, -4,096 to 4,095
   * - 57
     - the seam was measured
   * - 65:58
     - SX, -72 to 72
   * - 73:66
     - SY, -72 to 72

Offsets are in sixteenths of a pixel and zero when not measured. The block
sums are 36 bits wide for the seam and 38 for the die alignment, which holds
blocks of up to 16,384 lines. Results come in block order. The seam sums of a block are complete at the first line of
the next block and the die alignment sums two released lines later. The
minimum search and the fractions then take about 155 corr clocks for the seam
and 100 for the die alignment, because every step of the fraction division
takes three clocks. In the unit tests at the link rate, with random stalls, a result arrived at most 3.3 line
times after the last line of its block had been taken. That leaves more than
five line times before line ``D`` of the next block needs it, with D of 16 and
reads prefetched eight lines ahead. A block can end without a result, when a
reset lost it or none of its lines was released, so you should match results
by swath and block and hold the offsets in effect where a result is missing.

Die alignment lines
~~~~~~~~~~~~~~~~~~~

A die alignment line adds to the sums of its block by the rule in the
Overlap strip and correlator document (Die alignment correlator), which the
unit and the bit-exact model follow alike. The unit takes the five test rows
from the window of the last eight lines that it holds.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect on the unit
   * - ``corr_rst``
     - The crossings hold their px ends, so no input port is ready until the
       reset has ended. Sums, windows and results in flight are lost. The unit
       skips the rest of the block in progress and reports it without
       measurements, unless the first line after the reset starts a swath.
       The registers return to their reset values.
   * - ``px_rst``
     - The input ports and the result port restart empty, and the corr
       datapath restarts as after a corr reset. The registers keep their
       values.

After either reset each input stream restarts at the first line that no
stream had begun, so a line is taken whole or not at all. The seam sums of the
first lines after a reset lack the strip rows read before it, so when a reset
falls in the last eight lines of a block, the next block's seam is measured
over fewer lines.

Registers
---------

Registers are 32 bits wide. Unused bits read as zero and writes to them are
ignored, as are writes to read-only registers. An address that is not listed,
or not a multiple of four, answers with status 2. A write returns the written
data. A write to a counter sets it, and the hardware update of that clock is
lost, so you clear a counter by writing zero. A counter read can lag its
events by up to nine corr clocks, because the counters share one
incrementer. A corr reset clears every register.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x4000
     - CONTROL
     - RW
     - 0x0000_0001
     - Bit 0 ENABLE: while clear, the unit takes and drains every line and
       reports every block without measurements.
   * - 0x4004
     - SEARCH
     - RO
     - 0x0200_0204
     - Fixed search: bits 3:0 seam range (4), bits 11:8 die alignment range
       (2), bits 31:16 band samples (512).
   * - 0x4008
     - STATUS
     - RO
     - 0x0000_0002
     - Bit 0 a swath is in progress, from its first line until its last line
       or its loss. Bit 1 the unit waits for the next block or swath after a
       reset.
   * - 0x4010
     - LAST_BLOCK
     - RO
     - 0
     - Last result: bits 15:0 swath, bits 31:16 block.
   * - 0x4014
     - LAST_FLAGS
     - RO
     - 0
     - Last result: bit 0 seam measured, bit 1 die alignment measured, bit 2
       the seam minimum tied with a neighbour, bit 3 the die alignment
       minimum tied.
   * - 0x4018
     - LAST_SEAM
     - RO
     - 0
     - Last result: SX in bits 15:0 and SY in bits 31:16, sign-extended.
   * - 0x401C
     - LAST_DIE
     - RO
     - 0
     - Last result: TX in bits 15:0 and TY in bits 31:16, sign-extended.
   * - 0x4020
     - LAST_LINES
     - RO
     - 0
     - Lines added to the last block's sums: seam in bits 15:0, die
       alignment in bits 31:16, saturating.
   * - 0x4040
     - LINES
     - RW
     - 0
     - Line descriptors taken.
   * - 0x4044
     - SEAM_LINES
     - RW
     - 0
     - Lines added to seam sums.
   * - 0x4048
     - DIE_LINES
     - RW
     - 0
     - Lines added to die alignment sums.
   * - 0x404C
     - BLOCKS
     - RW
     - 0
     - Results sent.
   * - 0x4050
     - SEAM_BLOCKS
     - RW
     - 0
     - Results with a seam measurement.
   * - 0x4054
     - DIE_BLOCKS
     - RW
     - 0
     - Results with a die alignment measurement.
   * - 0x4058
     - STRIP_REJECTED
     - RW
     - 0
     - Strip rows whose tag or written flag failed in either half.
   * - 0x405C
     - TIES
     - RW
     - 0
     - Results in which a minimum was rejected because it tied with a
       neighbour.
