HyperRAM registers
==================

The eight HyperRAM controllers share the mem window at byte addresses 0x3000 to
0x37FF. Controller ``k`` owns the 256 bytes from 0x3000 + 0x100 ``k``, and
controller ``k`` drives device ``k``. Inside the mem domain, bits 10 to 8 of
``rb_addr`` select the controller and bits 7 to 0 the register. The window
answers every request on the third clock after it and sets ``rb_err`` when bit 11 is set,
or when the offset is not listed below or not a multiple of four.

Registers are 32 bits wide. Unused bits read as zero and ignore writes. A mem
reset returns every register to its reset value, clears the counters and
restarts power-up, configuration and training. You clear a counter by writing
zero to it. When your write and a count fall in the same clock, your value
holds.

Buses 4 and 5 each carry two devices (4 and 5, 6 and 7) and train one delay for
both. The first controller of such a bus (4 or 6) holds the bus settings:
RECOVERY, READ_BASE, CS_LOW_LIMIT, EYE_MIN and EDGE_MIN. The second controller
stores its copies of these fields but the bus does not use them. The bus
fields of STATUS, TRAINING and CS_LOW_MAX read the same in both controllers of
a bus.

Register map
------------

Offsets are from the controller's base address.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Field
   * - 0x00
     - STATUS
     - 0
     - read
     - 0
     - READY, the bus has finished its first training since the last mem reset
   * -
     -
     - 1
     - read
     - 1
     - TRAINING, configuration or training is running and the bus serves no
       commands
   * -
     -
     - 2
     - read
     - 0
     - FAILED, the last training found an eye narrower than EYE_MIN or could
       not keep EDGE_MIN steps from its edges
   * -
     -
     - 3
     - read
     -
     - PORT_RESET, the controller's port FIFOs are held by a px or mem reset
   * -
     -
     - 4
     - read
     - 0
     - POWERED, the RESET# pulse and the power-up wait have ended
   * - 0x04
     - CONTROL
     - 0
     - write
     - 0
     - TRAIN, writing 1 starts a training of the controller's bus, which waits
       for the transaction in progress. Reads as 0. Set it only between
       swaths: in mid-swath the scheduler waits for the training, which
       outlasts the line buffers, and the link is lost.
   * - 0x08
     - TRAINING
     - 6:0
     - read
     - 0
     - DELAY, DELAYF steps of every DQ and RWDS input of the bus
   * -
     -
     - 10:8
     - read
     - 0
     - OFFSET, this device's capture offset in half clocks after READ_BASE.
       Bit 8 chooses the falling-edge sample as first byte, bits 10 to 9 the
       extra clocks.
   * -
     -
     - 22:16
     - read
     - 0
     - BUS_EYE_START, first step of the eye that the bus's devices share
   * -
     -
     - 31:24
     - read
     - 0
     - BUS_EYE_WIDTH, steps in that eye
   * - 0x0C
     - EYE
     - 6:0
     - read
     - 0
     - EYE_START, first step of this device's own widest eye
   * -
     -
     - 10:8
     - read
     - 0
     - EYE_OFFSET, the capture offset inside that eye
   * -
     -
     - 23:16
     - read
     - 0
     - EYE_WIDTH, steps in that eye
   * - 0x10
     - CONFIG
     - 15:0
     - read, write
     - 0x8F1F
     - CR0, written to the device at every training. The bus takes the
       initial latency from the value it last wrote.
   * - 0x14
     - TIMING
     - 3:0
     - read, write
     - 6
     - RECOVERY, CS# stays high RECOVERY + 1 clocks between transactions
   * -
     -
     - 10:8
     - read, write
     - 3
     - READ_BASE, clocks from a read slot to the earliest capture point
   * -
     -
     - 23:16
     - read, write
     - 128
     - MAX_BEATS, the most beats of one transaction. Writing 0 stores 1.
   * - 0x18
     - LIMITS
     - 9:0
     - read, write
     - 590
     - CS_LOW_LIMIT, clocks. A burst ends before CS# has been low this long.
       Values below 64 store 64.
   * -
     -
     - 23:16
     - read, write
     - 20
     - EYE_MIN, steps. Training fails on a narrower eye.
   * -
     -
     - 31:24
     - read, write
     - 10
     - EDGE_MIN, steps from the chosen delay to the first failing step on each
       side. Training fails below it.
   * - 0x1C
     - CS_LOW_MAX
     - 9:0
     - read, write 0
     - 0
     - Longest CS# low time of the bus so far, in clocks
   * - 0x20
     - TRANSFERS
     - 15:0
     - read, write
     - 0
     - Read commands started, wrapping
   * -
     -
     - 31:16
     - read, write
     - 0
     - Write commands started, wrapping
   * - 0x24
     - ERRORS
     - 7:0
     - read, write
     - 0
     - SPLITS, transactions ended early by CS_LOW_LIMIT, saturating
   * -
     -
     - 15:8
     - read, write
     - 0
     - STROBE, read pairs whose RWDS was not high then low, saturating
   * -
     -
     - 23:16
     - read, write
     - 0
     - PROTOCOL, commands with 0 beats (dropped) and reversed reads whose beats
       are not a whole number of rows (run forward), saturating

