# Out-of-context timing and size of the link receiver

The receiver behind its I/O cells (`link_core`: lanes, training, framer, FIFO
writer, lost-line closer, word registers, both dual-clock FIFOs and the ctrl
block) is synthesized alone and placed and routed alone with three clocks,
each a third above its own: word 133 MHz, px 147 MHz for the read side of the
FIFOs, ctrl 67 MHz. The figures below are from commit 3ce952b, and the older
ones under How it got there from 9b9d966 and before. The commands are the
`ooc-link-seeds` and `ooc-link-crossings` targets of `mk/link.mk`:

```
TMPDIR=/tmp yosys -q -l build/link/synth.log -p 'read_slang rtl/common/*.sv <rtl/link/*.sv without link_rx.sv> --top link_core; synth_ecp5 -top link_core -json build/link/link_core.json'
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --router router2 \
    --json build/link/link_core.json --pre-pack build/link/ooc_clocks.py --seed N \
    --detailed-timing-report --report build/link/ooc_report_N.json -l build/link/ooc_pnr_N.log
python3 scripts/check_timing.py build/link/ooc_report_N.json --clocks word_clk,px_clk,ctrl_clk
python3 scripts/check_crossings.py build/link/ooc_report.json --list build/link/ooc_crossings.txt
```

## Result

Every clock is met on seeds 1 to 5 at commit 3ce952b.

| Seed | word, 133 MHz | px, 147 MHz | ctrl, 67 MHz |
|---|---|---|---|
| 1 | 135.7 MHz | 172.9 MHz | 149.9 MHz |
| 2 | 144.7 MHz | 165.0 MHz | 144.2 MHz |
| 3 | 148.2 MHz | 166.4 MHz | 136.0 MHz |
| 4 | 148.2 MHz | 168.5 MHz | 158.5 MHz |
| 5 | 152.9 MHz | 166.9 MHz | 146.9 MHz |

```
Info: Max frequency for clock 'word_clk': 135.72 MHz (PASS at 133.01 MHz)      seed 1
Info: Max frequency for clock   'px_clk': 172.92 MHz (PASS at 147.02 MHz)
Info: Max frequency for clock 'word_clk': 148.17 MHz (PASS at 133.01 MHz)      seed 4
Info: Max frequency for clock   'px_clk': 168.46 MHz (PASS at 147.02 MHz)
Info:     Total LUT4s:      3001/83640     3%
Info:         logic LUTs:   2267/83640     2%
Info:         carry LUTs:    434/83640     0%
Info:      Total DFFs:      1948/83640     2%
Info: 	              DP16KD:       4/    208     1%
check_crossings: 54 crossing endpoints, 45 bounded, worst at 25 % of its bound   (seed 1)
```

The round started from the merged RTL of 5c214ea, which adds the swath start
flag (descriptor bit 89) to 9b9d966. On seed 4 it gave word 130.7 MHz and px
137.3 MHz, both missed, and on seed 2 word 140.8 and px 148.6 MHz. Each run
below fixed the paths that the previous run's reports named. Seeds 1 to 3 or
3 to 5 were run for the steps between, all five at the ends.

| Run, commit | word over the seeds run | px over the seeds run | Path named by the report | Fix |
|---|---|---|---|---|
| start, 5c214ea (seeds 2, 4) | 130.7 to 140.8 MHz | 137.3 to 148.6 MHz | word: the FIFO reset through the flush tests into the guessed line number and the numbering; px: the decode of the synchronized write pointer into the block RAM read enable | the guess is chosen by the state alone; the read side compares the Gray pointers |
| 1, 84ce73a (seeds 1 to 5) | 134.4 to 145.7 MHz | 157.5 to 180.3 MHz | the eye tracker's length compare (seed 4), the loss decision into the writer state (seed 5), the lane compare of the verification (seed 3) | the tracker keeps a lead flag a clock ahead, the loss transition takes the verdict's registered loss, the lane compare is registered |
| 2 (seeds 3 to 5) | 134.2 to 145.5 MHz | 171.4 to 178.8 MHz | the descriptor FIFO's write enable from its level compare (seed 3) | both FIFO pushes marked checked, because the writer judges the room from registered levels |
| 3 (seeds 1 to 3) | 132.1 to 146.0 MHz | 166.3 to 175.2 MHz | the numbering's write enable through the loss and flush logic (seed 2), the target compare of the move down (seed 1) | one write enable for the numbering, the target compare registered a clock ahead |
| 4 (seeds 1 to 3) | 136.2 to 144.3 MHz | 140.1 to 173.9 MHz | the CRC window compare with the limit (word, seed 1); the descriptor FIFO's read valid from its level subtract (px, seed 1) | the window's three possible compares registered ahead |
| 5, 3ce952b (seeds 1 to 5) | 135.7 to 152.9 MHz | 165.0 to 172.9 MHz | the register read multiplexer and the training state (7.4 ns against 7.5 ns) | none needed |

