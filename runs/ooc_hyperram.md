# HyperRAM bus out of context

The run places and routes one HyperRAM bus alone, with its controllers, the
bus sequencer, the training logic, the PHY and the CK outputs, through the
wrapper `hyperram_ooc` in `tests/unit/hyperram/hyperram_ooc.sv`. A top bus has
one controller (`DEVICES=1`), a bottom bus two (`DEVICES=2`). The pads sit on
the pins of bus 0 and bus 4 of the pin plan, and every other port is an edge of
the block. The target is 200 MHz for mem and mem90 and 147 MHz for px, a third
above 150 MHz and 110 MHz.

The synthesis and the LPF are those of `make ooc-hyperram`. The runs below
used the static placer and router2, and the seeds of one bus ran side by side:

```
yosys -p 'read_verilog -lib +/ecp5/cells_sim.v;
          read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v --top hyperram_ooc -G DEVICES=1
              rtl/common/reset_bridge.sv rtl/common/reset_sync.sv rtl/mem/*.sv
              tests/unit/hyperram/hyperram_ooc.sv;
          synth_ecp5 -top hyperram_ooc -json build/hyperram/ooc1.json'
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --router router2
    --json build/hyperram/ooc1.json --lpf build/hyperram/ooc1.lpf --lpf-allow-unconstrained
    --threads 1 --seed 1 --report build/hyperram/ooc1_seed1.json --detailed-timing-report
python3 scripts/check_crossings.py build/hyperram/ooc1_seed1.json --related mem_clk,mem90_clk,1.25
```

The LPF holds the three clock frequencies and the pad locations taken from
`constraints/d2d_top.lpf`. `--lpf-allow-unconstrained` only leaves the block's
edge ports unplaced. The resource figures of the whole `hyperram_top` come
from `synth_ecp5 -top hyperram_top` on `rtl/common/reset_*.sv` and
`rtl/mem/*.sv`, flattened as in the full design.

## Logic of the eight controllers

At 0b9e58f the eight controllers took 13,868 LUT4 and 2,783 CCU2C, or 19,434
LUT4 with each CCU2C counted as two, against 13,600 for eight controllers of
1,700. The register window alone took 2,096 LUT4 and 227 CCU2C, two thirds of
it in the 40 event counters and their read multiplexer. Every controller FIFO
passed its pointers in Gray code and the response FIFOs published their
committed end one entry a clock, so each of the five FIFOs carried encoders,
decoders and a walker. The planner placed each request with four 24-bit
adders, and the trainer computed its pattern bytes with carry chains.

The counters now sit in LUT RAM behind a sweep that folds small pending counts
in, and a register access visits the addressed controller, so reads and writes
give the same values as before. CONFIG, TIMING and LIMITS read
back from LUT RAM copies. The FIFOs pass their pointers as held binary copies
behind a request and acknowledge toggle, the planner and the receiver keep the
beats left instead of sums, each channel's next burst starts where the channel
was last committed, and the context queue is one 24-bit LUT RAM. The trainer
takes its pattern from constant tables and a one-device bus reports its bus
eye as the device eye. No register, counter, check, FIFO depth or width
changed.

| Commit | LUT4 | CCU2C | LUT4 + 2 CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF | Block RAM |
|---|---|---|---|---|---|---|
| 0b9e58f, before | 13,868 | 2,783 | 19,434 | 232 | 14,413 | 32 DP16KD |
| bd4da44, counters in LUT RAM, trainer tables | 12,942 | 2,430 | 17,802 | 246 | 13,892 | 32 DP16KD |
| 8a3674b, block RAM output registers | 12,957 | 2,438 | 17,833 | 246 | 12,844 | 32 PDPW16KD |
| 99ea7b4, pointers by handshake, one address adder | 10,788 | 1,934 | 14,656 | 246 | 11,396 | 32 PDPW16KD |
| c927edf, no base in the context | 10,526 | 1,926 | 14,378 | 222 | 11,396 | 32 PDPW16KD |
| 78f4f92, settings read from LUT RAM, registered mem paths | 9,979 | 1,926 | 13,831 | 237 | 12,610 | 32 PDPW16KD |
| 30549d5, packed context | 9,979 | 1,870 | 13,719 | 229 | 12,314 | 32 PDPW16KD |
| 002844e | 9,677 | 1,814 | 13,305 | 229 | 11,784 | 32 PDPW16KD |
| 73bb738, after | 9,615 | 1,814 | 13,243 | 229 | 11,794 | 32 PDPW16KD |

At 73bb738 that is 1,655 LUT4 per controller with the CCU2C counted twice,
each controller carrying its share of the sequencer, trainer, PHY and
register window. The block RAMs stay at four per controller. The sequencer
(`hyperram_bus`) was not changed and takes about 2,900 of the 13,243.
Commit 67a7f54 changes only simulation assertions after 73bb738.

## Timing out of context

