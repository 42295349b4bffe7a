# Out-of-context timing of the memory scheduler and the line banks

The px memory unit (`px_memory`, with the line banks, the line-valid map, the
scheduler, the row assemblers, the register window, the completion table, the
offsets in effect, the overlap strip unit, the write order queues and the
record log) was synthesized alone with Yosys 0.69 and placed and routed alone
with nextpnr-ecp5 0.11.1 at 147 MHz, a third above the 110 MHz px clock. From
this round on the placements use the static placer and router2, as the `ooc-
sched` target of `mk/sched.mk` now does. Seeds ran side by side on a shared
machine.

```
TMPDIR=/tmp yosys -q -p "read_slang <unit sources> --top px_memory; synth_ecp5 -top px_memory -json px_memory.json; tee -o px_memory.stat stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --router router2 \
    --json px_memory.json --freq 147 --seed <seed> --report report<seed>.json --log pnr<seed>.log
```

The logic of each part was counted with a synthesis that keeps the hierarchy:

```
yosys -p "read_slang --keep-hierarchy <unit sources> --top px_memory; synth_ecp5 -noflatten -top px_memory; stat"
```

## Round for the full device (5c214ea to 492f95e)

The full device gives back about a third of what a unit reaches alone, so
this round aimed the unit at 147 MHz out of context on seeds 1 to 3, with no
growth of its logic. At 5c214ea, after the record log's own rework, it
reached 98.83, 100.39 and 100.78 MHz. Each worst path was one decision taken
and used in the same clock, with most of the delay in the nets that carried
it across the unit.

```
5c214ea seed 2: scheduler state through read_start_early and the early row push into op_pending (mem_cmd_valid), 9.96 ns
5c214ea seed 1: completion table oldest through the owed test (16:1 entry parity, eight compares) into walk_entry, 10.12 ns, 7.95 ns routing
```

### Causes and fixes

Decisions taken a clock early. The reads and the line release were decided
from the credits, the row room and the hold in the clock in which they
loaded the command registers, the credit changes and the row queue. They are
now registered a clock ahead (`read_go_test`, `read_go_early`, `release_go`)
against the hold of the next clock, which the completion table works out
from its own registers (`walking_next`), and the scheduler's hold is itself
a register. In those states no other command starts, and the credits, the
row room and the completion table only gain room between the scheduler's own
starts, so a decision still holds a clock later. The same was done for the
completion table's owed test (two registers), the swath classification and
the switch compare (a state earlier), the line banks' head valid, pairing
room, next free buffer and output queue room, the strip's and the log's
response pick (both outcomes worked out before the take), their queue rooms
and write queue heads, the strip's write-back start, capture flags and read
address, the log's request take (the cut is announced a clock ahead), split
flags, first arrivals, pending and free differences and the room to the end
of the log, the offsets' entry check and compares, and the counter answer.
Where a registered flag replaces a count or a compare (the hold and its
inverted copy, the skip flags, the next slot, the queue rooms and heads), a
testbench assertion checks that the two agree, and each was seen to fire on
a planted fault, except those listed under Not checked. The other early
decisions (pairing room, next free buffer, output queue room, capture flags,
write-back start, pending and free differences) are covered by the unit
cases alone.

Fanout. The cut cleared 370 credit flip-flops through a LUT, with 4.05 ns on
one net (1ccdda8, seed 2). The credits and the write order pointers now
clear from registers of their own a clock after the cut, while the map
repair still holds the scheduler. The line is pushed into the descriptor
queue a clock after its release, so the release no longer drives the 90 LUT
RAM cells of that queue. The line buffers' word was chosen by an 8:1
selection whose select net took 4.69 ns (run 10, seed 2). Each unread bank
now zeroes its output register and the word is the OR of the eight. The
write path decodes each controller's moves from its own flags, the end of
each controller's chunk travels with the beat, and the write order marks are
queued a clock after their command.

