# Fourth place and route: global networks, merged resets and router1

The third round placed the whole design at 74 % of the logic cells but
router2 never finished. This round found three causes in the netlist and the
tools, fixed the first two in the design, and routed the whole design for the
first time at this size with router1. Every run below used
`--timing-allow-fail` to get its figures, which a release run will not.

```
make synth                           # Yosys 0.69 synth_ecp5
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/d2d_top.lpf \
    --json d2d_top.json --pre-place constraints/d2d_floorplan.py \
    --placer static --router router1 --seed N --report report.json \
    --detailed-timing-report --timing-allow-fail
```

## Cause 1: a block RAM clock on general routing

nextpnr's log of every earlier run lists eight clocks on globals 0 to 7 and
no line for corr_clk:

```
Info:     routing clock net $glbnet$word_clk using global 0
Info:     routing clock net $glbnet$rgmii_rxc$TRELLIS_IO_IN using global 1
...
Info:     routing clock net $glbnet$ctrl_clk using global 7
```

Only globals 0 to 7 reach block RAM clocks and other fabric inputs, and
nextpnr gives each buffer the lowest free global, its own buffers first and
then the rest in the reverse order of their names. ctrl_clk, mem90_clk and
rgmii_rxc, which need no fabric global, had taken three of the eight, so
corr_clk, with 20 block RAMs and 7,280 flip-flops, got no global and was left
to the general router. The first attempt to fix it, buffers of the design's
own on the six clocks with block RAMs, made it worse: nextpnr's three buffers
came first and mem_clk, eth_tx_clk and corr_clk all lost their globals.

The fix puts all eleven global nets on buffers in the clock generator, named
`global_00_ctrl` to `global_10_px` so that the eight with fabric loads come
first (clock and reset plan, Global networks). `check_timing.py --globals`
now fails a run whose log does not show each of them on a global, and is seen
to fail on a log without mem_clk's line. Seed 1 of 00756a9:

```
Info:     routing clock net px_clk using global 0
Info:     routing clock net px_rst using global 1
Info:     routing clock net px_keep_rst using global 2
Info:     routing clock net mem_clk using global 3
...
Info:     routing clock net ctrl_clk using global 10
```

## Cause 2: resets and register buses that span the die

The nets with the most loads, counted on the placed netlist of the third
round, were resets that synthesis had merged across units:

| Net | Loads | Spread |
|---|---|---|
| px_rst | 5,302 LSR and 162 LUT inputs | every px unit |
| memories.port_in_reset[0] | 4,753 LSR | the port resets of all eight controllers, merged into one |
| memories.pins_rst | 1,786 LSR | all six buses, top and bottom edges |
| mem_stage_rst (an OR of px_rst and one mem reset synchronizer) | 1,608 LSR | all eight memory stages |
| memories.unit_rst | 1,444 LSR | all six buses |
| px_rb_addr[3] | 636 LUT inputs | every px unit's register decode |

px_rst and px_keep_rst now drive globals. Every reset synchronizer is kept as
its own flip-flops (`(* keep *)` on its process), so each controller resets
from its own FIFOs' synchronizers. Each bus has its own copies of the pin
and unit resets, each memory stage its own mem reset synchronizer and each px
unit (scheduler, pipeline, merge) its own register bus stage. The packed
design grew from 61,648 to 61,659 logic cells.

## Cause 3: router2 does not converge

With causes 1 and 2 fixed, router2 still stopped short on every setting tried.
Its overuse fell for 20 to 40 passes and then rose without bound. The
remaining overuse sat in one area of about 25 by 30 tiles west of the middle
of the die, where the extraction, compare, registration, the register
windows and the control unit meet (`--router2-heatmap`).

| Run (00756a9, seed 1) | Lowest overused wires (pass) | Then |
|---|---|---|
| router2, default settings | 2,678 (19) | rising, stopped at pass 26 |
| bounding box margin 12 tiles, congestion factor 1.4 | 1,114 (28) | rising, stopped at 47 |
| margin 12, factor 1.4, alternate weights | 442 (43) | rising, stopped at 72 |
| margin 16, factor 1.2, alternate weights | 562 (37) | rising, stopped at 68 |
| router1 | routed | 1,060 s |