| Commit | Bus | Seed | mem (MHz) | mem90 (MHz) | px (MHz) | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD |
|---|---|---|---|---|---|---|---|---|---|
| 0b9e58f | top | 1 | 150.4 | 368.7 | 172.5 | 2,769 | 1,863 | 29 | 4 |
| 0b9e58f | top | 2 | 137.6 | 453.7 | 170.0 | 2,769 | 1,863 | 29 | 4 |
| 0b9e58f | bottom | 1 | 147.3 | 407.5 | 164.9 | 4,768 | 3,168 | 58 | 8 |
| 0b9e58f | bottom | 2 | 134.6 | 468.2 | 163.2 | 4,768 | 3,168 | 58 | 8 |
| 8a3674b | top | 1 | 141.9 | 301.4 | 198.1 | 2,620 | 1,671 | 29 | 4 |
| 8a3674b | top | 2 | 159.3 | 394.6 | 178.4 | 2,620 | 1,671 | 29 | 4 |
| 8a3674b | bottom | 1 | 150.0 | 468.2 | 182.9 | 4,660 | 2,896 | 58 | 8 |
| 8a3674b | bottom | 2 | 162.6 | 407.5 | 195.2 | 4,660 | 2,896 | 58 | 8 |
| 99ea7b4 | top | 1 | 149.4 | 394.6 | 186.0 | 2,161 | 1,490 | 29 | 4 |
| 99ea7b4 | top | 2 | 148.0 | 352.9 | 194.0 | 2,161 | 1,490 | 29 | 4 |
| 99ea7b4 | top | 3 | 137.9 | 358.2 | 203.8 | 2,161 | 1,490 | 29 | 4 |
| 99ea7b4 | bottom | 1 | 150.2 | 463.0 | 192.5 | 3,785 | 2,534 | 58 | 8 |
| 99ea7b4 | bottom | 2 | 135.6 | 407.5 | 207.0 | 3,785 | 2,534 | 58 | 8 |
| 99ea7b4 | bottom | 3 | 144.9 | 407.5 | 202.1 | 3,785 | 2,534 | 58 | 8 |
| d84d2f7 | top | 1 | 171.3 | 408.2 | 169.0 | 2,244 | 1,530 | 26 | 4 |
| d84d2f7 | top | 2 | 173.1 | 453.7 | 200.9 | 2,244 | 1,530 | 26 | 4 |
| d84d2f7 | bottom | 1 | 157.9 | 407.5 | 181.8 | 3,776 | 2,614 | 52 | 8 |
| d84d2f7 | bottom | 2 | 138.4 | 369.6 | 147.5 | 3,776 | 2,614 | 52 | 8 |
| 78f4f92 | top | 1 | 164.9 | 358.2 | 197.9 | 2,109 | 1,660 | 26 | 4 |
| 78f4f92 | top | 2 | 163.8 | 357.4 | 216.3 | 2,109 | 1,660 | 26 | 4 |
| 78f4f92 | bottom | 1 | 159.1 | 407.5 | 184.3 | 3,680 | 2,822 | 52 | 8 |
| 78f4f92 | bottom | 2 | 157.9 | 407.5 | 180.1 | 3,680 | 2,822 | 52 | 8 |
| 30549d5 | top | 1 | 169.4 | 394.6 | 212.4 | 2,078 | 1,626 | 25 | 4 |
| 30549d5 | top | 2 | 175.9 | 358.2 | 223.9 | 2,078 | 1,626 | 25 | 4 |
| 30549d5 | bottom | 1 | 161.3 | 468.2 | 192.6 | 3,543 | 2,754 | 50 | 8 |
| 30549d5 | bottom | 2 | 159.7 | 468.2 | 162.6 | 3,543 | 2,754 | 50 | 8 |
| 002844e | top | 1 | 183.5 | 394.6 | 171.4 | 2,125 | 1,558 | 25 | 4 |
| 002844e | top | 2 | 177.6 | 453.7 | 198.8 | 2,125 | 1,558 | 25 | 4 |
| 002844e | bottom | 1 | 162.3 | 407.5 | 189.8 | 3,434 | 2,632 | 50 | 8 |
| 002844e | bottom | 2 | 168.3 | 369.6 | 180.7 | 3,434 | 2,632 | 50 | 8 |
| 73bb738 | top | 1 | 183.0 | 394.6 | 195.5 | 2,057 | 1,559 | 25 | 4 |
| 73bb738 | top | 2 | 168.9 | 357.4 | 228.9 | 2,057 | 1,559 | 25 | 4 |
| 73bb738 | bottom | 1 | 160.4 | 468.2 | 181.1 | 3,475 | 2,635 | 50 | 8 |
| 73bb738 | bottom | 2 | 158.4 | 402.6 | 185.6 | 3,475 | 2,635 | 50 | 8 |
| 9bedb78, reverted | top | 1 | 139.2 | 394.6 | 191.6 | 2,068 | 1,564 | 25 | 4 |
| 9bedb78, reverted | top | 2 | 176.3 | 453.7 | 223.4 | 2,068 | 1,564 | 25 | 4 |
| 9bedb78, reverted | bottom | 1 | 172.1 | 463.0 | 204.3 | 3,489 | 2,645 | 50 | 8 |
| 9bedb78, reverted | bottom | 2 | 151.6 | 407.5 | 180.7 | 3,489 | 2,645 | 50 | 8 |

