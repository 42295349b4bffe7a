# Out-of-context timing of the host link and the control unit

The host link (`host_link`: RGMII, both MACs, ARP, IPv4 and UDP, delivery,
the record log port and run buffer, crop queue, eth registers and every
crossing to ctrl and px) and the control unit (`ctrl_unit`: register bus
master, five register crossings, global registers, flash master, clock
monitor) are synthesized and placed and routed alone, each clock a third
above its own: eth_tx and rgmii_rxc 167 MHz,
px 147 MHz, ctrl 67 MHz, and for the domain sides of the crossings word 133,
mem 200 and corr 107 MHz. IDDRX1F, ODDRX1F and DELAYF need pins, which an
out-of-context run has none of, so `tests/unit/eth/ooc_io.sv` puts fabric
flip-flops of the same clocking in their place. The I/O timing itself is in
the RGMII section of the external timing budgets.

The commands are the `ooc-eth` target of `mk/eth.mk`, two jobs at a time,
and `ooc-eth-seeds` runs the host link on seeds 1 to 3 side by side. Both use
the static placer and router2 of the full design since commit f7a99d4; the
runs of the sections after the next one used the heap placer and router1:

```
TMPDIR=/tmp yosys -q -l build/eth/ooc_host_link_yosys.log -p 'read_slang --top host_link tests/unit/eth/ooc_io.sv rtl/common/*.sv rtl/eth/*.sv rtl/ctrl/counter_bank.sv; synth_ecp5 -top host_link -json build/eth/ooc_host_link.json'
TMPDIR=/tmp yosys -q -l build/eth/ooc_ctrl_unit_yosys.log -p 'read_verilog -lib +/ecp5/cells_sim.v; read_slang -v <ecp5>/cells_bb.v --top ctrl_unit rtl/common/*.sv rtl/ctrl/*.sv; synth_ecp5 -top ctrl_unit -json build/eth/ooc_ctrl_unit.json'
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --router router2 \
    --json build/eth/ooc_host_link.json --pre-pack build/eth/ooc_host_link_clocks.py --detailed-timing-report \
    --report build/eth/ooc_host_link_report.json --seed 1 -l build/eth/ooc_host_link_nextpnr.log -q
(the same for ctrl_unit)
python3 scripts/check_timing.py build/eth/ooc_host_link_report.json --clocks rgmii_rxc,eth_tx_clk,px_clk,ctrl_clk
python3 scripts/check_timing.py build/eth/ooc_ctrl_unit_report.json --clocks ctrl_clk,word_clk,px_clk,mem_clk,corr_clk,eth_clk,eth_rx_clk
python3 scripts/check_crossings.py build/eth/ooc_host_link_report.json --list build/eth/ooc_host_link_crossings.txt
python3 scripts/check_crossings.py build/eth/ooc_ctrl_unit_report.json --list build/eth/ooc_ctrl_unit_crossings.txt
```

The clock files hold one `ctx.addClock("<net>", <MHz>)` line per clock.
Seeds 2 to 4 were run by hand with the same nextpnr command and `--seed`.

## Static placer and router2

The full device places with the static placer and routes with router2, so
the host link's out-of-context runs moved to them in this round. At the start
(commit 5c214ea) the static placer never legalised the host link: after
7,600 iterations the block RAM overlap stayed at 50 % and the run was
stopped, as in the round before. The run buffer and the crop ring each held
two 512-word blocks, one for each half of the addresses, with the same write
data, address and read enable nets and their outputs into the same select,
and the placer never pulled two such blocks apart. Each block now holds a
16-bit slice of every word instead, two words to a 36-bit entry, written
through the byte enables, so the blocks differ in their data nets. The
select of a word's lanes after the read takes the place of the bank select.
The first run after the change (run 1 below, with the DP16KD version of the
next paragraph) legalised with the block RAM overlap at 0 %, and so did every
run of the PDPW16KD version after it.