Collision logic. Yosys guards a block RAM whose read and write share a clock
with address compares and bypass registers unless the memory is marked
`no_rw_check`. For the line buffers that was 203 LUT4 and 89 flip-flops, and
its address compare was the worst path of one run (7.77 ns). The line
buffers, the strip RAM, the log's staging and its read buffer never use a
word read in the clock that writes it, and are now marked. Assertions for
the first three fire on a planted fault. The read buffer has none, because a
cut reads records again into the buffer that is delivering them, with the
same words.

Latencies that changed, none of them stated in the interface or the
specification: a counter read is answered a clock later (4 to 23 clocks
after the request), the strip takes the plan of a line a clock later, a
correlator result is stored a clock later, the offsets wait two clocks more
for each entry, and each read, release and line descriptor leaves a clock
later. The unit tests and the top-level CI set check the ports as before.

### Runs

All runs at 147 MHz, static placer, router2, seeds side by side, with
`--detailed-timing-report`, whose endpoint list showed how many paths lay
beyond 6.80 ns besides the worst. A run on a working tree is named after
the commit that took its changes.

| Run | Tree | Seed 1 | Seed 2 | Seed 3 | Worst path named by the report | Fix that followed |
|---|---|---|---|---|---|---|
| base | 5c214ea | 98.83 | 100.39 | 100.78 | seed 1: completion table entry through the owed test into the walk (10.12 ns); seeds 2, 3: scheduler state or map repair through the read start and the early row push into the command valid and tag (9.92 to 9.96 ns) | reads and release decided a clock ahead, owed test registered, log count step without the restart |
| 1 | b497142, part | 109.46 | 94.75 | 112.80 | seed 1: log cut into its count step; seed 2: cut through the hold into the release (4.78 ns on the release net) and a write order pointer; seed 3: strip write queue into the write-back end | hold worked out a clock ahead, line pushed a clock after its release, write-back end a clock late |
| 2 | b497142, part | 99.41 | 98.31 | 102.77 | seeds 1, 3: swath start decision into the offsets' result flags (10.06 ns); seed 2: line banks' head pointer through the head valid into the scheduler's descriptor enables | classification in the step state, head valid registered |
| 3 | b497142 | 113.44 | 115.70 | 113.79 | seed 1: pairing pointer through the descriptor ready into the pairing; seed 2: block of the line into the switch decision; seed 3: stream stage through the ring handshake into a write order pointer | pairing room registered, switch compare over two states, stream stage output register |
| 4 | 1ccdda8, part | 120.73 | 120.48 | 116.46 | strip group grant into the group queue; strip's batch-behind test; log cut into the request take | strip queue rooms registered, behind test a state early, request take with the cut announced |
| 5 | 1ccdda8, part | 110.11 | 111.86 | 124.52 | slot through the next-slot compare into the map write slot; strip write queue into the write path; line banks' read buffer through the mirror into the read address | next slot a register, ring-back over two states, mirror registered, response picks a clock ahead |
| 6 | 1ccdda8, part | 133.48 | 123.93 | 115.75 | write order pointers; link reset hold through the descriptor take (2.41 ns fanout) | moves decoded per controller, descriptor take in one LUT |
| 7 | 1ccdda8, part | 122.37 | 118.98 | 125.87 | log run split compare in the issue state; line banks' head through the head valid into the move | split flags set in the split state |
| 8 | 1ccdda8 | 125.82 | 127.11 | 121.83 | seed 1: table's newest through the repair's end into the read decision; seed 2: cut into the credit clears (4.05 ns on one net); seed 3: next buffer through the pixel ready into the fill | repair end from its tail count, credit and order clears from own registers, next free buffer registered, head moved without its valid test |
| 9 | 5748f93 | 138.48 | 133.39 | 125.94 | strip write-back start; log request take into the arrival adders | write-back start a clock ahead, first arrivals precomputed, correlator results registered |
| 10 | cf06772, part | 129.42 | 128.73 | 128.47 | seed 1: stream stage output register enables (2.02 ns net); seed 2: line buffer select (4.69 ns on the select net); seed 3: strip capture into the response pick | unread banks zeroed, capture flags registered, both picks worked out |
| 11 | cf06772, part | 128.68 | 126.04 | 133.07 | seed 1: line buffer read address into Yosys' collision compare | `no_rw_check` on four memories |
| 12 | cf06772 | 129.63 | 125.08 | 123.30 | seed 2: strip grant into the strip RAM's read address; seed 3: completion walk into the owed test | read address registered, owed test over two registers |
| 13 | 0b1c134, part | 129.33 | 129.10 | 132.35 | completion owed test (all seeds) | log's distance from the acknowledged end registered |
| 14 | 0b1c134, part | 117.99 | 131.54 | 137.61 | seed 1: stream handshake into the enables of the stage's output register | back to the two-slot stage, counter answer a clock late |
| 15 | 0b1c134, part | 129.58 | 127.19 | 120.64 | seed 3: offsets' block compares into their state | entry check and compares in states of their own |
| 16 | 0b1c134 | 130.79 | 133.28 | 124.72 | log read command issue; log pending compares | pending and free differences registered, room to the end in a state |
| 17 | 2489375 | 129.87 | 128.90 | 127.02 | strip read block; stream stage; assembler lost flag | assembler flags from next-clock pointers |
| 18 | df96ed6, part | 122.49 | 126.47 | 135.17 | stream handshake into the skip count | skip flag with the handshake last |
| 19 | df96ed6 | 129.99 | 130.46 | 128.37 | seed 1: hold into the strip's line plan; seed 3: strip command into the write order marks | line plan and marks a clock late |
| 20 | 4a4b4af, part | 124.72 | 147.69 | 130.23 | seed 1: strip write queue head into the write path's pop | write queue heads in registers |
| 21 | 4a4b4af, part | 126.63 | 132.31 | 121.36 | seed 3: hold (3.18 ns net) into the seam registers | state machine on an inverted copy of the hold |
| 22 | 4a4b4af | 133.40 | 126.18 | 137.48 | seed 2: link valid into the line buffers' write enables | buffer words written a clock late |
| 23 | fdc5bda | 130.06 | 133.56 | 134.21 | stream stage handshake; strip plan; strip write queue head into a write order pointer | one-hot word select, tried |
| 24 | fdc5bda with the one-hot select | 125.57 | 99.11 | 134.59 | seed 2: assembler source through the input valid into the move (2.43 and 1.84 ns nets) | select taken back, assembler valid from the one-hot source |
| 25 | 00634af, part | 137.40 | 127.03 | 114.38 | seed 3: stream handshake into the unstreamed and skip counts | counts worked out both ways |
| 26 | 00634af | 141.62 | 134.37 | 130.26 | seed 2: strip's waiting jobs into the read block; seed 3: log request take | waiting jobs registered, log run entries written while waiting |
| 27 | def0dfd (492f95e) | 135.89 | 135.35 | 135.85 | seed 1: stream stage slot through the ring handshake into its own pop (7.36 ns); seed 2: the log's next number, 2.9 ns away, into the pending difference (7.39 ns); seed 3: scheduler state through the slot selection into the address adder (7.36 ns) | next number copied for the register window, addresses over two registers |
| 28 | e6f4c8d, part | 128.42 | 131.22 | 138.60 | seed 1: strip group grant into the write-back counters | write-back grant without the group grant |
| 29 | e6f4c8d | 134.08 | 133.12 | 135.32 | seed 1: stream stage slot into the strip's capture flags; seed 2: cut into the strip's write-back state; seed 3: strip job slots into the waiting jobs | taken back in 492f95e |