TRELLIS_COMB counts the packed logic cells, one per LUT4 site, which the 80 %
budget of the full design counts. It fell from 2,769 to 2,057 on a top bus and
from 4,768 to 3,475 on a bottom bus. The flip-flop count rose at 78f4f92 with
the registers added on the mem paths and fell again as stages were merged.

At 0b9e58f the worst mem paths started at the block RAM of the write data FIFO,
whose output has 4.1 ns to 4.26 ns clock-to-output without its register. All
five block RAMs of a controller now use REGMODE OUTREG through
`hyperram_ram` (PDPW16KD), with the read latch and the output register
standing in for the FIFO's two fabric stages, and since 8a3674b no worst mem
path of these runs starts at a block RAM. The next limits were the planner's
group search and the response room, two carry chains a clock each (99ea7b4), then the
context push, the read beats into the FIFO data inputs and the trainer's
pattern beat into the sequencer multiplexer (d84d2f7), then the command FIFO's
second stage (30549d5). Each was registered or taken out.

At 73bb738 mem misses 200 MHz by 17 MHz on a top bus (183.0 MHz, seed 1) and
by 40 MHz on a bottom bus (160.4 MHz, seed 1), and seed-to-seed spread is up to
14 MHz. The worst paths at 002844e and 73bb738:

```
002844e top, seed 1 (183.5 MHz): trainer run compare into the best-run enables
  clk-to-q  0.40  0.40 Source unit.trainer.best_bus_width_TRELLIS_FF_Q_5.Q
  routing   1.51  1.91 Net eye_width[0]
  setup     0.00  5.45 Sink unit.trainer.best_bus_width_TRELLIS_FF_Q_1.CE
002844e top, seed 2 (177.6 MHz): controller port reset into its flip-flops
  clk-to-q  0.40  0.40 Source port_in_reset_TRELLIS_FF_Q.Q
  routing   4.95  5.34 Net port_in_reset
  setup     0.29  5.63 Sink unit.g_controller[0].controller.cmd_fifo...LSR
73bb738 top, seeds 1 and 2 (183.0 and 168.9 MHz): sequencer slot and CK logic,
  five LUT levels with the trainer's request, 5.47 ns and 5.92 ns
73bb738 bottom, seed 1 (160.4 MHz): read beat into the receiver, four LUT levels
  clk-to-q  0.40  0.40 Source unit.g_controller[1].controller.read_valid_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
  routing   2.00  2.40 Net unit.g_controller[1].controller.read_valid_TRELLIS_FF_DI_Q[2]
  setup     0.00  6.24 Sink unit.g_controller[1].controller.read_valid_..._TRELLIS_FF_Q_
73bb738 bottom, seed 2 (158.4 MHz): command head into the planner's take, six LUT levels
  clk-to-q  0.40  0.40 Source unit.g_controller[0].controller.cmd_head_TRELLIS_FF_Q_8.Q
  routing   2.61  3.01 Net unit.g_controller[0].controller.c_beats[7]
  setup     0.00  6.31 Sink unit.g_controller[0].controller.protocol_error_TRELLIS_FF_Q.DI
```

The trainer compare was taken out at 73bb738. A first version gave the compare
a state of its own, which added one clock to every delay step of the sweep,
and with it the reset case of the unit test failed: the mem reset in mid-traffic
then fell in another CK phase and six devices saw CS# rise while CK was high.
That version was not committed, and the compare now uses the width before its
increment in the update clock, so training keeps its clock count. The port
reset is one flip-flop, because Yosys merges the identical reset synchronizers
of every FIFO of the bus, and it drives the asynchronous reset of every
controller register. The sequencer (`hyperram_bus`) paths belong to the bus
unit and were not changed here.

Commit 9bedb78 then decoded the command head into flags as it was loaded and
kept a reading flag for the receiver. It took out both bottom-bus paths above
and raised seed 1 of the bottom bus to 172.1 MHz, but seed 2 fell to
151.6 MHz with the receiver's context pop now worst (6.60 ns, 5.36 ns of it
routing), the top bus fell to 139.2 MHz on seed 1 through a sequencer path
(7.19 ns), and the memories grew to 9,729 LUT4 and 1,814 CCU2C. It was
reverted at ae615ee, whose logic is that of 67a7f54, because neither bus
gained on its worse seed. The spread of these runs is as large as the changes
now in reach, so the next step needs more seeds per change or a floorplan
that keeps each controller beside its bus.