A first version of the change used DP16KD blocks with 18-bit ports. Yosys
reads DP16KD only as a black box from `cells_sim.v`, without its parameters,
so `read_slang` stopped on the parameter overrides in `lint-eth` and would
have stopped the full synthesis too. The PDPW16KD with byte enables keeps to
the cells that `cells_bb.v` declares.

Each run below fixed the paths that the previous run's reports named, on
seeds 1 to 3 (seed 1 alone for run 1).

| Run | eth_tx (MHz) | rgmii_rxc (MHz) | Paths named by the reports | Fix |
|---|---|---|---|---|
| 1 (DP16KD version) | 165.9 | 143.3 | receive byte valid into the clock enable of the 432-bit header; frame take into the reader's write pointer | header bytes enter a cycle late from one flop; the run's end added before the choice |
| 2 | 100.4 to 147.2 | 152.5 to 177.7 | frame builder state into the enable of the 464-bit prefix; the receive verdict into the event word; the delivery's capture into the refused run | prefix enable from two flops; the receive verdict held and both pushes registered and checked; the captured fields follow the offers in every waiting cycle |
| 3 | 139.2 to 155.2 | 182.7 to 192.7 | prefix reset inferred from the shifted-in zeros; the keep flag through an adder into the reader's pointers; the log port's status load and discard flag | the prefix turns instead of shifting; the pointer sums formed before the choice; the status loads on every pop, the discard flag kept beside its count |
| 4 | 146.2 to 162.9 | 172.3 to 187.0 | the skid buffer's ready into the prefix enable; the frame and body counters into the last flag; a taken frame's compare with sent_top | the enable from the skid buffer's next ready; the last byte and word flagged a byte ahead; the distance from sent_top in a cycle of its own |
| 5 | 137.7 to 160.2 | 166.9 to 183.8 | the delivery's 32-bit equality; the receive length check | the equality in bytes; the IP length plus 18 formed ahead |
| 6 (f7a99d4) | 148.9 to 154.4 | 195.2 to 231.1 | the prefix's constant bits reset through a LUT; the reader's head length through its end; the accept into the acknowledged number | the load from its own flop so the constant bits reset from it; the end of the head's region registered, with a skip held a cycle after a release; the acknowledged number on an enable of its own |
| 7 (f9655f3) | 149.6 to 152.7 | 189.5 to 228.7 | the prefix enable as a LUT of the load and the turn; the eth counter bank; the body word's zero fill | the frame starts on a request to the MAC and sends its first byte as the preamble ends, so the prefix needs no enable at all |
| 8 | 155.9 to 163.1 | 191.1 to 227.1 | the crop header's enable from the queue's valid; the prefix load by the frame kind; the log port's data queue ready | the crop header words taken by index; the prefix selected by flags of the kind; the data queue's room judged a clock late |
| 9 | 161.8 to 169.8 | 182.6 to 207.9 | the delivery's next send number adder; the status flag into the delivery's reset | the run's end added ahead of its take; the delivery halts from a flop |
| 10 (70c2e38) | 152.1 to 172.6 | 188.8 to 213.0 | the delivery's progress into the resend timer; the reader's skip | the progress flagged as JUDGE ends; a stale head found a cycle ahead |
| 11 | 138.8 to 168.8 | 186.4 to 209.7 | the delivery's outstanding compare; the value crossing's enable | the compare in bytes; the held value follows the source between transfers |
| 12 | 154.0 to 168.4 | 189.4 to 198.0 | the delivery's send number enable through the step decode | the moves of send_next set only for APPLY |
| 13 | 155.8 to 162.1 | 217.6 to 234.4 | the eth register read multiplexer, on all three seeds | the table read in two halves in the request cycle |
| 14 | 145.1 to 165.4 | 170.6 to 217.0 | the resend timer through the time-out; the crop queue's last beat; the receive event through the refusal capture | the time-out restart from a flop; the last beat flagged ahead |
| 15 (b10d7f7) | 144.2 to 179.4 | 198.2 to 216.8 | the refusal capture into the reader's stale flags (seed 1, 6.93 ns); the frame builder's pop into the reader's reading flag (seed 2, 6.26 ns) | the refused run marked stale from a flop a cycle later |
| 16 | 165.9 to 172.7 | 199.3 to 210.4 | the held event's kind into the enable of the host address (seed 2, 6.03 ns) | the kind judged as the event enters the holding register |
| 17 (45771b7) | 158.2 to 181.1 | 186.0 to 210.9 | the frame builder's take into the reset of the IP length (seed 3, 6.32 ns) | the lengths formed from the kind flags, without registers |
| 18 (not kept) | 155.9 to 175.4 | 204.0 to 215.8 | the held event's kind into the ARP address (seed 1, 6.41 ns); the delivery's run length into its fit (seed 3) | none; it met eth_tx on one seed where 45771b7 met it on two, so 45771b7 stays |

