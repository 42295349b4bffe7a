Link registers
==============

The link receiver keeps its settings, lane results and line counters in the
word window at byte addresses 0x1000 to 0x1053, in the word clock domain. The
register file there is reset only with the ctrl domain, so your settings and
the counters stay through every link loss, relock and word hold. It is reached
through the word window's register crossing, which is held in reset together
with the receiver, except while the link is disabled and the head's clock runs,
so that you can set ENABLE again. While the receiver is held otherwise (from a
loss or a word hold until training starts) or the head's clock has stopped, an
access therefore ends with status 1 after 1,024 ctrl clocks.

The registers that you need while the word clock is stopped are kept in the
ctrl domain: the sequencer state, the loss and relock counters, the relock time
and the loss causes. They sit in window 0x0000 at 0x0100 to 0x0117 and always
answer.

Registers are 32 bits wide. Unused bits read as zero and writes to them are
ignored, as are writes to read-only registers. An address that is not listed,
or not a multiple of four, answers with status 2. A write to a counter sets it,
and the hardware update of that clock is lost, so you clear a counter by
writing zero. A write returns the written data. A counter takes its update a
few clocks after the event (at most ten word clocks in the word window and two
ctrl clocks in the ctrl block), and a write to a counter also drops an update
still waiting for it.

Word window
-----------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x1000
     - CONTROL
     - RW
     - 0x0000_0401
     - Bit 0 ENABLE: while clear, the receiver is held in reset and the head
       gets no commands. Bit 1 RETRAIN: write 1 to start a relock without a
       loss, reads 1 until the receiver has been reset for it. Bits 14:8
       CRC_LIMIT: the link is lost when more than this many of the last 64
       lines fail their CRC.
   * - 0x1004
     - STATUS
     - RO
     - 0x0001_0000
     - Bit 0 ALIGNED: training has finished. Bit 1 LOCKED: the framing lane
       has shown a frame or 32 idle words since training. Bit 2
       TRAIN_FAILED. Bit 3 SWATH_OPEN: a good line has been placed and the
       swath's trailer has not yet come. Bits 7:4 training state (below).
       Bits 14:8 CRC failures among the last 64 lines. Bit 16 the receiver is
       held in reset.
   * - 0x1008
     - LAST_LINE
     - RO
     - 0
     - Number of the last line placed, good or failed.
   * - 0x1010 + 4k
     - LANE k
     - RO
     - 0
     - Result of training for lane k, data lanes 0 to 7 and the framing lane
       8. Bits 6:0 DELAYF tap. Bits 9:8 bit slip. Bits 14:12 word delay
       applied. Bits 19:16 word skew against the framing lane, signed,
       negative when the lane arrives later. Bits 31:24 width of the widest
       clean run of taps.
   * - 0x1040
     - LINES
     - RW
     - 0
     - Line descriptors pushed to the px domain, lost lines included. The
       lost descriptor that the px side sends for a word reset is not
       counted.
   * - 0x1044
     - CRC_FAILS
     - RW
     - 0
     - Lines whose CRC failed, the line whose failure loses the link
       included, bits 15:0.
   * - 0x1048
     - MISSING
     - RW
     - 0
     - Lines reported missing in descriptors, bits 15:0.
   * - 0x104C
     - DROPPED
     - RW
     - 0
     - Lines given no place, bits 15:0: lines that failed their CRC before the
       swath's first good line, and lines whose first word met a FIFO in
       reset.
   * - 0x1050
     - SWATHS
     - RW
     - 0
     - Swath trailers received with a line to judge, bits 15:0.

The training state in STATUS counts through these values.

.. list-table::
   :header-rows: 1

   * - Value
     - State
   * - 0
     - returning every DELAYF to tap 0
   * - 1 to 4
     - sweeping the taps, settling, checking, moving
   * - 5
     - choosing the middle of every lane's widest eye
   * - 6
     - moving every lane to its tap
   * - 7 to 9
     - trying the four bit slips and keeping the only one that matches
   * - 10 to 12
     - measuring the word skews, delaying the lanes and checking them
   * - 13
     - done
   * - 14
     - failed, the sequencer resets the head and tries again