The last step, e6f4c8d, reached 127.00, 130.38 and 140.71 MHz on seeds 4 to
6, against 129.05, 143.66 and 139.96 MHz for def0dfd, so none of the paths
it shortened was the limit, and 492f95e takes it back. The figures of this
round are those of def0dfd, whose logic 492f95e has.

```
def0dfd seed 1: ERROR: Max frequency for clock 'clk': 135.89 MHz (FAIL at 147.00 MHz)
def0dfd seed 2: ERROR: Max frequency for clock 'clk': 135.35 MHz (FAIL at 147.00 MHz)
def0dfd seed 3: ERROR: Max frequency for clock 'clk': 135.85 MHz (FAIL at 147.00 MHz)
def0dfd seed 4: ERROR: Max frequency for clock 'clk': 129.05 MHz (FAIL at 147.00 MHz)
def0dfd seed 5: ERROR: Max frequency for clock 'clk': 143.66 MHz (FAIL at 147.00 MHz)
def0dfd seed 6: ERROR: Max frequency for clock 'clk': 139.96 MHz (FAIL at 147.00 MHz)
Info:               DP16KD:      37/    208    17%
Info:         TRELLIS_COMB:   11360/  83640    13%
```

### Logic

Flat synthesis of `px_memory` (`synth_ecp5`, the `ooc-sched` command) and
the placed logic cells of seed 1:

| Cell | 5c214ea | 492f95e |
|---|---|---|
| LUT4 | 7,605 | 6,928 |
| CCU2C | 1,172 | 1,202 |
| LUT sites (LUT4 + 2 x CCU2C) | 9,949 | 9,332 |
| DPR16X4 | 215 | 213 |
| FF | 5,321 | 5,527 |
| DP16KD | 37 | 37 |
| TRELLIS_COMB, placed | 11,985 | 11,360 |

With the hierarchy kept (the command of the logic-cut round), in LUT sites:

| Part (LUT4 + 2 x CCU2C) | 5c214ea | 492f95e |
|---|---|---|
| Scheduler with divider and offsets in effect | 2,638 | 2,468 |
| Completion table | 374 | 270 |
| Row assemblers, two | 562 | 664 |
| Glue of px_memory with the stream stage | 231 | 240 |
| Overlap strip unit | 2,167 | 1,998 |
| Register window | 914 | 884 |
| Write order queues and write data | 606 | 569 |
| Total, budget 6,500 | 7,492 | 7,093 |
| Line banks, budget 1,200 | 971 | 514 |
| Record log, budget 2,500 | 2,311 | 2,252 |

The flat count moved by up to about 350 LUT4 between syntheses of the same
logic written two ways (the scheduler alone after b497142 gave 1,648 and
1,995 LUT4 for two forms of the switch compare), so small steps were not
judged one by one. The collision logic that `no_rw_check` removed was about
400 LUT4 and 320 flip-flops, and the registers added for timing took back
part of it.

### What limits the unit

The unit misses 147 MHz on every seed. Its best commit, def0dfd (the same
logic as 492f95e), reaches 135.35 to 135.89 MHz on seeds 1 to 3 and 129.05
to 143.66 MHz on seeds 4 to 6, above 125 MHz on all six and 17 to 31 % above
the 110 MHz px clock. The tree of run 20 met 147.69 MHz on seed 2 alone. The
worst paths are now 7.0 to 7.8 ns, 5.0 to 6.3 ns of it routing, and 6 to 34
endpoints per seed lie beyond 6.80 ns, spread over several parts. No single
path stops the unit, so each further fix moved the worst path to another
part, and a change of placement moved a figure by up to 10 MHz either way,
more than most single fixes gained.

The two paths that came back most often are handshakes whose ready comes
from outside the unit in the same clock. The stream stage's slot selects the
beat's controller, whose write ring room (ring head, settled flag and the
controller's write ready) decides the stream's ready, which pops the stage,
the write order queue and the skip counts. The strip's and the log's write
data meet the same write readies. Taking these apart needs the write path to
judge room from counts of its own, a clock ahead, instead of the
controllers' ready, which is a change of the write data interface and was
not made in this round. The strip's read block (its waiting write-back jobs
against its batch compares) is the third, and registering it further would
eat the margin by which a write-back job is made before a new swath asks for
a slot, which is argued in the strip unit's source and checked by no
assertion.

### Not checked

Seeds 1 to 3 were run for every step and seeds 4 to 6 for def0dfd and
e6f4c8d only. Hold times were not reviewed. The ports are unconstrained out
of context, so the paths to the registration, the correlator, the record
source, the streamer and the controllers' FIFOs are not in these figures,
and the full design was not placed with this unit. The per-part table of the
sizing document (Logic of the px memory unit) still gives 9a8dfe7.