The fixes that change timing inside the unit: a transmit frame now asks the
MAC to start and sends its first byte as the preamble ends, so the builder
waits in LOAD during the preamble instead of stalling in the prefix, and the
frame leaves the MAC as before. A received request or event is pushed a
cycle later. A taken frame moves sent_top four cycles later instead of three.
The delivery halts a cycle after the log's numbers go, restarts a cycle
after a time-out expires, and the reader skips a stale head a cycle later
after a release and marks a refused run stale a cycle after the refusal is
taken. A register read answers in the same cycle as before.

Router2 is what costs the unit its margin. On the placement of run 7, seed 1,
router1 reaches what the placement estimate promises and more, router2 does
not, and the heap placer with router2 is as slow:

```
Info: Max frequency for clock 'eth_tx_clk': 157.85 MHz (FAIL at 167.00 MHz)    placement estimate
Info: Max frequency for clock 'eth_tx_clk': 182.58 MHz (PASS at 167.00 MHz)    static, router1
ERROR: Max frequency for clock 'eth_tx_clk': 149.57 MHz (FAIL at 167.00 MHz)   static, router2
ERROR: Max frequency for clock 'eth_tx_clk': 156.25 MHz (FAIL at 167.00 MHz)   heap, router2
```

The worst paths of the later runs have 0.6 to 1.3 ns of logic and 4.8 to
6.1 ns of routing, with single hops of 2 to 4 ns. Each run's fix removed
its paths, and the next placement found others of the same length in
another block, so the spread between seeds (up to 30 MHz on one netlist) is
larger than what a fix gains.

### Result at commit 45771b7

rgmii_rxc, px and ctrl are met on seeds 1 to 3. eth_tx is met on seeds 1 and
2 and missed on seed 3 by 1.4 ns, so the target of 167 MHz on three seeds is
not reached.

| Seed | eth_tx, 167 MHz | rgmii_rxc, 167 MHz | px, 147 MHz | ctrl, 67 MHz |
|---|---|---|---|---|
| 1 | 181.1 MHz | 200.4 MHz | 168.5 MHz | 210.0 MHz |
| 2 | 170.7 MHz | 186.0 MHz | 187.7 MHz | 233.3 MHz |
| 3 | 158.2 MHz, missed | 210.9 MHz | 169.0 MHz | 246.6 MHz |

```
Info: Max frequency for clock 'eth_tx_clk': 181.09 MHz (PASS at 167.00 MHz)    seed 1
Info: Max frequency for clock  'rgmii_rxc': 200.36 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock     'px_clk': 168.49 MHz (PASS at 147.02 MHz)
Info:     Total LUT4s:      4939/83640     5%
Info:         logic LUTs:   3263/83640     3%
Info:         carry LUTs:    944/83640     1%
Info:      Total DFFs:      4599/83640     5%
Info: 	        TRELLIS_COMB:    5245/  83640     6%
check_crossings: 303 crossing endpoints, 303 bounded, worst at 33 % of its bound   (seeds 2 and 3, 32 % on seed 1)
```

