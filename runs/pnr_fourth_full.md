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

## Placement

![placement of seed 1 at 00756a9](pnr_fourth_full.png)

The HyperRAM controllers (red) fill the top edge and the bottom right, the
correlator (orange) and link receiver (cyan) the left, the px memory (blue)
the middle and the host link (brown) the right.

## What failed or was not checked

- The static placer's strict legalisation did not finish on seeds 2 and 3
  of 00756a9 within 25 and 30 minutes, and the runs were stopped (cause 4).
- Holding the control unit's logic in a region beside the host link stopped
  the strict legalisation in the same way, so that floorplan was dropped.
- No bitstream was packed, and the release runs were not started.
