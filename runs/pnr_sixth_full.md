# Sixth place and route: the eth window's paths taken off the host link

The fifth run (`pnr_fifth_full.md`) showed eth_tx missing by 1.2 % at best
on the mended design, on two paths that the fixes at the pins had lengthened:
the host link's reset into the MDIO master's shift register, and the eth
window's address register into the counter bank's visit decision. At
ad61082 the window decodes a counter access with the address register, so
the visit decision starts from a register, and the MDIO master takes its
reset from a copy of its own, a clock late, beside it. An assertion in the
window checks that no MDIO command starts while that copy is high, and
`make test-eth` passes. Nothing else in the RTL, constraints or flow changed
between 98927d5 and ad61082.

The four seeds ran side by side with the flow of `make pnr` (static placer,
router1, floorplan) and `--timing-allow-fail`, because px and mem are not met;
the release gate would stop a release on every one of them.

```
make -j4 pnr-check-1 pnr-check-2 pnr-check-3 pnr-check-4 PNR_EXTRA=--timing-allow-fail
```

## Results

| Commit, seed | px_clk (110) | mem_clk (150) | eth_tx_clk (125) | mem90, corr, ctrl, word, rgmii | Hold | Crossings, worst of bound |
|---|---|---|---|---|---|---|
| 98927d5, 1 | 78.76 | 112.70 | 123.44 | met | met | pass, 65 % |
| 98927d5, 2 | 85.73 | 110.16 | 117.97 | met | met | pass, 60 % |
| 98927d5, 3 | 94.98 | 106.63 | 118.98 | met | met | pass, 62 % |
| 98927d5, 4 | 94.51 | 109.35 | 120.34 | met | met | pass, 50 % |
| ad61082, 1 | 82.69 | 114.21 | 144.24 met | met | met | pass, 49 % |
| ad61082, 2 | 93.58 | 106.04 | 142.53 met | met | met | pass, 53 % |
| ad61082, 3 | 77.72 | 109.51 | 160.28 met | met | met | pass, 49 % |
| ad61082, 4 | 79.61 | 101.13 | 155.50 met | met | met | pass, 67 % |

Synthesis took about 5 minutes and each seed 29 to 37. Every run put the 11
global nets on globals, the 8 with fabric loads on globals 0 to 7, and the
crossing check counted 2,641 crossing endpoints, 1,876 of them bounded. The
picture `pnr_sixth_full.png` is seed 2.

```
check_timing: eth_tx_clk                                 142.53 MHz against   125.00 MHz met
check_timing: hold met, routed timing report present with 9 clocks and no hold violation line
check_crossings: 2641 crossing endpoints, 1876 bounded, worst at 53 % of its bound
```

## What limits the clocks now

eth_tx is met on all four seeds, by 14 % to 28 %. px and mem are limited by
the same paths as before. On seeds 1, 3 and 4 the px path runs from the
stream stage's slot register to the write stages' ready copies and the write
path's controller order, the decision that waits on the eight stages'
readies in one clock across the die:

```
Source memory.stream_stage.read_slot_TRELLIS_FF_Q.Q
Sink   memory.write_path.order_rd[0]_..._LUT4_Z.D      2.83 ns logic, 10.04 ns routing (seed 3)
```

On seed 2 it is a loop inside one test response stage beside controller 0
(1.29 ns logic, 9.39 ns routing). The mem paths run from the register
window's request and address registers into its counter visit and its
TIMING write decode (6.58 to 8.23 ns of routing).

## Logic

Synthesis of ad61082 gives 39,429 LUT4 and 6,957 CCU2C (53,343 LUT sites),
53,006 flip-flops, 943 LUT RAMs, 181 block RAMs and 73 multipliers, 80 LUT
sites more than 98927d5. Packing gives 63,856 logic cells (76.3 %), under
the ceiling of 66,912.

## Not checked

The runs report the worst path of each clock only, so the number of failing
endpoints per clock was not read. The per-unit breakdown was not rerun. No
run without `--timing-allow-fail` was made, so no bitstream or flash image of
the design exists.