The miss on seed 3 is the frame builder's take of a frame into the
synchronous reset that Yosys infers for the constant bits of the IP length:
four LUTs from the state with routes of 1.2 to 1.8 ns. The misses of the
runs before lay in the delivery and the log reader on eth_tx, where the
capture of an event or a refusal, the reader's head and the frame builder's
pops meet. No run of this round met eth_tx on all three seeds; runs 12, 16
and 17 met it on two. `scripts/check_timing.py --log` found no hold
violation in the three logs of 45771b7.

Router2's timing-driven ripup (`--tmg-ripup`) closes the gap on the same
netlists and seeds. It was run on the seeds that the reports of b10d7f7 and
45771b7 showed limited by routing, not logic. It changes nothing where timing
already passes (seed 3 of b10d7f7, and seed 1 of the link receiver at
3ce952b, came out identical), and on every failing seed it met eth_tx:

| Commit, seed | eth_tx, router2 | eth_tx, router2 with `--tmg-ripup` | rgmii_rxc and px with `--tmg-ripup` |
|---|---|---|---|
| b10d7f7, 1 | 144.2 MHz | 171.0 MHz | 196.0 and 170.8 MHz |
| b10d7f7, 2 | 159.6 MHz | 177.2 MHz | 215.1 and 161.1 MHz |
| b10d7f7, 3 | 179.4 MHz | 179.4 MHz | 198.2 and 184.7 MHz |
| 45771b7, 3 | 158.2 MHz | 181.1 MHz | 210.1 and 173.8 MHz |

With the option, 45771b7 therefore meets every clock on seeds 1 to 3 (seeds
1 and 2 met without it). The router took 9 to 10 s with the option and 12 to
13 s without. The `ooc-eth` targets keep the flags of the full design, which
does not use the option, so `ooc-eth-seeds` still misses on seed 3.

The control unit, whose sources this round did not change, was placed and
routed again with the new flags (seed 1, the sources of 45771b7): ctrl 121.5 MHz, and the domain
sides of its crossings word 204.3, px 207.9, mem 241.2, corr 184.3, eth_tx
190.7 and eth_rx 705.7 MHz, with 416 crossing endpoints bounded, the worst at
35 %.

| Host link, out-of-context synthesis | 5c214ea (start) | 45771b7 |
|---|---|---|
| LUT4 | 3,233 | 3,263 |
| CCU2C | 476 | 472 |
| LUT4 + 2 x CCU2C | 4,185 | 4,207 |
| LUT RAM (DPR16X4) | 122 | 122 |
| FF | 4,428 | 4,599 |
| Block RAM | 4 PDPW16KD | 4 PDPW16KD |
| TRELLIS_COMB after packing | 5,227 | 5,245 |

The LUT sites grew by 22 (0.5 %) and the flip-flops by 171 (3.9 %), most of
them the register table's second half (32), the next run's end (32), the
reader's region end (11), the taken frame's distance (22), the IP length
ahead (17) and the flags of this round.

What failed or went unchecked. The planted port fault of `test-eth-bad` (a
log port that passes on the answers owed from before an eth reset) passed the
testbench once on the timing of run 9, because the owed answers then reached
the eth side before it had asked for a new run, and the reader dropped them
as unasked. The eth reset case now holds the log's answers until a new run
is asked for, and checks that the port's count of owed answers returns to
zero; the fault is caught again. The full design was not placed with this
host link. The heap placer and router1 were run only on the netlist of run 7,
as a comparison. The RGMII I/O cells were not touched, so the RGMII section
of the external timing budgets still holds as written; it was read, not
rerun.

## Smaller host link and record log