The router2 settings were written into the settings block of a copy of the
synthesized JSON, because the command line offers no option for them, and are
not kept in the flow. Runs that routed a placement written
by `--write` and read back with `--no-place` failed arcs inside a single
tile with the default margin, on this design and on a small test design, so
those runs are not in the table.

## Routed result of 00756a9, seed 1

| Clock | Constraint | Achieved |
|---|---|---|
| px | 110 MHz | 88.01 MHz, misses |
| mem | 150 MHz | 98.65 MHz, misses |
| eth_tx | 125 MHz | 120.61 MHz, misses |
| rgmii_clk | 125 MHz | 120.26 MHz, misses |
| corr | 80 MHz | 106.77 MHz |
| word | 100 MHz | 154.34 MHz |
| ctrl | 50 MHz | 69.99 MHz |
| mem90 | 150 MHz | 248.88 MHz |
| osc_global | 25 MHz | 386.55 MHz |

The log has no hold violation line, so hold is met on this run. The crossing
check passes on the routed delays:

```
check_crossings: 2612 crossing endpoints, 1871 bounded, worst at 59 % of its bound
```

The critical paths named the next fixes:

| Clock | Path | Delay, routing | Fix in the next run |
|---|---|---|---|
| px | the stream stage's slot through the readies of all eight write stages into the write path's order pointer | 11.36 ns, 9.38 ns | each command and write ready registered a second time beside the scheduler, with the controllers' FIFOs lowering ready three entries early (fd5e73c) |
| mem | the mem port stage's address through the register window's LUT RAMs and counters into its read data | 10.14 ns, 8.47 ns | the request registered beside the window (a5bb291) |
| eth_tx | the eth port stage's address through the counter decode into the counter bank | 8.29 ns, 5.61 ns | the same (a5bb291) |
| rgmii_clk | the receive length through a carry chain into the length check | 8.32 ns, 5.74 ns | none yet |

## Cause 4: small control sets stop the legaliser

After the unit timing rounds were merged (a5bb291), the static placer's
strict legalisation ran for more than 40 minutes on each of seeds 1 to 4, and
on seed 1 of 8b0eddb, and the runs were stopped; the heap placer with no
placement timeout had not finished either. The 00756a9 netlist had legalised
seed 1 in a few minutes but not seeds 2 and 3. A flip-flop pair of a slice
shares its clock, LSR and clock enable, and synth_ecp5 drives LSR from the
logic of every synchronous set or reset, so each such condition becomes an
LSR net of its own, often of one flip-flop. Counted on the synthesized
netlists:

| Netlist | Flip-flops | LSR nets | LSR nets under 8 flip-flops | Control sets | Control sets under 4 flip-flops |
|---|---|---|---|---|---|
| 5c214ea | 49,846 | 315 | 234 | 2,281 | 900 |
| 00756a9 | 50,367 | 446 | 240 | 2,405 | 893 |
| a5bb291 | 52,660 | 563 | 329 | 2,592 | 1,023 |
| a5bb291, no synchronous set or reset on LSR | 52,644 | 219 | 68 | 2,068 | 679 |

The flow now replaces the flip-flop step of synth_ecp5 with one that maps no
synchronous set or reset, so the condition goes into the LUT in front of the
flip-flop. That costs 1,895 LUT4 and 7 CCU2C (37,390 to 39,285 LUT4 at
a5bb291). Seeds 1 and 2 of that netlist legalised in about 8 minutes.

## Routed runs after the fixes

Every run below placed with the static placer, routed with router1 in 950 to
1,200 s, had no hold violation line, and put all eleven global nets on
globals. The a5bb291 runs used the synthesis without synchronous LSR of
cb7a47f.