Three assertions were not seen to fire: the log's take in the clock of a cut
(no case takes a streamer request in that clock), the next slot's wrap while
missing lines are skipped (no case skips across the ring's end) and the cut
branch of the line skip flag (no case ends a streamed line in the clock of a
cut). The log's read buffer carries `no_rw_check` without an assertion,
because a cut reads records again into the buffer that is delivering them,
with the same words.

The top-level CI set (`make test-top-ci`) ran at cf06772 (9 min 36 s) and at
492f95e (9 min 50 s), each with the ten known misses and no other failure:

```
resets       FAIL          525      308  52 passed, 1 failed
inflight     FAIL          421      206  36 passed, 1 failed
overflow     FAIL          284       97  21 passed, 2 failed
records      FAIL          253       79  31 passed, 4 failed
labeller     FAIL          224       65  29 passed, 2 failed
run_scenarios: 6 of 11 scenarios passed, logs in build/top/runs
known_misses: 10 known misses, no other failure
```

## Logic of the logic-cut round (0b9e58f to 9a8dfe7)

The register window held its 19 event counters as 32-bit flip-flop counters,
each with its own adder, a load multiplexer for host writes and a place in
the read multiplexer, which made it 2,203 LUT4 + 2 x CCU2C. The counts now
live in one DP16KD. Each event gathers in a 5-bit counter (8 bits for the
write completions), and a sweep that visits one counter a clock adds the
gathered events to the count in the RAM. A host access waits for the sweep to
reach its counter, 3 to 22 clocks, which the register port allows.

The other parts were cut by implementation alone:

* read credits kept as signed spare room, judged by the sign bit, with each
  change chosen from four constants, instead of two adders and a compare
  per counter;
* one address adder for the scheduler's reads and writes instead of eight;
* the strip compares each pair of batch slots once for its read block (six
  comparators instead of sixteen with their multiplexers), addresses its
  commands from the slot's batch instead of a stored address, takes a slot
  in one place for both ends of the range, and uses one adder for each row
  step;
* the completion table judges each entry from the last entry that each
  controller completed, as controllers complete their writes in order,
  instead of 128 owed bits (an assertion checks the order, and a completion
  tag moved by one on controller 5 stops the basic swath with it);
* the assembler selects its chunk with a one-hot copy of the source, which
  also gives the zeros of lost rows;
* the strip's old tag words moved into the strip RAM (32 LUT RAM cells out,
  2 DP16KD in) and the correlator history into two DP16KD (28 LUT RAM cells
  out).

| Part (LUT4 + 2 x CCU2C) | 0b9e58f | 9a8dfe7 |
|---|---|---|
| Scheduler with divider and offsets in effect | 3,214 | 2,450 |
| Completion table | 488 | 368 |
| Row assemblers, two | 654 | 562 |
| Glue of px_memory | 149 | 260 |
| Overlap strip unit | 3,077 | 2,177 |
| Register window | 2,203 | 917 |
| Write order queues and write data | 686 | 607 |
| Total, budget 6,500 | 10,471 | 7,341 |
| LUT RAM cells (DPR16X4) of these parts | 212 | 152 |
| DP16KD of these parts | 2 | 7 |

The glue grew by the log command register and the stream stage, both for
timing. The target of about 6,500 is missed by 841. An unchanged part moved
by up to about 100 LUT4 between runs when another part changed, so small
steps were not judged one by one.

The flat synthesis of the whole unit went from 11,538 LUT4, 1,769 CCU2C, 280
DPR16X4, 6,671 FF and 32 DP16KD to 9,348 LUT4, 1,353 CCU2C, 220 DPR16X4,
6,501 FF and 37 DP16KD at 9a8dfe7. The flat count moves by several hundred
LUT4 from one commit to the next (dfbc045 gave 8,683 LUT4 and 1,401 CCU2C).
The placed unit went from 17,580 to 14,094 logic cells (TRELLIS_COMB).

## Timing of the logic-cut round

Placed with the static placer, the unit at 0b9e58f reached 90.07 MHz (seed 1)
and 86.66 MHz (seed 2). The 111.35 MHz of the earlier record came from the
default placer. Its worst path ran from the cut register into the scheduler,
9.25 ns of it routing.