The crossing check (`scripts/check_crossings.py` with mem90 1.25 ns after mem)
passes on seed 1 of both buses at 73bb738: 126 crossing endpoints on the top
bus, worst at 60 % of its bound, and 251 on the bottom bus, worst at 79 %. The
FIFO pointers now cross as held copies, which are stable for two target clocks
before they are taken, so the period bound of the script is stricter than
they need.

## Decisions from flip-flops, 5c214ea to 64641e5

The full device gives back about a third of what a unit reaches alone, and the
eight controllers sit on opposite edges of the die, so this round cut every
mem decision down to a few LUT levels that start at flip-flops near their
loads. Each run read the worst path of `--detailed-timing-report`, and from
4d83da5 on also every endpoint over 5 ns in the report's net timings, and the
next commit fixed the logic behind them. Pin and port behaviour stays as
before: the unit test logs at every commit are those of 5c214ea, except that
from 4d83da5 the reset case checks one beat fewer on port 2, because the write
room can be seen a clock later, and from 9571b2e the Icarus run no longer
prints the register window's pending-count error before its reset. No
register, FIFO depth, width or clock count of a transaction changed, and
training keeps its clock count. CS_LOW_MAX takes a transaction's CS# low time
a clock after FINISH instead of in it.

The causes and fixes, in order:

- e1f21e7. At 5c214ea the accept enabled the request registers through the
  idle decode and the trainer's state (5.46 ns), the latency count came from
  the chosen device through a subtraction (5.38 ns), the receiver's beat flag
  ran into the commit registers (5.82 ns) and the trainer's 16-bit sample
  compare into its mismatch (6.22 ns). Once these moved, the owner's write
  beat through the requester multiplexer into the DQ registers was worst
  (5.26 ns). The sequencer now has a registered engaged flag, loads the owner
  on every idle clock, stages the owner's head beat and decides the pop and
  the boundary stop a slot ahead. The trainer registers its request and its
  misses, the receiver commits through a registered strobe, and the planner
  registers the room.
- 4d83da5. The trainer's run compares in UPDATE (5.44 ns) and its state
  decode into the wait and request enables (5.49 ns), the planner's take
  through the compares of the command head (5.53 ns) and the sequencer's CS#
  low maximum (5.05 ns) were worst. They now come from registers, the
  sequencer takes the request fields in START from the owner, who holds them,
  and its phase and stage are one-hot.
- 9571b2e. Both controllers of a bus and all their FIFOs were released by one
  flip-flop with 1,157 reset loads (5.36 ns at the LSR). Each port now
  releases its own logic from its abort flag and each FIFO its mem side from a
  flip-flop of its own, a clock after the reset bridge, and synthesis keeps
  every copy apart. The trainer's sample compare is split over two clocks
  inside the read drain, and the receiver sets each row start a clock before
  the position.
- 0cf45c3 and ec6b493. The abort flag alone still drove 338 resets (5.42 ns of
  routing on seed 2 of a bottom bus), and the sequencer's combinational busy
  flags and the pending-write count fed the planner and receiver. The planner
  and the receiver have their own copies of the flag, busy is registered, and
  the pending-write flag is set from the count of the clock.
- 81b6cf4, 56dbfad and cc95082. The planner's row search took its borrow from
  a carry chain into 9 enables (5.22 ns), and the planner's group size, its
  burst end, the latency slot count and the receiver's group size each put a
  carry chain in front of a multiplexer (5.07 ns, 5.13 ns, 5.21 ns, 5.18 ns).
  The searches keep the next remainder beside the current one, the sizes are
  registered in P_SIZE and R_SIZE and taken in the clock after, which the
  planner spent waiting before, and each device's latency slot count is a
  register.
- 7408e94 and 64641e5. The receiver's beat enables and the write FIFO's
  unread compare were left (5.38 ns, 5.31 ns). The receiver steps from a
  second copy of the beat flag, and the write FIFO reads its block at most
  every other clock from a single unread flag, which keeps up with one beat
  every other clock.

Every flag that stands for a live value has a simulation check that it equals
that value where it is used. The checks were seen to fail on changed copies
of the RTL, one change each: the limit judged a clock late, the early pop
without its limit term, the idle flag set a clock early (on its first form,
before it was inverted), the pending-write flag without the completion,
the first limit remainder, the wait flag, the handed-over count, a write FIFO
read every third clock, and the latency slot count. These copies were not
committed. The check of the trainer's edge limit did not fail with the limit
raised by two, because no eye of the unit tests is exactly two steps wide
around twice EDGE_MIN. Its rule, that the rounded-up half of a width w falls
short of m exactly when w is below 2m - 1, was checked for every w and m from
0 to 255 by enumeration outside the repository.

