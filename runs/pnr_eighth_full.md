# Eighth place and route: link register writes answered at the edge they take effect

The design was laid out again after the word window's register path changed:
the link registers perform a write in the clock of their answer, the word
window's port stage passes that answer to the crossing without a register,
and the word window's reset passes three flip-flops on the word clock while
the head's clock runs and asserts at once when the link monitor finds the
clock stopped. The netlist and layout are those of 875a9d9; the commits after
it up to the README change documents and testbench only. The seeds ran with
the flow of `make pnr` (static placer, router1, floorplan) and
`--timing-allow-fail`, because px and mem are not met.

```
make synth
make -j6 pnr-check-1 pnr-check-2 pnr-check-3 pnr-check-4 pnr-check-5 pnr-check-7 PNR_EXTRA=--timing-allow-fail
```

## Results

| Seed | px_clk (110) | mem_clk (150) | mem90_clk (150) | eth_tx_clk (125) | corr, ctrl, word, rgmii | Hold | Crossings, worst of bound |
|---|---|---|---|---|---|---|---|
| 1 | 91.21 | 109.60 | 289.69 met | 132.01 met | met | met | pass, 48 % |
| 2 | 88.04 | 109.54 | 275.94 met | 145.65 met | met | met | pass, 45 % |
| 3 | 90.74 | 108.18 | 205.93 met | 142.76 met | met | met | pass, 53 % |
| 5 | 89.85 | 106.86 | 179.34 met | 137.10 met | met | met | pass, 58 % |
| 7 | 89.04 | 114.30 | 220.95 met | 134.57 met | met | met | pass, 63 % |

word_clk reached 144.76 to 163.96 MHz against 100. Its worst paths end in
the link registers' read data, the training and the counter RAM (3.84 to 5.34
ns of routing); the unregistered answer path from the link registers to the
crossing is not the worst path of any seed, and its own delay was not read
from the reports. Seed 4 printed no new line for 47 minutes after the fifth
iteration of the static placer's refinement and was stopped, as seeds 1, 4
and 6 of the seventh run were. Every finished seed put the 11 global nets on
globals (px_clk on 0, px_rst on 1, px_keep_rst on 2), and the crossing check
counted 2,642 crossing endpoints, 1,877 of them bounded, one more than before
(the link monitor's clock-absent flag into the word window's reset). The
picture `pnr_eighth_full.png` is seed 1.

```
check_timing: px_clk       91.21 MHz against   110.01 MHz MISSED
check_timing: mem_clk     109.60 MHz against   150.01 MHz MISSED
check_timing: word_clk    157.41 MHz against   100.00 MHz met
check_timing: hold met, routed timing report present with 9 clocks and no hold violation line
check_crossings: 2642 crossing endpoints, 1877 bounded, worst at 48 % of its bound
utilization: TRELLIS_COMB   63970 of  83640 ( 76.5 %), ceiling 66912, estimate 52100
```

## What limits the clocks

px and mem are limited by the paths of the seventh run. On seeds 1 and 2 the
px path starts at the stream stage's first data or the write path's
controller order marks and ends in the live gate's next-line decision (7.65
and 7.97 ns of routing); on seed 7 it starts at the merge unit's expected
column (9.18 ns of routing). The mem paths start at the register window's
address or request register (6.39 to 7.03 ns of routing). mem90 is met on
every seed of this run; the half-period CK enable path that missed on seed 5
of the seventh run depends on where the placer puts those registers, and is
not held by the floorplan.

## Logic

Synthesis of 875a9d9 gives 39,553 LUT4 and 6,954 CCU2C (53,461 LUT sites),
53,225 flip-flops, 943 LUT RAMs, 197 block RAMs (161 DP16KD and 36 PDPW16KD)
and 73 multipliers. Placement gives 63,970 logic cells (76.5 %), under the
ceiling of 66,912.

## Not checked

The runs report the worst path of each clock only. The per-unit breakdown was
not rerun. No run without `--timing-allow-fail` was made, so no bitstream or
flash image of the design exists. Why the static placer stops making progress
on some seeds was not found.