Controller port
---------------

Each controller meets the px domain through the channels of the
specification's controller port. The top level (``hyperram_top``) packs the
eight controllers into vectors, controller ``k`` in bit ``k`` of each 1-bit
signal and in bits ``w k + w - 1`` to ``w k`` of each ``w``-bit field.

.. list-table::
   :header-rows: 1

   * - Channel
     - Signals, px clock
     - Ready
   * - Command
     - ``cmd_valid``, ``cmd_ready``, ``cmd_write``, ``cmd_reverse``,
       ``cmd_address[23:0]``, ``cmd_beats[7:0]``, ``cmd_row_beats[5:0]``,
       ``cmd_tag[7:0]``
     - low while fewer than INPUT_STAGES + 1 of the 16 entries are free
   * - Write data
     - ``wr_valid``, ``wr_ready``, ``wr_data[31:0]``
     - low while fewer than INPUT_STAGES + 1 of the 512 entries are free
   * - Test response
     - ``test_valid``, ``test_ready``, ``test_data[31:0]``, ``test_tag[7:0]``,
       ``test_last``
     - driven by the px side
   * - Earlier response
     - ``earlier_valid``, ``earlier_ready``, ``earlier_data[31:0]``,
       ``earlier_tag[7:0]``, ``earlier_last``
     - driven by the px side
   * - Other response
     - ``other_valid``, ``other_ready``, ``other_data[31:0]``,
       ``other_tag[7:0]``, ``other_last``, ``other_write``
     - driven by the px side

The output ``serving`` (mem clock) is a flip-flop that is high while every bus
has finished its training and serves commands. It is low from a mem reset until
the last bus has trained again, and the px side takes it through a reset
synchronizer.

The parameter INPUT_STAGES of ``hyperram_top`` (default 0) lets you put that
many plain pipeline registers in front of the command and write data ports
instead of skid buffers. A word is taken whenever ``*_valid`` is high and its
FIFO is not full, whatever ``*_ready`` says, so the words still in the stages
when ready falls find room. With the default, ready is low only when the FIFO
is full. A word that arrives at a full FIFO is lost, and an assertion in the
FIFO reports it in simulation.

A read goes to the response channel of its tag and starts only when that
channel's FIFO (512 beats) has room for the whole burst. A write starts only
when all its beats are in the write data FIFO (512 beats), and its completion
beat (data 0, last and write set) follows the end of its last device
transaction. Commands of one controller are carried out in order, so a read
queued after a write returns the written data. A reversed read of ``n`` rows of
``m`` beats is issued in groups of whole rows of at most MAX_BEATS beats,
highest group first, each group ascending. Its beats are placed in the
response FIFO in reverse row order, and each group is released to the px side
once it is complete.

Every port channel reports not-ready, and every response channel not-valid,
while either end of its FIFOs is held by a px or mem reset. A px reset alone
makes the bus abandon this controller's transaction with the device protocol
kept. The transaction runs on through its command and latency and ends at the
first beat boundary after its first data beat, with every later write byte
masked, so CS# never rises inside the command or the latency. Its read data
and completion are dropped, and RESET# does not move. The bus takes no command
of the port until the reset has ended.

Training
--------

Training runs after power-up and whenever you set TRAIN, and the bus takes no
commands while it runs. It writes CR0 into each device of the bus, then writes
a pattern of eight beats into the unused tail of the device's first ring slot,
at word 174 on a top device (bytes 348 to 379) and word 164 on a bottom device
(bytes 328 to 359). Byte ``j`` of the pattern is ``(37 j + 90) mod 256``, which
differs from every shifted copy of itself in every byte.