The whole design packed into 96 % of the logic cells, so the host link and
the record log were cut without dropping a function. Both were synthesized
and placed alone at commit f61d85c. The host link ran through `ooc-eth`'s
Yosys step and then by hand through nextpnr, and the record log ran by hand:

```
TMPDIR=/tmp yosys -q -p 'read_slang --top record_log rtl/px/record_log.sv; synth_ecp5 -top record_log -json record_log.json; tee -o record_log.stat stat'
echo 'ctx.addClock("clk", 147)' > clocks.py
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --router router2 \
    --json record_log.json --pre-pack clocks.py --report report.json --detailed-timing-report --seed <1 or 2>
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer heap --json build/eth/ooc_host_link.json \
    --pre-pack build/eth/ooc_host_link_clocks.py --detailed-timing-report --report report.json --seed 1
```

In the host link most of the saving is LUT RAM. The log's numbers, the
acknowledged number and the engine's addresses were copied through
dual-clock FIFOs 80 to 96 bits wide, and LUT RAM is built four bits wide
whatever the depth. They now cross as a held register with request and
acknowledge toggles. Run requests and register requests and responses move
one at a time, so they cross the same way. The delivery compares the log's
own numbers in 22 bits.

The record log kept record numbers in 32 bits everywhere, took the readable
end as the minimum of four 32-bit done pointers and kept a 32-bit first
record for every run in flight. Numbers inside the log now keep 22 bits. The
readable end steps over completed records with a count per device, the log
entries are counted from the readable end's entry, and delivery and arrival
numbers keep 8 bits. The first placement gave 129.7 MHz, with a 5-bit
subtract, an 18-bit add, a compare and a select in one clock. Seven paths
were then registered (the commit of 383363e lists them) for 147.25 MHz on
seed 1.

| | Before, commit 0b9e58f | After, commit f61d85c |
|---|---|---|
| Host link LUT4, CCU2C | 3,286, 487 | 3,185, 476 |
| Host link LUT RAM (DPR16X4) | 184 | 76 |
| Host link FF | 3,986 | 4,764 |
| Host link TRELLIS_COMB | 5,670 | 4,903 |
| Record log LUT4, CCU2C | 2,638, 636 | 1,398, 454 |
| Record log LUT RAM (DPR16X4) | 34 | 28 |
| Record log FF | 2,402 | 1,200 |
| Record log TRELLIS_COMB | 4,378 (packed only) | 2,764 |
| Record log block RAM | 17 DP16KD | 17 DP16KD |

LUT4 plus two per CCU2C, the measure of the requirements' estimate, is 4,137
for the host link (from 4,260) and 2,306 for the record log (from 3,910).

```
Info: Max frequency for clock 'clk': 147.25 MHz (PASS at 147.02 MHz)       record log, seed 1
ERROR: Max frequency for clock 'clk': 143.76 MHz (FAIL at 147.02 MHz)      record log, seed 2
Info: Max frequency for clock 'eth_tx_clk': 181.46 MHz (PASS at 167.00 MHz)   host link, heap, seed 1
Info: Max frequency for clock  'rgmii_rxc': 203.13 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock     'px_clk': 178.83 MHz (PASS at 147.02 MHz)
Info: Max frequency for clock   'ctrl_clk': 206.61 MHz (PASS at 67.00 MHz)
check_crossings: 479 crossing endpoints, 479 bounded, worst at 30 % of its bound
```

The register requests and responses went back to their 4-deep dual-clock
FIFOs at commit 2177aba, because crossing them one at a time broke the
top-level resets scenario. That host link, run the same way on seed 1:

```
Info: Max frequency for clock 'eth_tx_clk': 180.54 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock  'rgmii_rxc': 197.32 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock     'px_clk': 190.26 MHz (PASS at 147.02 MHz)
Info: Max frequency for clock   'ctrl_clk': 225.84 MHz (PASS at 67.00 MHz)
check_crossings: 303 crossing endpoints, 303 bounded, worst at 31 % of its bound
```