Link block of the ctrl window
-----------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0100
     - LINK_STATE
     - RO
     - 0x0000_0380
     - Bits 3:0 sequencer state (below). Bit 4 the word clock is present.
       Bit 5 ALIGNED and bit 6 LOCKED as seen from ctrl. Bit 7 the word
       domain reset is requested. Bit 8 ENABLE as seen from ctrl. Bit 9 the
       receiver is in reset.
   * - 0x0104
     - LOSSES
     - RW
     - 0
     - Link losses while locked, bits 15:0. A forced retrain, a disable and
       a word hold (RESET_HOLD bit 0) are not counted.
   * - 0x0108
     - RELOCKS
     - RW
     - 0
     - Completed locks, the first one included, bits 15:0.
   * - 0x010C
     - HEAD_RESETS
     - RW
     - 0
     - Head resets (0x52) sent after a failed training or lock, bits 15:0.
   * - 0x0110
     - RELOCK_TIME
     - RW
     - 0
     - Bits 15:0 time of the last lock in microseconds, from the moment the
       sequencer saw the loss, the enable, the word hold or the ctrl reset, so
       a stopped head clock's stop time is included. A loss found in
       the word domain reaches the sequencer after the FIFOs have drained.
       Bits 31:16 the longest such time.
   * - 0x0114
     - LOSS_CAUSE
     - RW1C
     - 0
     - Sticky causes, write 1 to clear. Bit 0 no word clock for 1 us. Bit 1
       synchronization word missing where a frame must start, or a frame type
       other than 0x01 and 0x02. Bit 2 line
       number not above the guess. Bit 3 more than 64 lines missing. Bit 4
       more than CRC_LIMIT of the last 64 lines failed. Bit 5 pixel FIFO
       overflow. Bit 6 forced retrain. Bit 7 training failed or timed out.
       Bit 8 no lock after the request for normal frames.

The sequencer states are: 0 waiting for a steady word clock, 1 stopping the
edge clock and resetting the divider, 2 sending 0x54, 3 letting the head
switch to the training pattern, 4 training, 5 sending 0x4E, 6 waiting for the
first frame or idle words, 7 locked, 8 sending 0x52 and waiting, 9 disabled.
The word domain is held in reset in states 0 to 3, 8 and 9.

Relock
------

A relock runs the same sequence as the first lock. It must reach the lock
within 64 line times (327.7 us), counted from the loss, or from the return of
the head's clock when it had stopped, which RELOCK_TIME then does not show. The head must start
the training pattern within 2 us of the stop bit of 0x54, and it resumes
frames at its next line boundary after 0x4E.

.. list-table::
   :header-rows: 1

   * - Step
     - Time, at most
   * - Loss seen: 1 us without a word clock, or a fault in the word domain
       followed by the drain of both FIFOs into the px domain (2,048 word
       clocks at most)
     - 20.5 us
   * - Steady word clock for 2 us, edge clock stop and divider reset
     - 2.3 us
   * - 0x54 on head_ctrl and 2 us for the head to switch
     - 14 us
   * - Training: a sweep of 128 taps of 41 words each, 1,152 words to find
       the eyes, up to 1,536 words to move to them (12 words a step, one
       lane checked a word), four slips of 37 words and about 40 words for
       the skews
     - 82 us
   * - 0x4E on head_ctrl and the head's next line boundary
     - 17.1 us
   * - First frame found
     - 0.2 us
   * - Total
     - 136 us, 26.6 line times

A loss seen from the ctrl domain needs no drain. In the unit tests the relocks
take 101 us to 103 us, and 126 us after a pixel FIFO overflow whose drain runs
to its time-out. A failed training ends at the latest 120 us after
training starts and a missing lock 16 us after 0x4E. The sequencer then sends
0x52, waits 22 us in all and starts again, so one retry ends within 284 us, 56
line times.