The sweep loads every DELAYF of the bus to step 0 and moves them one step at a
time up to 127. At each step it reads the pattern from each device and compares
the samples against the eight capture offsets 0 to 7 half clocks after
READ_BASE at once. An offset passes when all 32 bytes and their RWDS levels
match, and the lowest passing offset is the device's result for the step. A run
of steps grows while every device of the bus passes with the offset it had at
the start of the run. The widest run is the bus eye, and each device's own
widest run is reported in EYE.

The bus sets the delay to the eye's first step plus half its width, and each
device captures with its offset from that run. Training fails, sets FAILED and
still applies that delay when the eye is narrower than EYE_MIN or the delay is
closer than EDGE_MIN steps to a failing step on either side (the ends of the
DELAYF range count as failing steps). A bottom bus in the unit test trains in
about 115 us.

Device timing
-------------

The controllers count clocks of the 150 MHz mem clock. The figures below set
the defaults, and the sources are cited by title and section. Figures the
sources did not give are marked assumed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value used
     - Source
   * - Command and address, CR0 write
     - CA 60 00 01 00 00 00, data on the next two edges without latency
     - Cypress S27KS0641 Verilog model, bus cycle decode
   * - Initial latency count
     - counted from the third command clock, fixed double latency, so data
       starts 2 + 2 x 6 clocks after the first command clock
     - Cypress S27KS0641 Verilog model, bus cycle decode
   * - Latency codes, CR0 bits 7 to 4
     - 0000 5, 0001 6, 0010 7, 1110 3, 1111 4 clocks
     - Cypress S27KS0641 Verilog model, bus cycle decode
   * - tACC
     - 35 ns, so 6 clocks at 6.67 ns
     - Infineon S80KS5123 data sheet, performance summary; External timing
       budgets, HyperRAM buses
   * - tVCS and tRPH
     - 150 us and 400 ns, both covered by a 150 us wait after a 1 us RESET#
       pulse
     - Cypress S27KS0641 Verilog model, device timing values
   * - tRP
     - 200 ns minimum, 1 us used
     - External timing budgets, HyperRAM buses (assumed there from the model)
   * - tRWR and tCSHI
     - 35 ns and 6 ns, CS# high 7 clocks (46.7 ns)
     - External timing budgets, HyperRAM buses
   * - tCSS and tCSH
     - 4 ns and 0 ns, CS# falls three quarters of a clock (5.0 ns) before the
       first CK rise and rises a quarter clock (1.67 ns) after the last CK
       fall
     - External timing budgets, HyperRAM buses
   * - tCSM
     - 4 us below 85 °C, 1 us above. CS_LOW_LIMIT of 590 clocks (3.93 us).
     - Efinix Ti60 data sheet, HyperRAM characteristics, distributed refresh
       interval
   * - CK after the last word of a read
     - one more clock with CS# low, and the word that the device sends in it
       is not used
     - External timing budgets, HyperRAM buses (assumed there)
   * - DELAYF step
     - 25 ps, 128 steps
     - External timing budgets, assumed there

A transaction costs one clock in which the bus takes the request, one in
which CS# falls, three command clocks, 11 latency clocks (the fixed double
latency of 2 x 6 counts from the third command clock), two clocks per beat
and, on a read, one tail clock in which CK runs once more with CS# low, so
that the last word stays on the bus for a whole eye. CS# then rises and stays
high for RECOVERY clocks before the next request is taken. A write of ``b``
beats therefore takes 22 + 2 ``b`` clocks and a read 23 + 2 ``b``. A burst of
more than MAX_BEATS beats is split into several transactions, and a
transaction that would keep CS# low for CS_LOW_LIMIT clocks ends at a beat
boundary before that and continues in a new one. A 128-beat read keeps CS# low
for 271.5 clocks (1.81 us), which CS_LOW_MAX reads as 272 because it counts
the clock in which CS# falls as a whole one.

On buses 4 and 5 the four devices share one CK, which carries the pulses of
both buses. Every bus pulses CK in every clock from its first command clock to
its last clock with CS# low, so CK never pauses inside a transaction and
neither bus waits for the other. A device ignores the pulses of the other bus
while its own CS# is high. The timing budgets document derives the CS# edges
against this running CK.
