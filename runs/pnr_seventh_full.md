# Seventh place and route: 32-row crop history and register crossing send limit

The design was laid out again after two fixes: the crop history grows from 24
to 32 rows (16 more block RAMs, 197 in all), and the register crossing sends
a waiting access only in the first 896 of its 1,024 ctrl clocks. The netlist
is that of 7b85e10; the RTL, constraints and floorplan of 502968f are the
same. The seeds ran with the flow of `make pnr` (static placer, router1,
floorplan) and `--timing-allow-fail`, because px and mem are not met.

```
make -j4 pnr-check-1 pnr-check-2 pnr-check-3 pnr-check-4 PNR_EXTRA=--timing-allow-fail
make pnr-check-5 PNR_EXTRA=--timing-allow-fail
make -j2 pnr-check-6 pnr-check-7 PNR_EXTRA=--timing-allow-fail
```

## Results

| Seed | px_clk (110) | mem_clk (150) | mem90_clk (150) | eth_tx_clk (125) | corr, ctrl, word, rgmii | Hold | Crossings, worst of bound |
|---|---|---|---|---|---|---|---|
| 2 | 74.87 | 109.29 | 157.08 met | 138.37 met | met | met | pass, 46 % |
| 3 | 89.00 | 111.58 | 248.02 met | 139.33 met | met | met | pass, 51 % |
| 5 | 86.63 | 108.12 | 148.02 missed | 140.67 met | met | met | pass, 49 % |
| 7 | 79.98 | 112.70 | 172.65 met | 158.30 met | met | met | pass, 62 % |

Seeds 1, 4 and 6 did not finish. Seed 1 printed no new line for more than an
hour after the first iteration of the static placer's refinement, seed 4
for 30 minutes after its fifth, and seed 6 for 25 minutes after its fifth.
They were stopped. Seeds 3 and 4 had first stopped on a netlist that a second
Yosys run was still writing, which 5de587b prevents, and were started again.
Every finished seed put the 11 global nets on globals (px_clk on 0,
px_rst on 1, px_keep_rst on 2), and the crossing check counted 2,641
crossing endpoints, 1,876 of them bounded. The picture `pnr_seventh_full.png`
is seed 3.

```
check_timing: px_clk      89.00 MHz against   110.01 MHz MISSED
check_timing: mem_clk    111.58 MHz against   150.01 MHz MISSED
check_timing: hold met, routed timing report present with 9 clocks and no hold violation line
check_crossings: 2641 crossing endpoints, 1876 bounded, worst at 51 % of its bound
```

## What limits the clocks

px and mem are limited by the same paths as in the sixth run. The px paths
run from the write path's controller order marks or the stream stage's first
data into the live gate's next-line decision, through the eight write stages'
ready copies (7.9 to 10.2 ns of routing). The mem paths run from the register
window's address register into its counter LUT RAM and controller limits
(6.6 to 7.1 ns of routing).

mem90 misses on seed 5 by 1.3 %, on the half-period path between the bottom
bus's CK enable registers:

```
Source memories.bottom_clock_out.ck_on_fall_TRELLIS_FF_Q.Q  (114,86)
Sink   memories.bottom_clock_out.ck_on_late_TRELLIS_FF_Q.M   (91,52)   0.40 ns logic, 2.98 ns routing
```

The placer left the pair 34 rows apart. Holding the three enable registers
of each bus in a small region beside its CK pads (6651b2a) cured it where
the placement finished: seed 4 met mem90 at 330.47 MHz, with px 77.88 and mem
113.28 MHz. But seeds 1, 2, 3, 5 and 6 of that floorplan stayed in the static
placer's strict legalisation at 10 % LUT overlap for more than 34 minutes and
were stopped, so the regions were taken out again (f928d99).

## Logic

Synthesis of 7b85e10 gives 39,579 LUT4 and 6,954 CCU2C (53,487 LUT sites),
53,258 flip-flops, 943 LUT RAMs, 197 block RAMs (161 DP16KD and 36 PDPW16KD)
and 73 multipliers. Placement gives 63,996 logic cells (76.5 %), under the
ceiling of 66,912.

## Not checked

The runs report the worst path of each clock only. The per-unit breakdown was
not rerun. No run without `--timing-allow-fail` was made, so no bitstream or
flash image of the design exists. Why the static placer stops making progress
on some seeds was not found.