| Run | Commit | Seed 1 | Seed 2 | Seed 3 | Path named by the report | Fix |
|---|---|---|---|---|---|---|
| base | 0b9e58f | 90.07 MHz | 86.66 MHz | | cut into the scheduler | |
| 1 | 0749fbd | 105.73 MHz | 93.89 MHz | | aux ready through the log's command take into its write run registers (9.46 ns, 7.98 ns routing) | a register for each log command before the aux port |
| 2 | 0749fbd with the log command register | 102.79 MHz | 91.63 MHz | | cut into the log's request checks and record number adders (9.73 ns) | copies of the cut for the strip, log and write path |
| 3 | 24fe733 | 113.25 MHz | 92.64 MHz | | seed 1: cut into the log (8.83 ns); seed 2: line banks' output RAM through the write data valid, the live valid and the line banks' pop into a write order pointer (10.79 ns) | skid stage for the stream |
| 4 | c206714 | 92.11 MHz | 103.07 MHz | 100.67 MHz | seeds 1 and 3: cut into the log; seed 2: write order pointer through the mark RAM and the stream stage's pop (9.70 ns) | head of each write order queue in registers, worked out from the next clock's pointers (c2912f1) |
| 5 | dfbc045 | 92.70 MHz | 97.20 MHz | 92.12 MHz | the log's or the strip's write queue through the pop, the pointer adder and the mark RAM into the head registers (10.29 to 10.85 ns) | heads worked out a clock late, with a clock without data after each change (9a8dfe7) |
| final | 9a8dfe7 | 102.63 MHz | 94.00 MHz | 92.95 MHz | seed 1: the scheduler's read start through the row push into its command tag register (9.74 ns); seed 2: the swath start decision into the offsets' result flags (10.64 ns); seed 3: cut into the log (10.76 ns) | none yet |

The copies of the cut did not survive synthesis, because Yosys merges flip-
flops with equal inputs. The log's copy is now kept inverted.

The parts were also run alone (seed 1). The scheduler reached 106.41 MHz once
the correlator history sat in block RAM, because the DP16KD clock-to-output
(4.10 ns) fed the switch logic, and 133.58 MHz after a second register behind
it (cf8965e). Its worst path is then the block of the line into the switch
decision. A register for the block of the line took it to 137.84 MHz
(4b319a2), and successor registers for the write order pointers took the
write path alone from 104.99 to 111.14 MHz (195d9a2). Both cost 418 and 306
LUT4 in the hierarchical count and were taken back in dfbc045, and run 5
showed that the head registers of c2912f1 had moved the worst path onto the
pointer adder instead. The strip alone reached 124.58 MHz and the register
window 171.79 MHz.

```
seed 1: ERROR: Max frequency for clock 'clk': 102.63 MHz (FAIL at 147.00 MHz)
seed 2: ERROR: Max frequency for clock 'clk': 94.00 MHz (FAIL at 147.00 MHz)
seed 3: ERROR: Max frequency for clock 'clk': 92.95 MHz (FAIL at 147.00 MHz)
Info:               DP16KD:      37/    208    17%
Info:         TRELLIS_COMB:   14094/  83640    16%
```

## What limited the unit after the logic-cut round

The unit does not meet 147 MHz on any seed, nor the 110 MHz px clock. Every
worst path is mostly routing (7.8 to 9.2 ns of 9.7 to 10.8 ns), because
decisions of one part fan out across the whole unit in the same clock.

The path that came back in most runs is inside the record log: the cut enters
its request checks (`hold_take`, `reading_idle`), a 32-bit compare and the
record number adders, and ends in its response record registers. It belongs
to the record log, which is being changed on its own, so it was not touched
here. Registering the log's idle flag and its request checks before the cut
uses them would take it apart.

The two scheduler paths of the final run are next. The swath start decision
(`event_swath`, a 16-bit swath compare in the classify state) clears the
offsets' result flags in the same clock, and the read start feeds the row
push of the assembler and the command registers together. Both can be
registered a state ahead, as the switch decision already is.