The fixes that change timing inside the unit: the verification of the lane
alignment judges words 17 to 32 of the lane compare registered a clock
earlier and decides at word 33, and each step of the move down takes 13
clocks instead of 12, so training takes about 2 us longer (relock times
below). A write of the CRC limit reaches the window compare a clock later.
Every other fix keeps the cycle behaviour at the ports.

What failed. The px miss of run 4 (140.1 MHz, seed 1) lies in the read side
of the shared LUT RAM FIFO (`async_fifo`), where the valid flag waits for the
subtract of the level. Comparing its Gray pointers there, as the block RAM
FIFO now does, added 80 to 100 LUT4 to the unit's synthesis, so it was not
kept. The path met 147 MHz on all five seeds of run 5, but it is the px path
most likely to return on another placement.

## Size

The requirements give the receiver 2,500 LUTs. `link_rx` synthesized alone
(flat, `synth_ecp5`, the I/O cells as black boxes) counts as follows. A
synthesis of the whole design that keeps the hierarchy, run at 74d7ee1, gave
3,093 for the same instance (2,647 LUT4, 223 CCU2C), because no logic is
shared across the module boundaries, so it is not comparable with these
figures.

| Commit | LUT4 | CCU2C | LUT4 + 2 x CCU2C | DPR16X4 | FF | DP16KD |
|---|---|---|---|---|---|---|
| 0b9e58f (start) | 2,597 | 267 | 3,131 | 23 | 4,339 | 2 |
| b0f5d7d (lost-line closer added) | not run | | | | | |
| 74d7ee1 | 2,388 | 223 | 2,834 | 44 | 1,876 | 4 |
| e3235ea | 2,331 | 223 | 2,777 | 46 | 1,985 | 4 |
| cace741 | 2,313 | 207 | 2,727 | 50 | 1,937 | 4 |
| 9b9d966 | 2,290 | 207 | 2,704 | 50 | 1,938 | 4 |
| 5c214ea (swath start flag merged) | 2,334 | 207 | 2,748 | 50 | 1,939 | 4 |
| 3ce952b | 2,273 | 217 | 2,707 | 50 | 1,948 | 4 |

The out-of-context netlist (`link_core`, without the I/O cells and the
register crossing of `link_rx`) went from 2,300 LUT4, 207 CCU2C and 1,939
flip-flops at 5c214ea to 2,267 LUT4, 217 CCU2C and 1,948 flip-flops at
3ce952b, with the same 50 LUT RAMs and 4 block RAMs. The timing work of this
round therefore cut 41 LUT sites.

The unit is still over the estimate by about 200 LUT4 + 2 x CCU2C in this
count. The lost-line closer on the px side adds about 160 of them (105 LUT4,
26 carry cells, 160 flip-flops). With the 50 LUT RAMs counted as six cells
each, the packed size is about 3,000 logic cells, against 3,300 at the start.

The 4,339 flip-flops at the start were shift registers: the eye map of the
training (9 lanes x 128 taps, 1,152 flops), the 64-nibble history of the
period check in every lane (576), the eight-word delay of every lane (288),
the 11-word delay of the framer's sync search (396) and copies of the judged
header in the writer (77). The eye map and the sync search delay now use the
two block RAMs that the unit had spare, and each lane keeps its history and
word delay in one LUT RAM of 16 nibbles, read 16 words back during the sweep
and word delay + 1 words back afterwards.

## How it got there

The runs before this round, with the RTL of 9b9d966 and before:

| Run | word over the seeds run | Path named by the report | Fix |
|---|---|---|---|
| 1 (74d7ee1, seeds 1 to 4) | 93.1 to 98.8 MHz | eye map block RAM output (4.26 ns clock to output) into the scan tracker | map read two clocks ahead through a second register |
| 2 (seeds 1 to 4) | 117.3 to 127.6 MHz | scan tracker into the LUT RAM write of the lane results | results written a clock after the scan |
| 3 (seeds 1 to 4) | 116.7 to 122.0 MHz | tracker compare, then the middle tap addition, in one clock | middle tap added in a clock of its own, run compared without its increment |
| 4 (seeds 1 to 4) | 118.4 to 125.8 MHz | counter RAM read, add and write back in one clock | read and write back in separate clocks (e3235ea) |
| 5 (seeds 1 to 4) | 127.9 to 143.5 MHz | pixel FIFO level into the overflow loss and the writer state | overflow raised a clock later, drain judged from a registered level |
| 6 (seeds 1 to 5) | 119.7 to 129.3 MHz | eye width check after the tracker, and the loss decision into the clock enable of the 89-bit descriptor entry | width checked a clock later, entry rebuilt every clock (cace741) |
| 7 (seeds 1 to 5) | 107.7 to 136.3 MHz | loss decision into the placing of a judged line | a line is placed unless its own verdict, decided a clock earlier, loses the link |
| 8 (9b9d966, seeds 1 to 5) | 129.2 to 148.6 MHz | next line number guess into the descriptor entry (seed 4) | none yet |

## Unit tests

`make test-link` runs thirteen Verilator tests and one short Icarus test, all
passing on the RTL of 3ce952b. The lanes carry board delays of 0 to 22.6 ns, and relock
times run from the loss (or the return of the clock) to the lock.

| Test | Result | Relock |
|---|---|---|
| basic: training, a swath of 8 lines and its trailer, register conventions | pass | first lock 102.1 us after reset |
| crc: a pixel error and a line number error | pass | |
| missing: one and two lines missing, a failed line between | pass | |
| loss_clock: head clock stopped for 3 us in mid-swath | pass | 105.8 us, 20.7 line times |
| loss_clock_line: clock stopped in line n before the verdict of n - 1, then after it | pass | 102.3 us and 101.7 us |
| loss_framing: synchronization word missing | pass | 102.4 us, 20.0 line times |
| crc_window: five failures in a row | pass | 102.2 us, 20.0 line times |
| backward: line number going back | pass | 102.0 us, 19.9 line times |
| word_reset: forced retrain in mid-traffic, access in the first cycle after | pass | 89.5 us from the reset |
| px_reset: px domain reset in mid-line | pass | |
| overflow: px side stalled until the pixel FIFO overflows | pass | 126.3 us, 24.7 line times |
| cdc_reset: read during a clock stop through reg_cdc, then the next read | pass | 101.8 us |
| narrow_eye: lane 3 with an eye of 24 or 25 steps, then its usual eye | pass, training failed three times in 300 us | 105.2 us after the eye returns |
| tb_link_short (Icarus): training, lock, three lines, no unknown control output | pass | |

loss_clock_line fails on 0b9e58f with "lost descriptors of the swath is 0,
expected 1" for both stops. It checks that the only lost descriptor of each
swath carries the last placed line plus one, the row stepped by the mirror
flag and the fields of the last good line, that it pairs with that line's own
words, and that the line cut after it gets no descriptor. narrow_eye checks the
specification's 28-step eye limit, which the training now applies. Before
74d7ee1 the limit was 16 steps, so the eyes of 24 and 25 steps that this test
measures would have trained. Relocks are about
6 us longer than at 0b9e58f, because the move to the chosen taps checks one
lane a word, and up to 5 us longer again at 3ce952b, because each step of the
move down and the verification take a clock more. The longest, after an
overflow, stays at 24.7 of the 64 line times allowed.

## Not checked

Hold: `scripts/check_timing.py --log` found the routed timing report and no
hold violation line in the logs of all five seeds at 3ce952b. Seeds were run
one at a time per process, up to three at once on a machine shared with
other jobs, and the receiver with its I/O cells (`link_rx` with the link pins) was not placed
again after these changes. The full design was not synthesized flat with this
unit, so the size above is the unit's alone. The DELAYF step of 25 ps, its
direction (0 adds delay), the bit order of IDDRX2F (Q0 first on the wire) and
the edge clock stop and divider reset sequence are assumptions of the RTL and
of the unit's own behavioural models.