| Commit, seed | px | mem | eth_tx | rgmii_clk | corr | word | ctrl | mem90 | Crossings |
|---|---|---|---|---|---|---|---|---|---|
| 00756a9, 1 | 88.01 | 98.65 | 120.61 | 120.26 | 106.77 | 154.34 | 69.99 | 248.88 | pass, worst 59 % |
| a5bb291, 1 | 72.26 | 104.13 | 116.92 | 203.05 | 121.57 | 142.90 | 105.24 | 249.88 | fail: corr and word into ctrl through logic |
| a5bb291, 2 | 84.42 | 98.21 | 115.09 | 175.81 | 113.25 | 160.05 | 94.63 | 186.92 | fail: word into ctrl through logic |
| a71701b, 2 | 79.20 | 95.13 | 117.95 | 165.34 | 117.58 | 147.19 | 90.31 | 194.78 | pass, worst 47 % |
| a71701b, 1 | 85.90 | 96.33 | 134.39 | 162.42 | 115.46 | 163.08 | 93.15 | 245.22 | pass, worst 69 % |
| a1eee57, 1 | 81.69 | 102.52 | 120.77 | 176.65 | 114.81 | 143.62 | 94.99 | 121.12 | pass, worst 97 % |
| a1eee57, 2 | 83.09 | 109.81 | 113.66 | 171.38 | 113.24 | 150.81 | 109.77 | 197.24 | fail: corr into ctrl through logic |

The constraints are px 110, mem 150, eth_tx 125, rgmii_clk 125, corr 80,
word 100, ctrl 50 and mem90 150 MHz, so px and mem miss on every run, eth_tx
meets only on seed 1 of a71701b, mem90 misses on seed 1 of a1eee57, and the
other clocks meet on every run from a5bb291 on.

The crossing failures of a5bb291 came from the synthesis change: the load of
zero into the ctrl side's read data register on a register bus timeout became
a LUT between the domain's held data and that register. a71701b zeroes the
data after the register instead, and the crossing check now passes a global
buffer on a crossing path (px_rst into the ctrl reset monitor). On a1eee57
the worst corr to ctrl path was the domain's held error bit through the LUT
that codes the answer's status, so the status is now coded after its
registers too (the commit after a1eee57, not routed). The check reads only
the worst path of each pair of clocks, so a LUT on a lesser crossing path is
not seen.

The paths that remain:

| Clock | Path on a71701b, seed 2 | Delay, routing |
|---|---|---|
| px | the stream stage's data through the eight write stages' readies into the stream pop and the live stage's slot, from the middle of the die to row 27 and back to row 80 | 12.63 ns, 10.58 ns |
| mem | the register window's address register through its LUT RAM copies (rows 15 to 53) into the read data | 10.51 ns, 8.19 ns |
| eth_tx | the eth register window's address register through the counter decode into the counter bank's pending counts | 8.48 ns, 6.08 ns |

The px path is the same on every run since fd5e73c: the write path decides
on the controllers' readies, the stream's pop and the live stage's slot in
one clock. Registering the readies twice, and then in two copies, moved where
the decision sits but not what it spans. The fix left is to judge write room
from the unit's own counts a clock ahead, which changes the write data
interface of the px memory and was not attempted. a1eee57 registers the mem
window's fields beside their sources before the read data is chosen, which
took mem to 109.81 MHz on seed 2; its worst path is now the window's address
register into the controllers' settings (9.11 ns). Seed 1 of a1eee57 missed
mem90 as well (121.12 MHz): the CK output's falling-edge register of bus 1
was placed in row 65, 3.43 ns of routing from its CK pin in row 2 on a half
period, and bus 0's copy of the pin reset in column 105, 4.24 ns from bus 0's
CK output. Neither register is held in the floorplan.

## Placement

![placement of seed 1 at a71701b](pnr_fourth_full.png)

The HyperRAM controllers (red) fill the top edge right of bus 0 and the
bottom right, while the region of top bus 0 is shared with the pipeline
(green) and the merge (yellow). The correlator (orange) and the link receiver
(cyan) sit on the left, the px memory (blue) in the middle and along the
bottom, and the host link (brown) on the right.

## What failed or was not checked

- The static placer's strict legalisation did not finish on seeds 2 and 3
  of 00756a9 within 25 and 30 minutes, and the runs were stopped (cause 4).
- Holding the control unit's logic in a region beside the host link stopped
  the strict legalisation in the same way, so that floorplan was dropped.
- No bitstream was packed, and the release runs were not started, because
  px, mem and eth_tx miss on every routed run.