## Not checked in the logic-cut round

Seeds 1 to 3 were run for the final commit and no other. The default placer
was not rerun, so the 111.35 MHz of the earlier record has no counterpart
here. Hold times were not reviewed. The ports are unconstrained out of
context, so the paths to the registration, the correlator, the record source,
the streamer and the controllers' FIFOs are not in these figures. The full
design was not placed with this unit. The per-part counts come from a
synthesis that keeps the hierarchy, which the full design's flat synthesis
does not.

The top-level CI set (`make test-top-ci`) ran at 9a8dfe7 with the seven known
misses and no other failure, in 24.5 minutes. Its `resets` scenario compares
the records of the swaths before the reset and of the last swath, not those
of the swath in which the mem reset falls, so it does not check the lost
flag.

## Earlier rounds (default placer)

### Result of the extension round

The unit misses 147 MHz. It meets the 110 MHz px clock alone by 1.2 %, with
none of the margin that the target asks for.

| Unit | Fmax before (run 11) | Fmax now | Target | LUT4 | Carry cells | LUT RAM | FF | DP16KD |
|---|---|---|---|---|---|---|---|---|
| mem_scheduler (with the divider and the offsets) | 174.58 MHz | 140.27 MHz | 147 MHz | 2,119 | 548 | 118 | 1,504 | 0 |
| line_banks | 169.69 MHz | 168.07 MHz | 147 MHz | 995 | 29 | 36 | 525 | 8 |
| px_memory (the whole unit) | 153.78 MHz | 111.35 MHz | 147 MHz | 11,538 | 1,769 | 280 | 6,671 | 32 |

```
mem_scheduler: Max frequency for clock 'clk': 140.27 MHz (FAIL at 147.00 MHz)
line_banks: Max frequency for clock 'clk': 168.07 MHz (PASS at 147.00 MHz)
px_memory: Max frequency for clock 'clk': 111.35 MHz (FAIL at 147.00 MHz)
px_memory: Info:               DP16KD:      32/    208    15%
px_memory: Info:         TRELLIS_COMB:   17363/  83640    20%
```

The 32 block RAMs are the 8 line buffers, the 5 of the line-valid map, 2 for
the strip slots, 16 for the record staging and 1 for the log's read buffer.
The record staging is in the sizing budget. The strip slots and the read
buffer are not, and take 3 of its 29 spare blocks.

The worst path of the whole unit (8.98 ns) runs from the read pointer of a
controller's write order queue through its mark, the ring room of the
stream, the pop of the line banks' output queue and back into the write
valid of another controller. It is the handshake of one stream beat with
its write data, the live row and the correlator's live row in the same
clock. The routing between the modules is most of it: 1.27 ns on one net.
The scheduler's own worst path (7.13 ns) is the block of the line in effect
into the registered switch decision. These are the next two paths to take
apart. A skid register between the line banks and the write path would cut
the first, at the cost of a second copy of the beat's controller.

### What the extensions cost

The first complete run of the extended unit reached 70.77 MHz with 11,228
LUT4. Every path that the reports named in this round was a decision made in
the same clock as the state it came from: a minimum of four 32-bit pointers,
a priority search over four slots and four jobs, a round-robin pick into a
RAM write, a compare of a 32-bit record number. Each fix registers the
decision and shows why the late value is safe, or lets the state settle for
a clock where it is not (the log's delivery and the strip groups wait one
and two clocks after each change of record or row).

Two fixes were wrong at first, and the unit testbench caught both. The log
took a device's done pointer and its entry in two different clocks, so a
completion between them sent a resend 16 entries off (the record log
overflow case read record 227 for 163). Both are now taken in one clock.
The scheduler's aux ready, once registered, let a strip or log command be
taken in the same clock as one of the scheduler's own reads, whose fields
won. The ready is now also gated by the state of the clock, in which only
the idle and strip states start no command of their own.

### Runs of the extension round

Whole unit, seed 1, 147 MHz. The fix in each row went in before the next
run. Run A was made after the strip step and run B after the record log.
From run E the target ran all three units.