| Commit | Bus | Seed | mem (MHz) | mem90 (MHz) | px (MHz) | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD |
|---|---|---|---|---|---|---|---|---|---|
| 5c214ea, before | top | 1 | 171.7 | 408.2 | 191.5 | 2,106 | 1,563 | 25 | 4 |
| 5c214ea, before | top | 2 | 183.2 | 357.4 | 206.2 | 2,106 | 1,563 | 25 | 4 |
| 5c214ea, before | bottom | 1 | 160.7 | 362.3 | 198.0 | 3,438 | 2,642 | 50 | 8 |
| 5c214ea, before | bottom | 2 | 166.4 | 407.5 | 187.0 | 3,438 | 2,642 | 50 | 8 |
| e1f21e7 | top | 1 | 190.8 | 394.6 | 223.9 | 2,045 | 1,592 | 25 | 4 |
| e1f21e7 | top | 2 | 198.0 | 357.4 | 191.5 | 2,045 | 1,592 | 25 | 4 |
| e1f21e7 | bottom | 1 | 182.1 | 407.5 | 192.6 | 3,501 | 2,655 | 50 | 8 |
| e1f21e7 | bottom | 2 | 184.0 | 402.6 | 204.5 | 3,501 | 2,655 | 50 | 8 |
| 4d83da5 | top | 1 | 182.3 | 357.4 | 198.8 | 2,060 | 1,611 | 25 | 4 |
| 4d83da5 | top | 2 | 203.7 | 408.2 | 215.3 | 2,060 | 1,611 | 25 | 4 |
| 4d83da5 | bottom | 1 | 177.8 | 402.6 | 197.0 | 3,452 | 2,688 | 50 | 8 |
| 4d83da5 | bottom | 2 | 178.2 | 407.5 | 166.1 | 3,452 | 2,688 | 50 | 8 |
| 9571b2e | top | 1 | 204.7 | 453.7 | 224.7 | 2,048 | 1,728 | 25 | 4 |
| 9571b2e | top | 2 | 186.9 | 358.2 | 209.7 | 2,048 | 1,728 | 25 | 4 |
| 9571b2e | bottom | 1 | 199.4 | 365.0 | 208.5 | 3,475 | 2,838 | 50 | 8 |
| 9571b2e | bottom | 2 | 164.0 | 402.3 | 200.7 | 3,475 | 2,838 | 50 | 8 |
| 0cf45c3 | top | 1 | 227.8 | 394.6 | 194.9 | 2,038 | 1,730 | 25 | 4 |
| 0cf45c3 | top | 2 | 196.3 | 453.7 | 202.6 | 2,038 | 1,730 | 25 | 4 |
| 0cf45c3 | bottom | 1 | 180.5 | 468.2 | 193.5 | 3,485 | 2,842 | 50 | 8 |
| 0cf45c3 | bottom | 2 | 179.2 | 468.2 | 209.3 | 3,485 | 2,842 | 50 | 8 |
| ec6b493 | top | 1 | 219.9 | 358.2 | 213.5 | 2,033 | 1,731 | 25 | 4 |
| ec6b493 | top | 2 | 191.5 | 368.7 | 188.3 | 2,033 | 1,731 | 25 | 4 |
| ec6b493 | bottom | 1 | 201.8 | 407.5 | 197.9 | 3,474 | 2,844 | 50 | 8 |
| ec6b493 | bottom | 2 | 192.8 | 407.5 | 208.5 | 3,474 | 2,844 | 50 | 8 |
| 81b6cf4 | top | 1 | 213.5 | 358.2 | 190.2 | 2,084 | 1,761 | 25 | 4 |
| 81b6cf4 | top | 2 | 209.8 | 408.2 | 191.5 | 2,084 | 1,761 | 25 | 4 |
| 81b6cf4 | bottom | 1 | 201.2 | 402.6 | 194.8 | 3,587 | 2,904 | 50 | 8 |
| 81b6cf4 | bottom | 2 | 191.9 | 468.2 | 175.5 | 3,587 | 2,904 | 50 | 8 |
| 56dbfad | top | 1 | 192.4 | 394.0 | 216.8 | 2,093 | 1,766 | 25 | 4 |
| 56dbfad | top | 2 | 199.2 | 358.2 | 199.6 | 2,093 | 1,766 | 25 | 4 |
| 56dbfad | bottom | 1 | 193.1 | 468.2 | 212.7 | 3,570 | 2,914 | 50 | 8 |
| 56dbfad | bottom | 2 | 196.7 | 468.2 | 178.8 | 3,570 | 2,914 | 50 | 8 |
| cc95082 | top | 1 | 213.1 | 368.7 | 196.3 | 2,098 | 1,776 | 25 | 4 |
| cc95082 | top | 2 | 194.4 | 368.7 | 199.2 | 2,098 | 1,776 | 25 | 4 |
| cc95082 | bottom | 1 | 185.8 | 364.4 | 227.6 | 3,577 | 2,934 | 50 | 8 |
| cc95082 | bottom | 2 | 191.8 | 463.0 | 204.1 | 3,577 | 2,934 | 50 | 8 |
| 7408e94 | top | 1 | 209.8 | 358.2 | 211.3 | 2,102 | 1,776 | 25 | 4 |
| 7408e94 | top | 2 | 214.0 | 368.7 | 188.3 | 2,102 | 1,776 | 25 | 4 |
| 7408e94 | top | 3 | 230.8 | 357.4 | 208.9 | 2,102 | 1,776 | 25 | 4 |
| 7408e94 | bottom | 1 | 196.0 | 365.0 | 195.2 | 3,582 | 2,934 | 50 | 8 |
| 7408e94 | bottom | 2 | 188.5 | 468.2 | 168.5 | 3,582 | 2,934 | 50 | 8 |
| 7408e94 | bottom | 3 | 198.3 | 468.2 | 179.7 | 3,582 | 2,934 | 50 | 8 |
| 64641e5, after | top | 1 | 215.8 | 368.7 | 215.7 | 2,056 | 1,775 | 25 | 4 |
| 64641e5, after | top | 2 | 224.8 | 368.7 | 223.4 | 2,056 | 1,775 | 25 | 4 |
| 64641e5, after | top | 3 | 212.1 | 394.6 | 194.1 | 2,056 | 1,775 | 25 | 4 |
| 64641e5, after | bottom | 1 | 194.9 | 463.0 | 184.3 | 3,536 | 2,932 | 50 | 8 |
| 64641e5, after | bottom | 2 | 190.8 | 407.5 | 194.0 | 3,536 | 2,932 | 50 | 8 |
| 64641e5, after | bottom | 3 | 194.1 | 365.0 | 168.8 | 3,536 | 2,932 | 50 | 8 |
| 64641e5, after | top | 4 | 219.9 | 453.7 | 194.3 | 2,056 | 1,775 | 25 | 4 |
| 64641e5, after | top | 5 | 208.5 | 357.4 | 205.2 | 2,056 | 1,775 | 25 | 4 |
| 64641e5, after | bottom | 4 | 200.9 | 407.5 | 194.1 | 3,536 | 2,932 | 50 | 8 |
| 64641e5, after | bottom | 5 | 205.1 | 407.5 | 165.8 | 3,536 | 2,932 | 50 | 8 |

