px compare registers
====================

The registration, compare and extraction units keep their registers in the px
window at byte addresses 0x2100 to 0x23FF. The memory scheduler owns 0x2000 to
0x20FF of the same window. Inside the px domain the window decoder passes a
request to the px pipeline when bits 11 to 8 of ``rb_addr`` are 1, 2 or 3, and
to the scheduler when they are 0. The px pipeline answers every request it is
given on the next clock, and sets ``rb_err`` for an offset that is not listed
below or is not a multiple of four.

A px domain reset returns every register to its reset value and clears the
counters. Registers are 32 bits wide. Unused bits read as zero, and writes to
them are ignored.

Offsets table
-------------

The table holds 16 entries of alignment offsets, in sixteenths of a pixel. Each
entry takes two registers.

.. list-table::
   :header-rows: 1

   * - Address
     - Bits
     - Field
     - Reset
   * - 0x2100 + 8k
     - 10:0
     - TX of entry k, -1,024 to 1,023
     - 0
   * - 0x2100 + 8k
     - 28:16
     - TY of entry k, -4,096 to 4,095
     - 0
   * - 0x2104 + 8k
     - 10:0
     - EX of entry k, -1,024 to 1,023
     - 0
   * - 0x2104 + 8k
     - 28:16
     - EY of entry k, -4,096 to 4,095
     - 0

A read returns each field sign-extended to 16 bits, so 0x2100 + 8k reads as
``{TY[15:0], TX[15:0]}``. Addresses 0x2180 to 0x21FF are not used.

The px pipeline stores the table and the scheduler applies it. The scheduler
chooses the entry, following the rule that block ``b`` uses entry ``b mod 16``
from its line D while the correlator is disabled, and it reads the entry through
a port of its own. You set ``offset_index`` and get ``offset_entry`` one clock
later, as ``{EY[12:0], EX[10:0], TY[12:0], TX[10:0]}`` with TX in bits 10 to 0.
The scheduler then puts the offsets in effect into the line descriptor of every
live line (below), so the registration never looks at the table itself. A write
to an entry is seen by the next read of the port, and the scheduler decides when
a new value takes effect.

Thresholds
----------

Each region ``r`` has one register. The region of a pixel is the top
REGION_BITS bits of its test value (3 bits, eight regions, in this build).

.. list-table::
   :header-rows: 1

   * - Address
     - Bits
     - Field
     - Reset
   * - 0x2200 + 4r
     - 7:0
     - GAIN of region r, in sixteenths
     - 20
   * - 0x2200 + 4r
     - 27:16
     - FLOOR of region r
     - 50

With eight regions the registers are 0x2200 to 0x221C, and with sixteen
(REGION_BITS = 4) they are 0x2200 to 0x223C. Other addresses up to 0x22FF
report no such register. A pixel's threshold is
``max(FLOOR[r], (GAIN[r] * N) >> 4)``.

The reset values are the defaults of the bit-exact model, GAIN 20 and FLOOR 50
in every region, with which the model met both detection figures in the run
recorded in the model detection runs (model commit 23c5ca4). They assume the
noise of that run's sensor. The detection threshold document tells you how to
set FLOOR for another noise level.

Counters
--------

The counters are read-only, count from the last px reset and wrap at 2^32.

.. list-table::
   :header-rows: 1

   * - Address
     - Counter
   * - 0x2300
     - defect pixels (flags in a valid window)
   * - 0x2304
     - suppressed defect pixels (flags in an inspected window that is not valid)
   * - 0x2308
     - defect records made
   * - 0x230C
     - swath records made
   * - 0x2310
     - crops captured, every one of them sent to the crop queue
   * - 0x2314
     - crops dropped by the crop allowance
   * - 0x2318
     - runs dropped by the labeller, past 12 runs in a row or with every
       label held (a dropped run ends its swath invalid)
   * - 0x231C
     - number of the next record

Writes to the counters are acknowledged and ignored. Addresses 0x2320 to 0x23FF
report no such register.

Line descriptor from the scheduler
----------------------------------

The scheduler hands the px pipeline one 238-bit descriptor per live line and
the line's three pixel streams (live row, test row, earlier rows), each of 512
beats of four pixels with valid and ready. The earlier stream carries the row
``y0 + 1`` only, or the rows ``y0`` and then ``y0 + 1`` when bit 184 is set,
and the registration may take its rows before their descriptor.
Every stream of a line must deliver all its beats, even for a line cut short by
a link loss.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - live line number L
   * - 63:32
     - first line F of the swath
   * - 95:64
     - test line ``L - P + (TY >> 4)``
   * - 127:96
     - earlier row ``y0 = L - 2P + (TY >> 4) + (EY >> 4)``
   * - 143:128
     - swath number
   * - 163:144
     - wafer row of the live line
   * - 171:164
     - die index of the live line
   * - 178:172
     - missing lines just before L
   * - 179 to 183
     - line-valid map bits of the test row, L, L - 1, y0 and y0 + 1
   * - 184
     - the earlier stream carries two rows
   * - 185
     - first line of a swath
   * - 186
     - last line of a swath
   * - 187
     - swath invalid (link loss at or before this line)
   * - 200:188
     - TY in effect
   * - 213:201
     - EY in effect
   * - 224:214
     - TX in effect
   * - 235:225
     - EX in effect
   * - 236
     - mirrored (wafer rows count down along the swath)
   * - 237
     - CRC good