| Run | px_memory | mem_scheduler | Path named by the report | Fix |
|---|---|---|---|---|
| A (strip, before the log) | 72.24 MHz | | readable end of the log into the input ready | |
| B | 70.77 MHz | | minimum of four done pointers into the staging room | registered readable end and staging room, request checks from a holding register, planning of reads and writes over two states |
| C | 91.88 MHz | | mem-reset hold through the aux ready into the log's command | registered aux ready, cleared after a take |
| D | 100.33 MHz | | write order head through the stream handshake into the strip capture | correlator descriptor fields and the die minimum registered, switch decision prepared a state ahead |
| E | 98.14 MHz | 143.78 MHz | mem cut through the strip's command valid into the log's command | aux ready low in the cut clock, announced by the port reset a clock ahead; no cut gating on the valids |
| F | 103.95 MHz | 138.08 MHz | line banks' head through the release into the strip | release without the head check, taken by the strip a clock late |
| G | 109.04 MHz | 138.08 MHz | pending commands through the idle test into the release | idle flag as an exact register, with an assertion that it equals the pending set being empty |
| H | 108.89 MHz | 140.27 MHz | mem cut into the log's request take | cut itself a register, a clock later |
| I | 111.35 MHz | 140.27 MHz | write order head through the stream handshake (above) | none yet |

The strip unit and the log were also run alone between whole-unit runs,
which takes two minutes instead of six. The strip unit went from 91.71 to
137.87 MHz and the log from 95.24 to 139.70 MHz.

Every change was run through `make -f mk/sched.mk test-sched` before the
next timing run, and the three-tool lint (`lint-sched`) after it.

### Earlier runs

The first round, before the mem reset, correlator, strip and log work, got
the unit to 153.78 MHz in eleven runs.

| Run | mem_scheduler | line_banks | px_memory | Path named by the report | Fix |
|---|---|---|---|---|---|
| 1 | 129.42 MHz | 113.25 MHz | 99.69 MHz | credit room compare into the command registers; block RAM output through the 8:1 buffer selection and byte reversal; assembler's taken beats into the credit counters | room judged from registered counts, taken beats registered, a register after each line buffer's RAM |
| 2 | 146.09 MHz | 163.24 MHz | 123.43 MHz | descriptor queue room into the release and the command valid; next-slot adder into the map RAM address | queue room registered, map reads and writes leave through registers |
| 3 | 149.01 MHz | 163.24 MHz | 120.28 MHz | beat number decoded to its controller between the line-bank queue and the write-data ready | controller of each beat computed in the read pipeline and queued with the beat |
| 4 | 149.01 MHz | 169.69 MHz | 127.53 MHz | read start into the credit adders | reservation applied a clock after the start, next read held until it is judged |
| 5 | 155.38 MHz | 169.69 MHz | 129.58 MHz | row assembler's source selection from the row queue | source of the next chunk prepared in a register |
| 6 | 155.38 MHz | 169.69 MHz | 132.24 MHz | read start into the 32-bit event counters | events registered before the counters |
| 7 | 155.38 MHz | 169.69 MHz | 127.45 MHz | line-number difference into the classification | difference registered in a state of its own |
| 8 | 171.14 MHz | 169.69 MHz | 142.53 MHz | map RAM clock-to-output through the bank selection | a register after the selection |
| 9 | 175.87 MHz | 169.69 MHz | 145.07 MHz | the same, Yosys moved the selection behind the register again | map split into one RAM per bank, each bit registered before the selection |
| 10 | 175.87 MHz | 169.69 MHz | 152.93 MHz | block-entry selection of the offsets | none needed |
| 11 | 174.58 MHz | 169.69 MHz | 153.78 MHz | unchanged | none needed |

The registered room and reservation rely on the scheduler never starting two
reads within three clocks, which the `reserve_wait` counter enforces.

### Not checked

Only seed 1 was run. The units were timed alone, so their ports are
unconstrained and the paths to the registration, the correlator, the record
source, the streamer and the controllers' FIFOs are not in these figures.
Hold times were not reviewed. The full design has not been placed with this
unit in it.