| Host link | Commit 0b9e58f | Commit f61d85c | Commit 2177aba |
|---|---|---|---|
| LUT4, CCU2C | 3,286, 487 | 3,185, 476 | 3,213, 476 |
| LUT RAM (DPR16X4) | 184 | 76 | 122 |
| TRELLIS_COMB | 5,670 | 4,903 | 5,207 |

LUT4 plus two per CCU2C is then 4,165, about 4 % above the 4,000 aimed at.

What failed. The static placer never legalized the host link: after 8,900
iterations (19 minutes) the block RAM overlap stayed at 50 %, and the run
was stopped. With the heap placer and router2 the host link missed eth_tx
(135.2 MHz) and rgmii_rxc (141.8 MHz), on routes of 3.4 to 3.7 ns from the
frame builder's state to its 464-bit prefix register and from the event
FIFO's write to its pointer. The host link of commit 0b9e58f behaves the same
way under router2 (eth_tx 134.9 MHz, rgmii_rxc 165.8 MHz), so the cause is
the router and these high-fanout nets, not the cut. The full-design flow
routes with router2, so these nets need splitting before a full run can meet
eth_tx. `ooc-eth` therefore still uses the heap placer and nextpnr's default
router. The record log misses 147 MHz by 3.3 MHz on seed 2. The control
unit, seeds 2 to 4 of the host link and seeds 3 and 4 of the record log were
not run.

## Result

The host link now reads its records from the record log in HyperRAM. Every
clock is met on seeds 1 to 4 with the host link of commit 11910cc, the RTL of
this record. Seed 1 is the target's default.

| Seed | eth_tx, 167 MHz | rgmii_rxc, 167 MHz | px, 147 MHz | ctrl, 67 MHz |
|---|---|---|---|---|
| 1 | 184.5 MHz | 200.2 MHz | 192.0 MHz | 294.1 MHz |
| 2 | 177.6 MHz | 177.2 MHz | 194.0 MHz | 240.3 MHz |
| 3 | 172.2 MHz | 169.2 MHz | 184.6 MHz | 263.6 MHz |
| 4 | 180.8 MHz | 167.3 MHz | 193.7 MHz | 250.6 MHz |

rgmii_rxc runs only the receive MAC and packet decoder, which did not change.
Its spread from 167.3 to 200.2 MHz comes from placement alone, and seed 4
clears its target by 0.3 MHz.

```
check_crossings: 67 crossing endpoints, 67 bounded, worst at 30 % of its bound   (seed 1)
check_crossings: 67 crossing endpoints, 67 bounded, worst at 25 % of its bound   (seed 2)
check_crossings: 67 crossing endpoints, 67 bounded, worst at 25 % of its bound   (seed 3)
check_crossings: 67 crossing endpoints, 67 bounded, worst at 26 % of its bound   (seed 4)
```

The four FIFOs of the log port replace the store's two, which adds 16
crossing endpoints to the 51 of the store-fed host link.

The control unit was not run again, because none of its sources changed and
make found its report up to date. Its figures are those of commit 53b6d9c:
ctrl at 149.1 MHz and the domain sides of its crossings at 206.0 (word), 200.5
(px), 203.9 (mem), 264.0 (corr), 242.0 (eth_tx) and 733.1 MHz (eth_rx, the
clock monitor only), with 416 crossing endpoints bounded, the worst at 36 %.

| Seed 1 | Store-fed, commit 1254cd1 | Log-fed, commit 11910cc |
|---|---|---|
| eth_tx, 167 MHz | 178.5 MHz | 184.5 MHz |
| rgmii_rxc, 167 MHz | 202.4 MHz | 200.2 MHz |
| px, 147 MHz | 172.7 MHz | 192.0 MHz |
| ctrl, 67 MHz | 247.8 MHz | 294.1 MHz |
| LUT4, carry cells | 3,227, 480 | 3,286, 487 |
| FF | 3,600 | 3,986 |
| LUT RAM | 149 | 184 |
| Block RAM | 18 | 4 |

