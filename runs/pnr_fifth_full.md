# Fifth place and route: the design mended at its pins

This round changed the RTL at the faults that the top level showed at its
pins and registers (the register crossing, a link loss behind a stalled px
side, corr and mem resets in mid-swath, the line rate under offset steps and
dense crops, crops at a px reset, swath changes without a trailer, and
controls that the host could not undo). It placed and routed the whole design
twice: once before the px side went on without the controllers after a mem
reset (c45fe44) and once with it (98927d5), and once before any of the fixes
on the same machine as a reference (eb411ed, whose RTL is that of 22a6272).
Every run used the flow of `make pnr` (static placer, router1, floorplan)
with `--timing-allow-fail`, because timing is not met; the release gate
(`scripts/release_gate.py`) would stop a release on every one of them.

```
make -j4 pnr-check-1 pnr-check-2 pnr-check-3 pnr-check-4 PNR_EXTRA=--timing-allow-fail
```

## Results

| Commit, seed | px_clk (110) | mem_clk (150) | eth_tx_clk (125) | mem90, corr, ctrl, word, rgmii | Hold | Crossings, worst of bound | Logic cells |
|---|---|---|---|---|---|---|---|
| eb411ed, 1 | 92.07 | 107.61 | 126.10 met | met | met | pass, 63 % | 63,351 (75.7 %) |
| c45fe44, 1 | 81.65 | 115.14 | 113.83 | met | met | pass, 51 % | 63,853 (76.3 %) |
| c45fe44, 2 | 77.17 | 110.98 | 116.67 | met | met | pass, 66 % | same |
| c45fe44, 4 | 88.18 | 105.43 | 111.41 | met | met | pass, 73 % | same |
| 98927d5, 1 | 78.76 | 112.70 | 123.44 | met | met | pass, 65 % | 63,764 (76.2 %) |
| 98927d5, 2 | 85.73 | 110.16 | 117.97 | met | met | pass, 60 % | same |
| 98927d5, 3 | 94.98 | 106.63 | 118.98 | met | met | pass, 62 % | same |
| 98927d5, 4 | 94.51 | 109.35 | 120.34 | met | met | pass, 50 % | same |

Seed 3 of c45fe44 ran the static placer's annealing refinement for more than
50 minutes without a report line and was stopped; the other seeds left it
within 10 minutes. Every run put the 11 global nets on globals, the 8 with
fabric loads on globals 0 to 7. The picture `pnr_fifth_full.png` is seed 3
of 98927d5.

## What limits the clocks now

The px critical path of eb411ed was the write path's decision, as in the
fourth round:

```
Source memory.stream_stage.second_data_TRELLIS_FF_Q_32.Q
Sink   live_stage.slot_full_TRELLIS_FF_Q.M        1.85 ns logic, 9.01 ns routing
```

From c45fe44 on, the px side takes the correlator's four streams through a
gate each (`sched_corr_gate`), which drops whole lines while corr is held. The
gate's line tracking now sits on the same handshake, and three of the four
c45fe44 seeds end there:

```
Source memory.stream_stage.second_data_TRELLIS_FF_Q_33.Q
Sink   memory.live_gate.in_line_next_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.M   2.87 ns logic, 10.09 ns routing (seed 2)
Source memory.strip.gq_rd_TRELLIS_FF_Q.Q
Sink   memory.strip_gate.connected_next_TRELLIS_FF_DI.M               1.97 ns logic, 9.37 ns routing (seed 4)
```

On 98927d5 the same paths take 7.66 to 9.94 ns of routing (seed 3, the
best px of any run at 94.98 MHz, ends in `live_gate.connected_next`; seed 4
inside `test_gate`). The fix left is the one of the fourth round: judge the write room and the
gates' room from the px memory's own counts a clock ahead, so that no
decision waits for the eight stages' readies in the same clock.

The mem paths still run from the register window's address register into the
controllers' settings and the window's count RAM (6.45 to 7.39 ns of
routing), and on seed 2 of 98927d5 from a controller's command FIFO reset
into the window's status register (7.84 ns). The eth_tx paths run from the host link's reset into the MDIO shift
register (7.20 to 7.36 ns of routing, seeds 2 to 4 of 98927d5) or from the
window's address register into the counter bank, which decides from it
whether a counter is visited in that clock (5.65 to 6.40 ns). eth_tx met on
the reference run and misses by 1.2 % at best here; a reset copy beside the
MDIO master and the access decode registered a clock ahead would take both
off the path.

## Logic

Synthesis of 98927d5 gives 39,371 LUT4 and 6,946 CCU2C (53,263 LUT sites),
53,004 flip-flops, 943 LUT RAMs, 181 block RAMs and 73 multipliers, against
52,884 LUT sites (39,102 LUT4, 6,891 CCU2C) and 52,841 flip-flops at eb411ed,
so the fixes took 379 LUT sites and 163 flip-flops. Packing gives 63,764
logic cells (76.2 %), under the ceiling of 66,912.

## Not checked

The runs report the worst path of each clock only, so the number of failing
endpoints per clock was not read. The per-unit breakdown (`make breakdown`)
was not rerun. No run without `--timing-allow-fail` was made, so no
bitstream or flash image of the design exists.
