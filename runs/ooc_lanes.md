# Out-of-context timing of the px lanes

Each unit is synthesized alone with Yosys and placed and routed alone with
nextpnr-ecp5 at 147 MHz, a third above the 110 MHz px clock. These are the
`syn-lanes` and `ooc-lanes` targets of `mk/lanes.mk` (`LANES_SEED` picks the
seed), and the seeds ran side by side:

```
TMPDIR=/tmp yosys -q -p "read_slang <unit sources> --top <unit>; synth_ecp5 -top <unit> -json build/lanes/syn/<unit>.json; tee -o build/lanes/syn/<unit>.stat stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --router router2 \
    --json build/lanes/syn/<unit>.json --freq 147 --seed <seed> --report <unit>_s<seed>.json --log <unit>_s<seed>.log
```

The machine carried a load of 30 to 70 on 15 cores during the earlier
rounds and 10 to 30 during the last, which changes nothing in the results but
made each run take 3 to 8 minutes. The last round added
`--detailed-timing-report` to read the critical paths.

## Result

| Unit | Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | LUT4 | CCU2C | LUT RAM | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| extract, before | 5c214ea | 118.2 | 147.9 | 142.4 | 135.3 | 145.3 | 2,924 | 593 | 71 | 5,127 | 66 | 0 |
| extract, after | 285cdd4 | 164.5 | 164.0 | 156.6 | 167.3 | 155.5 | 2,524 | 598 | 71 | 5,484 | 66 | 0 |
| registration, before | 5c214ea | 153.6 | 156.0 | 157.1 | 146.3 | not run | 1,766 | 451 | 114 | 3,902 | 9 | 32 |
| registration, after | 42f0535 | 150.1 | 151.1 | 155.7 | 147.3 | 157.9 | 1,755 | 456 | 114 | 3,903 | 9 | 32 |
| compare, before | 5c214ea | 166.7 | not run | 145.3 | 171.2 | not run | 1,447 | 397 | 38 | 2,583 | 8 | 4 |
| compare, after | 04f63e4 | 173.1 | 165.6 | 153.1 | 160.9 | 170.2 | 1,439 | 397 | 38 | 2,584 | 8 | 4 |

Figures are in MHz at 147 MHz requested. The extraction meets 147 MHz on all
five seeds with at least 8.5 MHz to spare, and on seeds 6 to 8 (168.1, 150.7
and 167.7 MHz). The registration and the compare meet it on every seed run,
the registration's seed 4 with only 0.3 MHz to spare. The extraction RTL of
5c214ea is that of d1d836b, and the seed 1 and 2 figures of the registration
and of the compare before are those of 69875fd and 5879c8d, whose RTL 5c214ea
still has.

## Every seed

At the start every seed had a different worst path, and each was routing
across the extraction rather than deep logic: the close check's 16-bit row
compare (seed 1), the merge flags with the state's constant load on them
(seeds 2 and 3), the run extractor's output select (seed 4) and the survivor
compare (seed 5), each feeding the labeller's next-state logic or a wide clock
enable. Seed 1 of 5c214ea:

```
clk-to-q  0.40  0.40 Source label.row_TRELLIS_FF_Q_42.Q
routing   2.43  2.82 Net label.row[14] (47,47) -> (46,47)
routing   2.47  6.43 Net label.credit_sum_..._Z[3] (46,47) -> (90,47)
setup     0.00  8.46 (1.32 ns logic, 7.14 ns routing)
```

The labeller's state register was binary, because the root search stored the
state to return to, which kept Yosys from extracting the state machine. With
the return kept as a code, Yosys recodes it one-hot. Every compare that
decided a transition was then registered where the operands hold still a
clock ahead (survivor, continued row, record buffer empty, and flags for the
scan, close and resolve walks kept beside their indices), moved a clock
earlier (the run length) or given a clock of their own (the merge compares). Wide registers load on kept
copies of their enables, one per part, because Yosys merges identical
registers and a single enable had to reach 119 to 256 loads (the run word,
the merge input, the accumulator, the closing blob, the row, the row FIFO
pointers, the record loads). The blob features are now read together with
the merge map, which saves three clocks on each merge and each close check.