The sequencer and PHY alone (the netlists of `make ooc-hyperram-bus`, placed
and routed as above):

| Commit | Bus | Seed 1 mem (MHz) | Seed 2 mem (MHz) | Seed 3 mem (MHz) |
|---|---|---|---|---|
| 5c214ea, before | top | 179.3 | not run | not run |
| 5c214ea, before | bottom | 185.9 | not run | not run |
| e1f21e7 | top | 210.5 | 229.5 | not run |
| e1f21e7 | bottom | 189.2 | 195.2 | not run |
| 9571b2e | top | 246.1 | 203.5 | not run |
| 9571b2e | bottom | 228.8 | 230.2 | not run |
| 56dbfad, after | top | 214.4 | 244.0 | 231.0 |
| 56dbfad, after | bottom | 249.9 | 214.6 | 195.2 |

The sequencer, PHY and CK outputs did not change after 56dbfad. mem90 stays
above 230 MHz in every run, and the CK enable crossing from mem to the
falling edge of mem90 routed in 0.78 ns to 2.12 ns against 5 ns. The crossing
check (`scripts/check_crossings.py` with mem90 1.25 ns after mem) passes on
seed 1 of both buses at 56dbfad: 126 endpoints, worst at 49 % of its bound, and
251, worst at 59 %.

The spread between seeds of one netlist is still 10 MHz to 20 MHz, and a
change of a few LUTs moves the placement of a whole bus. A bottom bus at
64641e5 meets 200 MHz on seeds 4 and 5 and fails on seeds 1, 2 and 3 by
0.13 ns to 0.24 ns on one to four endpoints a seed, each time a different
one: the planner's room and reservation sum (5.10 ns to 5.15 ns,
from the command's beats through the reserve adder of a response FIFO), the
sequencer's DQ enables (5.24 ns) and the write FIFO's read enable from the
sequencer's pop. The first net of each of these paths takes 1.4 ns to 2.3 ns,
because both controllers, their 10 block RAMs and the sequencer by the pads
spread over about 25 by 45 tiles in these runs. Four changes tried after 64641e5 were not
kept, because none met 200 MHz on seeds 1 and 2 of both buses:

| Change after 64641e5 | Top bus, seeds 1 / 2 (MHz) | Bottom bus, seeds 1 / 2 / 3 (MHz) |
|---|---|---|
| reservation size registered as it is loaded | not run | 184.7 / 183.4 / 195.2 |
| tag room registered, one-hot channel select for the room | 216.0 / 192.6 | 186.1 / 190.6 / 193.4 |
| copy of the owner, taken on the accept, for the request fields and the write beat | 201.9 / 200.1 | 199.9 / 212.1 / 222.6 |
| the same with every FIFO's px side released from a flip-flop of its own | 219.2 / 189.7 | 200.9 / 199.8 / 194.2 |