## Utilisation

```
host_link   TRELLIS_COMB: 5670/83640  TRELLIS_FF: 3986/83640  TRELLIS_RAMW: 184/10455  DP16KD: 4/208
ctrl_unit   TRELLIS_COMB: 1840/83640  TRELLIS_FF: 1775/83640  TRELLIS_RAMW:   8/10455  USRMCLK: 1/1
```

| Block | LUT4 | Carry cells | FF | LUT RAM | Block RAM |
|---|---|---|---|---|---|
| frame_tx | 886 | 65 | 937 | | |
| packet_rx | 312 | 73 | 739 | | |
| delivery | 376 | 154 | 309 | | |
| log_port (four crossings to the log) | 181 | 28 | 358 | 51 | |
| log_reader (run queue and buffer) | 283 | 44 | 254 | 16 | 2 PDPW16KD |
| eth_regs (counters, MDIO, receive delay) | 793 | 62 | 484 | 8 | |
| crop_queue | 228 | 46 | 228 | 14 | 2 PDPW16KD |
| mac_rx, mac_tx, skid buffer | 301 | 19 | 141 | | |
| host_link, flat | 3,286 | 487 | 3,986 | 184 | 4 |
| reg_master | 410 | 8 | 149 | | |
| global_regs with the flash master | 545 | 53 | 493 | 8 | |
| ctrl_unit, flat | 1,468 | 121 | 1,775 | 8 | |

The blocks come from separate syntheses and add up to more than the flat runs.
Together the two units take 4,754 LUT4 and 608 carry cells, against the
requirements' estimate of 4,500 LUTs for the MAC, register bus and streamer.
The five register crossings alone hold 390 bits. Of the 4 block RAMs, 2 are
the run buffer and 2 the crop ring, well inside the unit's 10. The record
store and its 16 block RAMs are gone, and the record staging that the sizing
budgets apart now sits in the record log on the px side.

## Runs that decided something

### Log-fed host link

The first run of the log-fed host link missed eth_tx on seed 1. Each row
below is one run, with the worst eth_tx path that it reported, and the fix
for that path came before the next row. Seeds 2 to 4 were added once seed 1
passed with some margin.

| Run | Worst eth_tx path | eth_tx, seed 1 | Seeds 2, 3, 4 |
|---|---|---|---|
| 1 | run length of the answer in hand, compared with the beat count, into the run buffer's write enable | 153.0 MHz | |
| 2 | run length of the next request: a 32-bit compare of the log's end with the run limit, then the room | 168.1 MHz | |
| 3 | frame builder's word ready through the last-word test into the release of the run | 162.3 MHz | |
| 4 | signed compare of a taken frame's end with sent_top | 160.9 MHz | |
| 5 | crop ring read, inferred block RAM at 4.26 ns clock-to-output (seed 2), room from two subtracts (seed 3) | 174.0 MHz | 163.9, 165.1, 170.3 MHz |
| 6 | none over | 181.2 MHz | 175.8, 178.4, 175.8 MHz |
| 7 | request queue's ready through the take into the run queue, 4.95 ns of routing (seed 2) | 177.1 MHz | 164.4, 180.9, 176.8 MHz |
| 8 | none over | 184.5 MHz | 177.6, 172.2, 180.8 MHz |

The fixes, in run order: the answer length guard left the write enable and
became a simulation assertion, because only a log that breaks its own rule
could trip it. The run length is found in two registered steps, the high bits
of the remaining count tested apart from the low six. A sent run is released a
cycle after its last word. A taken frame moves sent_top three cycles later.
The room is one subtract, whose top bit flips to add the buffer size, and the
crop ring and run buffer were moved to PDPW16KD blocks with their output
register, shared through `block_ram`. Run 7 followed a change that Icarus
needed in the generate blocks of those banks. It left the logic as it was but
changed the netlist, and seed 2 then placed the request queue far from the
run queue. A run is now offered only into room of the request queue seen a
cycle earlier, so every offer is taken and the queue's ready no longer reaches
the run queue in the same cycle.