The crop capture needed the most rework. Its history blocks read zero through
their own read reset unless they hold the word asked for, so the six blocks
are ORed with no select routed across the device, and each block output has
two plain registers, because the block's clock to output of 4.26 ns left the
placer no room when the first register also fed the OR:

```
clk-to-q  4.26  4.26 Source crop.g_group[1].g_half[1].rows.0.7.DOB0
routing   3.63  7.89 Net crop.hist_q[124] (107,46) -> (58,45)
```

A read now carries its byte offset in its tag, so a crop no longer waits for
the read pipeline to drain. That more than pays for the added register: the
paced case `ext_limit` lags the line rate by at most 1,506 clocks (1,508 at
5c214ea, limit 1,689).

| Run | Commit | Seeds: MHz | Path named by the report | Fix that followed |
|---|---|---|---|---|
| 10 | 5c214ea | 1: 118.2, 2: 147.9, 3: 142.4, 4: 135.3, 5: 145.3 | see above | one-hot state, registered compares, registered selects in the run extractor |
| 11 | c23dd1b | 1: 154.8, 4: 129.6, 5: 144.8 | crop idle flag from a queue pointer compare into the settle count; the join compare through three mux levels | idle flag from a register; join muxed directly under the compare |
| 12 | 86b1a67 | 2: 149.6, 4: 138.2, 5: 152.5 | walk against the previous row's count into the close step's enables | walk and scan flags |
| 13 | 934186b | 3: 143.3, 4: 119.7, 5: 134.3 | row pointer compare across the unit (4.84 ns); run length subtract and increment into the merge input | registered row-ready flag; registered run length |
| 14 | 283b32f | 1: 155.1, 2: 157.7, 3: 148.3, 4: 150.1, 5: 161.0 | beat assembly from the crop entry; history group select 5.61 ns | OR of the blocks; registered beat |
| 15 | 2da0e5e | 3: 142.9, 4: 148.2 | history block output into a register placed 51 tiles away | read reset in the block, plain register beside it |
| 16 | 22d7474 | 3: 117.4, 5: 148.0 | record buffer count into the record step's enables (7.22 ns routing); the crop's column adder into the block addresses | registered record flag; column counter |
| 17 | uncommitted, d622141 without the pointer copies | 3: 146.2, 5: 154.7 | row FIFO read pointer to the LUT RAM (6.15 ns) | kept read pointer copies per quarter |
| 18 | d622141 | 3: 139.2, 4: 154.1 | row FIFO write pointer to a far quarter of the LUT RAM (6.72 ns) | kept write pointer copies |
| 19 | 9a10a6a | 1: 152.8, 2: 146.3, 3: 142.4 | join compare into the open run's enable; merge-input enable (6.63 ns) | enable from stage-2 flags; kept enable copies |
| 20 | 04a1cf1 | 2: 144.0, 3: 147.4, 4: 156.8 | merge flags: three compares in series with the peak select | compares a clock ahead |
| 21 | 6926e72 | 1: 149.3, 2: 144.6, 3: 126.7 | run word enable (3.91 ns); history block output again (3.63 ns) | kept load pulses; second history register |
| 22 | b3a0484 | 1: 171.0, 2: 154.9, 3: 158.3, 4: 170.2, 5: 150.5 | record load merged with the record event, 5.17 ns | kept apart |
| 23 | 2943802 | 1: 162.4, 2: 154.0, 3: 159.6, 4: 157.9, 5: 151.2, 6: 133.4, 7: 156.8, 8: 163.3 | merge compares from the merge source mux, whose select sat 2.91 ns away (seed 6) | compares from the merge input in a clock of their own |
| 24 | 285cdd4 | 1: 164.5, 2: 164.0, 3: 156.6, 4: 167.3, 5: 155.5, 6: 168.1, 7: 150.7, 8: 167.7 | a block RAM's clock to output and the route to its register, on five of six seeds | none |