The owner copy also ran seeds 4 and 5 of a bottom bus (190.8 and 188.2 MHz)
and seed 3 of a top bus (220.7 MHz), and the sequencer and PHY of a bottom bus
alone reached 208.5, 226.2 and 220.6 MHz on seeds 1 to 3 with it. On its
seed 2 of a bottom bus px fell to 144.3 MHz against 147 MHz, through the px
ends of the FIFOs, which all leave reset from one flip-flop (402 loads, 6.25 ns
of routing). Releasing them from flip-flops of their own cured that seed, but
it makes a port ready one px clock later after its reset, and it was not kept
with the rest. Each of these netlists meets 200 MHz on some seeds and not on
others, so the bottom bus needs margin of its own, not a better seed.

```
64641e5 bottom, seed 2 (190.8 MHz): sequencer DQ enables, 17 endpoints
  5.24 unit.phy.out_disable...CE
64641e5 bottom, seed 3 (194.1 MHz): reservation sum of a response FIFO
  clk-to-q  0.40  0.40 Source unit.g_controller[0].controller.p_beats...Q
  routing   2.08  2.47 Net ...c_grouped_..._CCU2C
  logic     0.18  2.65 ...response_fifo.reserve_end_CCU2C_S1_2_A0_LUT4_Z.F
  routing   0.89  3.54
  logic     0.35  3.90 ...response_fifo.reserve_end_CCU2C_S1_2$CCU2_COMB0.FCO
  routing   0.91  5.10 Net ...response_fifo.reserve_end[5]
```

### Logic

| Commit | LUT4 | CCU2C | LUT4 + 2 CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF | Block RAM |
|---|---|---|---|---|---|---|
| 5c214ea, before | 9,653 | 1,814 | 13,281 | 229 | 11,835 | 32 PDPW16KD |
| 0cf45c3 | 9,396 | 1,938 | 13,272 | 229 | 12,926 | 32 PDPW16KD |
| 64641e5, after | 9,702 | 1,930 | 13,562 | 229 | 13,286 | 32 PDPW16KD |

These are the whole `hyperram_top`, eight controllers with the register
window, flattened by `synth_ecp5`. The LUT sites grow by 2.1 %, most of it in
the planner's lookahead remainders (81b6cf4), and the flip-flops by 12 %, from
the staged beat, the copied samples, the registered compares and the reset
copies. The flip-flops do not count against the logic ceiling, but they raise
the full design from about 49,700 to about 51,200 of its 83,640 flip-flops.

## Checks run

The unit tests (`make test-hyperram`: basic, narrow-eye, CS# limit and reset
cases in Verilator, basic in Icarus, both planted faults caught) passed at
every commit listed above and at 67a7f54 and ae615ee. From e1f21e7 to 64641e5
they also ran the four cases and both pin faults against the project's
independent device model (`make test-hyperram-shared`), which passed, and
`make lint-hyperram` passed from 4d83da5 on (e1f21e7 fails it on the reset
term of its new checks). The planted fault P03 of the sequencer was caught at
81b6cf4. `make test-top-ci` at 64641e5 ran 6 of 11 scenarios clean with its
10 known misses and no other failure, in 8 minutes. Since 1cb8341 the Icarus
run fails when it prints an assertion error, which it did at 5c214ea for the
register window's pending counts before their reset, and a copy with that
version of the register window fails the target. The top-level testbench
(`make test-top-ci`) passed at 30549d5 and at 73bb738 with its 7 known misses
and no other failure, in 43 and 19 minutes on the loaded machine. A LUT RAM FIFO and a block RAM
FIFO with INPUT_STAGES 2 and two plain registers in front each passed 66,000
words in order, and the FIFO assertion fired with INPUT_STAGES 1 behind two
registers. The register window was compared with its previous version on
400,000 random clocks with 100,000 reads and showed no difference, and the same
comparison caught a planted fault in the write-versus-count rule. These FIFO
and register window runs used testbenches that are not in the repository.

## Not met and not checked

At 64641e5 a top bus meets 200 MHz on seeds 1 to 5 (215.8, 224.8, 212.1,
219.9 and 208.5 MHz) and the sequencer and PHY alone meet it on seeds 1 and 2
of both buses (seed 3 of a bottom bus gives 195.2 MHz, through the owner into
its busy flags), but a bottom bus misses it on seeds 1, 2 and 3 (194.9, 190.8 and
194.1 MHz) and meets it only on seeds 4 and 5 (200.9 and 205.1 MHz), as
described above. The full design
was not placed and routed with these units, so the placement estimate of
69 MHz on mem is not rechecked. Hold is met on every run above (nextpnr
printed no hold violation). The PHY's registers, its ODDRX1F, IDDRX1F and
DELAYF use and the CK enable path did not change, so the HyperRAM budgets in
the timing budgets document keep their arithmetic.

## Earlier runs

These runs, before the work above, used nextpnr's default placer and router,
so their figures differ from the table above by placement as well.