```
Info: Max frequency for clock 'eth_tx_clk': 153.02 MHz (FAIL at 167.00 MHz)    first run, seed 1
Info: Max frequency for clock 'eth_tx_clk': 164.39 MHz (FAIL at 167.00 MHz)    run 7, seed 2
Info: Max frequency for clock 'eth_tx_clk': 184.50 MHz (PASS at 167.00 MHz)    final, seed 1
```

### Store-fed host link

The first complete run, before any pipelining, met none of the fast clocks.

| Clock | First run, seed 1 | Final, seed 1 |
|---|---|---|
| eth_tx, 167 MHz | 72.5 MHz | 178.5 MHz |
| rgmii_rxc, 167 MHz | 92.1 MHz | 202.4 MHz |
| px, 147 MHz | 86.3 MHz | 172.7 MHz |
| ctrl, 67 MHz, control unit | 122.8 MHz | 149.1 MHz |

On eth_tx the delivery arithmetic (32-bit differences and compares) fed the
frame builder's choice of frame and came back into the event queue's read
side in one cycle. Delivery now offers the next frame from registers, compares
numbers by the sign of one difference, handles an acknowledge in three
registered steps while no frame is offered, and takes the count of a frame with
the take. The frame builder registers the requests in IDLE, chooses in one
step and takes in the next, sets lengths without adders and folds the IPv4
checksum over four cycles. A two-entry skid buffer keeps the MAC's ready away
from the builder, and the MAC folds each byte into the CRC one cycle after
sending it. Events wait in a holding register after their queue.

On rgmii_rxc the header checks, the frame-length check and the push into both
queues ran in one cycle. The header is now checked in two registered steps
while it is complete and stable, the length at the frame's end, and the room of
both queues a cycle early, which is safe because only this side fills them.

On px, and later on eth_tx, the worst paths ran inside the shared dual-clock
FIFO in block RAM: its write ready and its block RAM read enable are worked out
in the same cycle from the Gray-to-binary value of the synchronized pointer.
Seed 2 gave 142 MHz on px and seed 1 139.6 MHz on eth_tx from these paths. The
crop queue now keeps its own block RAM and passes only whole-crop positions
through two small dual-clock FIFOs of the shared kind, so no block RAM enable
waits on a pointer.

The record store's read side missed on some seeds by the block RAM's own
clock-to-output, 4.26 ns without its output register, plus up to 2 ns of
routing from blocks placed far apart (160.1 MHz on seed 2). Yosys never uses
the output register of an inferred block RAM. An instantiated DP16KD with its
output register met all four seeds, but the full-design flow cannot elaborate
it: read_slang takes the vendor cells' parameters from `cells_bb.v`, which has
no DP16KD. The store therefore instantiates PDPW16KD, which `cells_bb.v`
declares, with REGMODE OUTREG (0.74 ns clock-to-output), and selects the bank
one cycle later.

## Not checked

- The host link was timed alone. It is not yet connected to `px_memory` in
  `d2d_top`, so no full-design placement includes the log port.

- The DDR and delay cells are stand-ins here. The RGMII input and output
  timing, including the open hold item on receive, is not part of these runs.
- Hold: nextpnr prints a hold line only when it finds a violation, and
  `scripts/check_timing.py --log` found none in the three logs of 45771b7.
- The PDPW16KD pin use (36-bit write and read ports, read address on ADR13 to
  ADR5, and since this round the byte enables BE0 to BE3 choosing the 9-bit
  lanes of a two-word entry) follows the cell's own ports. It was checked in
  simulation against the project's models only (the unit test's and the
  top-level testbench's), not on a board.