Seeds 6, 7 and 8 of 2943802, run afterwards, gave 133.4, 156.8 and 163.3
MHz. Seed 6 failed on the merge compares, 2.91 ns from the kept select of the
merge source to its first LUT and 5.64 ns of routing in all. Two changes that
did not remove that select were tried and dropped: the wide loads in eight
parts in place of four (seeds 1, 2, 6: 156.7, 142.4, 125.1 MHz) and the new
label chosen a clock ahead of S_ASSIGN (seeds 1 to 6: 147.6, 159.0, 156.3,
161.4, 138.0, 158.6 MHz, seed 5 again on the merge compares). The compares now
take their own clock, S_COMPARE, from the merge input, which costs one clock
for each merge that is not taken whole (4,203 clocks fewer than 5c214ea on the
rate case in place of 5,017, and the same paced lag of 1,506 clocks).

Run 16's seed 3 also showed how much the results still swing: a path that
met 147 MHz on every seed before fell to 117 MHz when unrelated logic moved.
283b32f met the target on all five seeds and the next change broke seed 3.
b3a0484, 2943802 and 285cdd4 meet it on all five, but with swings of 30 MHz
between neighbouring commits the figures of one commit are no promise for the
full device.

The registration's seed 4 missed by a hair at 5c214ea (146.3 MHz): the last
beat compare `beat_k == 512` fed the issue decision and its 60 enables. It is
now flagged a beat ahead, and the previous line and phantom request are taken
in R_SETUP, where the row checks that read them are done (42f0535, 147.3 MHz,
now limited by the early buffer select after a 3.05 ns route). The compare's
seed 3 missed (145.3 MHz) on a beat valid flag that enabled about 230 held
registers and also the holding control, 5.16 ns away. The control has its own
kept copy (04f63e4, 153.1 MHz, now limited by a multiplier).