| Bus | Seed | mem (MHz) | mem90 (MHz) | px (MHz) |
|---|---|---|---|---|
| top, 1 device | 1 | 160.8 | 330.7 | 176.2 |
| top, 1 device | 2 | 166.6 | 469.9 | 168.5 |
| top, 1 device | 3 | 167.9 | 381.4 | 161.2 |
| bottom, 2 devices | 1 | 168.4 | 444.4 | 187.7 |
| bottom, 2 devices | 2 | 161.0 | 444.4 | 184.8 |
| bottom, 2 devices | 3 | 156.7 | 271.9 | 181.9 |

| Bus | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD |
|---|---|---|---|---|
| top, 1 device | 2,769 | 1,863 | 29 | 4 |
| bottom, 2 devices | 4,768 | 3,168 | 58 | 8 |

The whole `hyperram_top`, eight controllers with the register window, maps in
Yosys to 13,878 LUT4, 2,791 CCU2C, 232 TRELLIS_DPR16X4, 14,413 flip-flops and
32 DP16KD, with no multiplier. Per controller that is 1,735 LUT4 and 349 CCU2C,
about 2,430 LUT sites with the carry chains, against the estimate of 1,700. The
register window takes about 320 of them, the three response FIFOs about 470
and the training logic about 460 per bus.

mem misses 200 MHz on every seed. The best is 167.9 MHz on a top bus and
168.4 MHz on a bottom bus, the worst 156.7 MHz, so every seed leaves 0.3 ns to
0.7 ns at 150 MHz. px and mem90 pass on every seed.

### Worst paths

On a top bus the worst path is the block RAM of the write data FIFO into its
output register, with nothing between them:

```
clk-to-q  4.26  4.26 Source unit.g_controller[0].controller.write_fifo.mem.0.0.DOB13
routing   1.70  5.96 Net -> unit.g_controller[0].controller.write_fifo.out_data.M
setup     0.00  5.96
```

Yosys maps every DP16KD with REGMODE NOREG, and the Trellis timing gives that
output 4.1 ns to 4.26 ns, so any block RAM read in mem ends near 170 MHz
whatever follows it (seeds 2 and 3 of the top bus). The other worst paths are
control decisions of four to six LUT levels, where each hop costs about 1 ns of
routing: the planner's context push on seed 1 of the top bus (6.22 ns) and the
sequencer's driver enables on the bottom bus (5.94 ns to 6.38 ns).

The mem to mem90 transfer of the CK enable ends at a falling-edge register of
mem90, three quarters of a period after the mem edge. Its routed delay is
0.97 ns to 2.17 ns against 5 ns. nextpnr reports it as a cross-domain path and
does not check it.

### Changes that raised the figures

| Step | top mem (MHz) | bottom mem (MHz) |
|---|---|---|
| first version | 116.9 | not run |
| planning over several clocks, registered FIFO levels | 131.0 | not run |
| block RAM into output registers only | 141.4 | 146.7 (mem90 146.3) |
| PHY outputs and CK enable one register later | 161.4 | 150.6 |
| command head in a register | 161.8 | 155.8 |
| own command FIFO, one-hot capture taps, write beats popped early | 169.8 | 146.7 |
| slot outputs set on every clock, only the state waits for the grant | 169.1 | 164.3 |
| trainer's expected pair registered | 167.8 | 164.8 |
| arbitration from assigns, no part-selects of locals (final, seed 1) | 160.8 | 168.4 |

Each row is one seed-1 run, so rows differ by placement noise of a few MHz as
well as by the change.

The first version planned a whole transaction in one clock, with several carry
chains in series, and read the FIFO levels through Gray decoders and
subtractors in the same clock as the decision. The planner and the receiver now
take one chain per clock over the clocks that the bus spends on recovery,
command and latency, and every level is a register. The CK enable first went
through a falling-edge register straight into the ODDRX1F, half a period away,
and the placer kept that register near the sequencer (mem90 at 146 MHz). A
rising-edge mem90 register beside the pads now feeds the ODDRX1F a whole period
later, and the data outputs carry one more register to match. The capture
taps became one-hot selects of per-requester delay lines, and the sequencer
now sets the pins from its state on every clock, so that only its state waits
for the grant of the shared CK.

### Not met and not checked then

The 200 MHz target is missed by about 32 MHz. Reaching it needs the block RAM
output registers (a DP16KD instance with REGMODE OUTREG, which Yosys does not
infer) and another pipeline stage in the planner and the trainer. Neither was
tried. The full design was not placed with these units, so their timing at the
edges of the die is not known. The routed delay check of the crossings
(`scripts/check_crossings.py`) was not run on these reports.

The unit tests (`make test-hyperram`) passed in Verilator for the basic,
narrow-eye, CS# limit and reset cases and in Icarus for the basic case, and
both planted faults were caught. Against the project's independent device model
(`make test-hyperram-shared`) the top buses pass and the bottom buses fail,
because that model times each read byte from the previous CK half period and
so delays the data after a CK pause, which the shared bottom CK needs.