Two more registration changes were tried and not committed: per-byte kept
copies of the buffer selects, clamps and phantom flag (seeds 4, 3, 1: 153.2,
153.0, 142.9 MHz, seed 1 now on the wafer row's two carry chains), then also
the line gap registered a clock before the wafer row (seeds 1, 2, 5: 135.1,
146.3, 150.4 MHz). Seed 1 then failed on the early tag write enable decoded
from `early_count[8:0] == 0` into a LUT RAM, and seed 2 on a block RAM output,
so neither change was a clear gain.

At 285cdd4 the worst path of five of the six seeds is a block RAM's clock to
output and the route to its register (5.98 to 6.43 ns, of which 4.10 to 4.26
ns in the block), and of seed 6 the run extractor's join (5.95 ns):

```
clk-to-q  4.26  4.26 Source label.data_mem.0.2.DOB9
setup     0.00  6.43 Source label.data_q_reg_TRELLIS_FF_Q_99.M
```

The next step would be the output register of the block RAMs, which Yosys
does not infer for the ECP5.

## Earlier rounds

| Unit | Commit | Seed 1 | Seed 2 | Seed 3 | LUT4 | CCU2C | LUT RAM | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|---|---|
| registration (four lanes and line buffers) | 69875fd | 153.6 MHz | 156.0 MHz | not run | 1,729 | 456 | 114 | 3,891 | 9 | 32 |
| compare (four lanes and window buffer) | 5879c8d | 166.7 MHz | not run | not run | 1,447 | 397 | 38 | 2,583 | 8 | 4 |
| extract | 515abb5 | 149.9 MHz | 145.3 MHz | not run | 2,858 | 608 | 71 | 5,055 | 66 | 0 |
| extract | 69875fd | 130.2 MHz | 124.2 MHz | not run | 2,879 | 608 | 71 | 5,112 | 66 | 0 |
| extract | 3d6b671 | 147.3 MHz | 138.0 MHz | 141.1 MHz | 2,870 | 608 | 71 | 5,114 | 66 | 0 |

The registration meets 147 MHz on seeds 1 and 2. The extraction meets it on
the committed seed 1 at 3d6b671 (147.3 MHz) and misses it on seeds 2 to 5
(138.0, 141.1, 121.6 and 139.7 MHz), so the target of the committed seed and
one other is not met. Every seed meets the 110 MHz px clock with at least 10 %
to spare.

The worst paths of seeds 2 and 3 are the two kinds left. On seed 2 the
labeller's state register drives four LUTs of next-state logic, and on seed 3
the run extractor's 12-bit strength compare of a joined run fans out to the 36
bits of the peak fields:

```
clk-to-q  0.40  0.40 Source label.scan_touch_LUT4_D_1_Z_LUT4_B_1_Z_LUT4_D_Z_L6MUX21_SD_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.Q
routing   1.90  2.30 Net label.fresh_left_LUT4_C_Z[2] (75,43) -> (75,44)
routing   2.31  5.15 Net label.half_LUT4_C_Z_LUT4_Z_C[1] (75,44) -> (74,44)
setup     0.00  7.25 (1.31 ns logic, 5.94 ns routing)

clk-to-q  0.40  0.40 Source runs.s2_a_TRELLIS_FF_Q_34.Q
logic     0.33  2.58 Source $nextpnr_CCU2C_21$CCU2_COMB0.F
routing   3.61  6.18 Net runs.s2_a_left_LUT4_B_Z[3] (66,39) -> (66,35)
routing   0.53  7.09 Net runs.next_carry[14] (66,35) -> (66,35)
```

Both are mostly routing. The next steps would be a one-hot labeller state with
its enables registered a clock ahead, and a join that keeps both peak
candidates and picks one a clock later. Neither is done.

## Extraction logic

The requirements estimate the extraction at 4,500 LUTs. Counting a CCU2C as
two LUT4, the extraction now takes 2,524 + 2 x 598 = 3,720, and with each
TRELLIS_DPR16X4 counted as six cells, 4,146.

| Measure | 0b9e58f | 3d6b671 | 5c214ea | 285cdd4 |
|---|---|---|---|---|
| LUT4 | 5,508 | 2,870 | 2,924 | 2,524 |
| CCU2C | 615 | 608 | 593 | 598 |
| TRELLIS_DPR16X4 | 156 | 71 | 71 | 71 |
| LUT4 + 2 CCU2C | 6,738 | 4,086 | 4,110 | 3,720 |
| TRELLIS_FF | 6,562 | 5,114 | 5,127 | 5,484 |
| DP16KD | 52 | 66 | 66 | 66 |

In the last round the one-hot state and the rewritten run extractor joins took
out about 400 LUT4 (LUT4 + 2 CCU2C down 9.5 %). The flip-flops grew by 357
(7 %): 192 for the second history register, the rest for registered compares,
flags and kept enable copies.

Three changes did most of it. Yosys builds bypass logic around every block
RAM whose write and read share a process, to give a read in the clock of a
write to the same word the old data: an address compare, a copy of the write
data and a multiplexer on every output bit. No port of the extraction reads a
word in the clock it is written, so the memories are marked `no_rw_check`,
which removed about 600 LUT4 and as many FF. The same attribute on the line
buffers of the registration and the compare lanes removed 290 and 300 LUT4.
The crop history became three groups of eight rows in 4K x 4 blocks, read
through one three-way select, where the 17 slots of 2 blocks each had needed a
gated register and a 17-way OR for every output bit (about 1,450 LUT4). The
labeller keeps a blob's open flag in its merge map, loads its accumulator only
through the merge step, and sends records through a word select instead of a
loaded shift register (530 LUT4).

The crop history grew from 17 to 24 rows (34 to 48 blocks), the waiting
crops moved into 3 blocks, the run lists shrank from 4 blocks to 1, and the
slot information took 2 blocks, so the extraction has 14 more block RAMs. The
sizing document derives the 24 rows and updates the block RAM budget.

The history later grew to 32 rows (64 blocks), one for each value of the
registration's 5-bit row slot. The paced lanes case `ext_history` captures all
84 crops that the model grants on the 32-row history and drops 4 of them on
the 24-row one.

## How timing got there

| Run | Commit | Extraction, seeds 1 and 2 | Registration, seeds 1 and 2 | Path named by the report | Fix that followed |
|---|---|---|---|---|---|
| 1 | 5afb2cc | 116.6, 103.2 MHz | not run | one write address register feeding 48 history blocks, 8 ns of routing | a registered write and read port for each group of eight rows |
| 2 | 6e0f5ee | 112.3, 123.1 MHz | not run | merge-input enable decoded from the labeller state, 182 loads; history output 4.3 ns from its block | enable from a register; a register beside each block's output |
| 3 | 5879c8d | 135.6, 116.1 MHz | 127.1, 129.5 MHz | open-run select in the run extractor; accumulator enable; registration stream readies | selects and enables from registers; readies kept in registers |
| 4 | b2b9975 | 135.1, 131.0 MHz | 127.1, 122.5 MHz | row FIFO pointer into the labeller's row load; packing of closed runs; registration row information written through a LUT RAM read | row loaded a clock later; packing in a fourth stage; row information formed a clock earlier |
| 5 | 6ae3f52 | 117.1, 131.5 MHz | 129.7, 133.8 MHz | run-list write enable; kernel weights routed to distant multipliers | run list written from registered selects; per-lane weight copies |
| 6 | febeeef | 144.6, 108.5 MHz | 137.0, 134.3 MHz | labeller record decision into 150 loads; 32-bit row checks in one clock | records made a clock after the decision; row checks over two clocks |
| 7 | 515abb5 | 149.9, 145.3 MHz | 123.5, 119.9 MHz | crop window arithmetic, two carry chains in series; descriptor write enable and tag reads | split over three labeller steps; descriptor written a clock later, tags from registers |
| 8 | 69875fd | 130.2, 124.2 MHz | 153.6, 156.0 MHz | labeller next-state logic from the free-label compare | free-label flags registered |
| 9 | 3d6b671 | 147.3, 138.0 MHz | not run | labeller next-state logic; the run extractor's join compare fanning out to 36 field selects | none yet |

The registration meets 147 MHz from run 8 on. Its fixes were a line start
decided a clock ahead of the descriptor load, stream readies kept in
registers, the row information formed a clock before it is written, copies of
the kernel weights in every lane beside the multipliers (kept from merging by
`keep` attributes), a taken descriptor written into the line table a clock
later, and the row checks split over two clocks. The extraction results swing
by up to 25 MHz between seeds and between commits that change little, because
its worst paths are routing across a control state machine that the placer
spreads out.

## Not checked

`make test-top-ci` at 285cdd4 (7 min 22 s) ends with 6 of 11 scenarios
passing and `known_misses: 10 known misses, no other failure`, as at
9a10a6a and 2943802. Hold was not looked at, because the units were placed
without their neighbours. The whole px pipeline was synthesized for the lint target only,
and was not placed. Seed 5 was not run for the registration and the compare
before the change. The whole design
was not synthesized again at these commits, so the instance figures of the
full synthesis and of `runs/unit_breakdown.md` are not updated. Commits
04a1cf1 and 6926e72 fail `make lint-lanes` (Icarus refuses a conditional
expression assigned to the state enum), which 6b965a7 fixes. The unit tests
reach only part of what the last round changed: a scan, close or resolve walk
that runs one entry past its end, or a resolve walk that stops one entry
short, still passes `make test-lanes`, so those flags are exact by
construction, not by test.
