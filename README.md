# Die-to-die compare engine

FPGA design of the die-to-die compare engine of a brightfield wafer inspector,
for the Lattice LFE5U-85F, speed grade 8, CABGA756. The engine takes 400
Mpixel/s from the sensor head over an LVDS link, writes every line into a ring
of two die pitches in eight HyperRAM devices, compares each test die with the
die before and the die after it, and flags a pixel when both comparisons
disagree with it in the same direction. Connected defect pixels become defect
records with 16x16 crops, which leave over RGMII together with the register
traffic. An overlap strip and a correlator measure the seam between swaths and
the die-to-die alignment, and a duplicate merge removes defects seen in both
swaths.

## Test command

```
make ci
```

`.ci/run` installs what it needs from Debian's packages and PyPI and calls
`make ci`, which runs these steps and ends with a `N passed, M failed` line:

| Step | What it runs |
|---|---|
| lint | Verilator `-Wall` and Yosys `read_slang` on the whole design, and each unit's own lint |
| unit tests | sign-off script self-tests, document parse, pin checks (with a bad LPF that must fail), bit-exact model, testbench models, link receiver, HyperRAM controllers and shared buses, lanes, host link, record log, px memory, correlator, merge, field update over the register bus, flash image check |
| test-top | the self-checking top-level testbench in Verilator against the bit-exact model, eleven scenarios side by side |
| planted | the planted faults of `tests/cases/planted_bugs.tsv`, each of which its check must catch |
| synth, pack | Yosys `synth_ecp5` of the whole design, utilization against the sizing budget, `nextpnr-ecp5 --pack-only` with every port constrained, failing above the logic ceiling of 80 % of the logic cells |

The FPGA tools (Yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1, ecppack,
Verilator 5.046, Icarus 13) come with the machine image in `/usr/local/bin`.
Debian's own packages of these tools are too old for the design (their Yosys
has no read_slang), so `.ci/run` installs them only as a fallback, and lint
then fails and says why.

Other targets, outside CI:

| Target | What it does |
|---|---|
| `make model` | the two Murphi protocol models (needs the Debian package rumur) |
| `make figures` | the four detection figures from the bit-exact model at full geometry, about six minutes on six cores |
| `make pins` | the pin plan stub through nextpnr and ecppack |
| `make pnr SEED=n` | place (static placer) and route (router1) of the whole design with the floorplan and every check (timing, hold from the log, global networks, crossings, utilization, placement picture) |
| `make breakdown` | logic per unit against the sizing document's budget, from a synthesis that keeps the hierarchy |
| `make flash-image` | the configuration flash image with the golden image and its check |
| `make release` | four seeds side by side, the bitstream, the flash image, the four-state Icarus run, the netlist smoke test, coverage and the figures |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the design: `top`, `common` (crossings), `link`, `px` (line banks, scheduler, record log, registration, compare, extraction, merge), `mem` (HyperRAM), `corr`, `eth`, `ctrl` |
| `constraints/` | the frozen LPF and the floorplan |
| `model/` | the bit-exact C++ model |
| `protocol/` | the Murphi models |
| `tb/` | ECP5 primitive models, sensor head, HyperRAM, RGMII PHY and host models, the top-level testbench, the four-state and netlist checks |
| `tests/` | unit tests, and `tests/cases/` for the inputs the project writes |
| `doc/` | specification and user documents |
| `runs/` | records of the runs that decided something |
| `scripts/` | sign-off checks and the planted-fault runner |

## Status

Figures name the commit that made them and the record in `runs/` or `doc/`
that holds them.

| Item | State | Figure | Commit, record |
|---|---|---|---|
| Pin plan | frozen, met | every port on its ball and standard, stub placed, routed and packed, 10 LVDS inputs with 100 ohm termination | 25ed0db, 79f7353, `runs/pin_plan_stub.md` |
| 3x3 defects at 4 sigma detected (at least 98 %) | met in the model | 98.92 %, one-sided 95 % bound 98.76 % | 23c5ca4, bd0a206, rerun unchanged at 9877f7a, `runs/model_detection.md` |
| False defects (at most 1 in 1e8 pixels) | met in the model | 4.86e-9, bound 6.2e-9 | same |
| Seam within 0.25 pixel (95 % of blocks) | met in the model | 100 % of 1,148 blocks, bound 99.74 % | same |
| Overlap defects reported twice (at most 1 %) | met in the model | 0.06 %, bound 0.29 % | same |
| Protocol models | run, pass | host protocol and scheduler ordering, ten broken variants caught | f41ba20, `doc/protocol_models.rst` |
| CI | passes, within the 20-minute aim on a quiet machine | 762 s on a clean clone with CI=true and an empty HOME, 15 cores, load average under 6; 10 top-level checks as known misses | 5d02fcf |
| Top-level testbench | 6 of 11 scenarios pass | basic, largest, errors, loss, stalls and training pass; resets, records, overflow, labeller and inflight fail the 10 checks listed in `tests/cases/top/known_misses.txt` | d8e239c, `doc/verification.rst` |
| Planted faults | caught | P01, P02, P03, P05 caught; P04 equivalent and listed | a2d2505 and later, `tests/cases/planted_bugs.tsv` |
| Logic against the ceiling of 80 % of the logic cells | met | 63,578 logic cells after packing (76.0 %), against 81,016 (96 %) before the cuts; 61,659 (73.7 %) at 00756a9, before the unit timing rounds and the synthesis without synchronous LSR | cb7a47f (synth and pack step), `runs/pnr_fourth_full.md` |
| Logic against the requirements' estimate of 52,100 LUTs | missed by 2 % at synthesis | 39,365 LUT4 + 2 x 6,879 CCU2C = 53,123 LUT sites and 944 LUT RAMs (flat synthesis); 51,313 at 235abe0, before the unit timing rounds (about +300) and the synthesis that keeps synchronous set and reset off LSR (+1,895 LUT4, cause 4 of the fourth run record); 58,355 LUT sites with the hierarchy kept at 566f109 (`runs/unit_breakdown.md`, not rerun) | cb7a47f |
| Block RAM against the sizing budget of 204 | met | 181 (145 DP16KD, 36 PDPW16KD) | cb7a47f |
| Multipliers against 88 | met | 72 | cb7a47f |
| Full design placed and routed | routed, timing open | router1 routes every run since 00756a9 at 73.7 to 76.0 % of the logic cells. px and mem miss on every run: best px 88.01 (00756a9) and mem 109.81 MHz (a1eee57, seed 2) against 110 and 150 MHz; at a71701b px 85.90 / 79.20 and mem 96.33 / 95.13 MHz on seeds 1 / 2, eth_tx 134.39 / 117.95 MHz against 125 (met on seed 1 only). rgmii_clk, corr, word and ctrl meet on every run from a5bb291 on, mem90 on all but seed 1 of a1eee57 (121.12 MHz, CK output registers placed far from their pins). router2 did not converge with any setting tried | 00756a9, a5bb291, a71701b, `runs/pnr_fourth_full.md` |
| Hold | met on every routed run | nextpnr 0.11.1 prints `N Hold/min time violations` only when N is above zero, so `scripts/check_timing.py --log` passes a run only when its routed timing report is present and that line is absent; no routed run since 00756a9 has the line | c5c0e25; `runs/pnr_fourth_full.md` |
| Crossing routed delays | met at a71701b, open after it | 2,623 crossing endpoints, 1,876 bounded, worst at 69 % / 47 % of its bound (seeds 1 / 2); the a5bb291 runs failed with read data into ctrl through a LUT, fixed in a71701b; a1eee57 seed 2 failed with the error bit into ctrl through the status LUT, fixed after it and not routed. The check reads only the worst path of each clock pair | a71701b, `runs/pnr_fourth_full.md` |
| Global networks | met | all 11 global nets (9 clocks, px_rst, px_keep_rst) on globals, the 8 with block RAM, PLL or LSR loads on globals 0 to 7; `scripts/check_timing.py --globals` fails a run otherwise | 00756a9, `doc/clock_reset.rst` |
| Line coverage of the RTL by the CI scenarios (at least 90 %) | met at the time, not rerun | 7,004 of 7,568 lines, 92.5 % (Verilator line coverage) | af91b6d, `doc/verification.rst` |
| Field update | built and tested up to the device | flash image with golden image and jump built by `make flash-image` and checked by `scripts/check_flash_image.py` (5 of 5 bad images caught, on a test design); update, refusal of the golden region and a cut-off update tested over the register bus against a SPI flash model (32 checks) | c51e92f, be24107, `doc/release_checks.rst` |
| Release runs (four seeds, bitstream, flash image of the design, full-length rates, four-state run, netlist smoke) | not run | timing is not met, so `make release` was not started | |

Units timed alone, out of context, at about a third above their clocks:

| Unit | Target | Achieved | Commit, record |
|---|---|---|---|
| HyperRAM top bus, mem | 200 MHz | 215.8 / 224.8 / 212.1 / 219.9 / 208.5 MHz (seeds 1 to 5), met | 64641e5, `runs/ooc_hyperram.md` |
| HyperRAM bottom bus, mem | 200 MHz | 194.9 / 190.8 / 194.1 MHz on seeds 1 to 3, misses; 200.9 / 205.1 MHz on seeds 4 / 5 | same |
| HyperRAM sequencer and PHY alone | 200 MHz | 214.4 / 244.0 / 231.0 MHz (top), 249.9 / 214.6 / 195.2 MHz (bottom), seeds 1 to 3 | 56dbfad, `make ooc-hyperram-bus`, `doc/timing_budgets.rst` |
| Link receiver, word | 133 MHz | 135.7 to 152.9 MHz on seeds 1 to 5 | 3ce952b, `runs/ooc_link.md` |
| Link receiver, px side of the FIFOs | 147 MHz | 165.0 to 172.9 MHz on seeds 1 to 5 | same |
| Registration, four lanes | 147 MHz | 150.1 / 151.1 / 155.7 / 147.3 / 157.9 MHz (seeds 1 to 5) | 42f0535, `runs/ooc_lanes.md` |
| Compare, four lanes | 147 MHz | 173.1 / 165.6 / 153.1 / 160.9 / 170.2 MHz (seeds 1 to 5) | 04f63e4, same record |
| Extraction | 147 MHz | 164.5 / 164.0 / 156.6 / 167.3 / 155.5 MHz (seeds 1 to 5); 168.1 / 150.7 / 167.7 MHz on seeds 6 to 8 | 285cdd4, `runs/ooc_lanes.md` |
| px memory (line banks, scheduler, strip, log) | 147 MHz | 135.89 / 135.35 / 135.85 MHz (seeds 1 to 3), 129.05 / 143.66 / 139.96 MHz (seeds 4 to 6), misses 147, meets 110 | def0dfd (logic of 492f95e), `runs/ooc_scheduler.md` |
| Record log | 147 MHz | 147.25 / 143.76 MHz (seeds 1 / 2) | 383363e, `runs/ooc_eth.md` |
| Duplicate merge | 147 MHz | 157.5 MHz (seed 1) | f61d85c, `runs/ooc_merge.md` |
| Correlator, corr | 107 MHz | 116.5 to 127.7 MHz (four seeds) | f6c132d, `runs/ooc_corr.md` |
| Correlator, px side | 147 MHz | 165.1 to 176.8 MHz (four seeds) | same |
| Host link, eth_tx / px / rgmii_rxc | 167 / 147 / 167 MHz | static placer and router2: eth_tx 181.1 / 170.7 / 158.2 MHz on seeds 1 to 3 (misses on seed 3), px 168.5 to 187.7, rgmii_rxc 186.0 to 210.9 MHz; router1 reaches 182.6 MHz eth_tx on a placement where router2 gives 149.6 | 45771b7, `runs/ooc_eth.md` |

## Known issues

Each item is a test that fails, a target that is missed, a part not yet
built or a weakness found by a test, a model or reading.

1. The full design misses px and mem on every routed run, and eth_tx on all
   but one (`runs/pnr_fourth_full.md`): at a71701b px 85.90 / 79.20, mem
   96.33 / 95.13 and eth_tx 134.39 / 117.95 MHz on seeds 1 / 2 against 110,
   150 and 125 MHz; the best px of any run is 88.01 MHz (00756a9) and the
   best mem 109.81 MHz (a1eee57, seed 2, after the mem window's fields were
   registered beside their sources). On seed 1 of a1eee57 mem90 missed too
   (121.12 MHz), because the placer put bus 1's CK falling-edge register and
   bus 0's pin reset copy far from their CK pins; the floorplan does not hold
   them. The px path is the write path's
   decision on the eight memory stages' readies, the stream's pop and the
   live stage's slot in one clock, which spans the die; the fix left is to
   judge write room from the px memory's own counts a clock ahead. The mem
   and eth_tx paths run through the register windows; a1eee57 registers the
   mem window's fields beside their sources. router2 does not converge on
   this design with any setting tried, so the flow routes with router1. The
   release (four seeds, bitstream, flash image of the design, full-length
   rates, netlist smoke, four-state run, tag v1.0) was not run, because the
   timing is not met.
2. The whole design's flat synthesis counts 53,123 LUT sites at cb7a47f, 2 %
   above the requirements' estimate of about 52,100, because synchronous set
   and reset now stay in the LUTs (1,895 LUT4) so that the placer can
   legalise. Units over their logic line (`runs/unit_breakdown.md`, hierarchy kept, at
   566f109, with later figures of the units alone): the link receiver (2,707
   LUT sites alone at 3ce952b against 2,500), the px memory scheduler, strip,
   register window and write path (7,093 against 6,500 at 492f95e), the
   extraction (within 4,500 out of context, 6,660 with the hierarchy kept),
   the host link (4,207 alone at 45771b7, its flip-flops 3.9 % up in this
   round) and the pipeline stages (2,132 against 600).
3. Out-of-context misses (table above): the HyperRAM bottom bus at 200 MHz
   (190.8 to 194.9 MHz on seeds 1 to 3 at 64641e5, met on seeds 4 and 5; one
   to four endpoints a seed miss by 0.13 to 0.24 ns in the planner's room and
   reservation sum, the sequencer's DQ enables and the write FIFO read enable,
   whose first nets take 1.4 to 2.3 ns across a bus of about 25 by 45 tiles),
   px memory 147 MHz (129 to 144 MHz on six seeds; its worst paths, 7.0 to 7.8
   ns and mostly routing, are spread over several parts, the most frequent
   being the stream and write-data handshakes on the controllers' write ready
   in the same clock), the record log on seed 2, and the host link's eth_tx on
   seed 3 under router2 (158.2 MHz). Figures move by up to 30 MHz between
   neighbouring commits: at 285cdd4 five of six extraction seeds are limited by
   a block RAM's clock to output (4.1 to 4.3 ns, the output register is never
   used) and its route, and the registration's seed 4 has 0.3 MHz to spare.
4. CI time depends on the machine's load: 762 s on a quiet machine at
   5d02fcf, but 1,416 s at a load average of 15 to 30 at 5ede9d5. Its
   critical path is lint, unit tests and the planted faults, whose baselines
   repeat the unit tests.
5. Top-level misses listed in `tests/cases/top/known_misses.txt`: `records` and `overflow` no longer reach their bursts,
   because the labeller's limit of 12 runs a row keeps the wafers to about 12
   records a row (the wafers need redrawing so that a row closes many blobs);
   `records` and `labeller` send crops where the model's crop allowance leaves
   none and count more dropped crops than are missing; `inflight` counts 29
   dropped crops of swath 2 where 19 are missing after a px reset (the model
   has no px reset and still merges across it); `resets` sees the lost
   descriptor of the line cut by a word reset cross while the word domain is
   held, which the specification's link loss rule asks for and the check does
   not allow; `records` ends its swath invalid with the labeller overflow
   flag.
6. The labeller takes at most 12 runs of a row and counts the rest (0x2318),
   modelled exactly. That carries about 4 compact defects a line, below the
   record log's 18.19 records a line. A swath in which the labeller drops a run ends invalid
   with the labeller overflow flag (0x04), in RTL and model, so no defect is
   lost silently, but the defect past the limit gets no record (design review
   DR-21).
7. Records are dropped, numbered around, counted and flagged (the swath ends
   invalid with the overflow flag) only beyond the sizing document's limits:
   about 1,950 records back to back, or a full log of 983,040 unacknowledged
   records. The sizing document gives the arithmetic against the requirement
   that records are never dropped. When the log drops records, the extraction's crop
   numbering still counts them, so the crops of later swaths carry shifted
   numbers (design review DR-22, open; the fix needs a drop event from the log
   routed to the extraction).
8. After a mem reset the beats of lost reads are flagged and the registration
   invalidates every row built from them, but the correlator does not get the
   flag, so a block it measures at that moment can use a zero test row. The
   registration side of the fix has no unit test of its own.
9. The four bottom devices share one CK pair. CK now runs through every
   transaction and each bus places its CS# edges against it (tCSS margin
   307 ps). This relies on device behaviour that no data sheet read here
   confirms: a deselected device ignores CK, CS# may fall while CK is high,
   and a read may run one word past its end (timing budgets, CS# against a
   running CK). CS# and RESET# are low from configuration until the mem clock
   runs.
10. The crop allowance (12 crops a swath and 2 more a row) is a rule of the
    specification that drops crops before the crop queue, with the arithmetic
    that it drops only what the queue would drop; `records` and `labeller`
    show the engine's crops differing from the model's allowance.
11. The false-defect figure fails on a wafer with sharp, full-contrast edges
    blurred over 1.25 pixels (1.55e-7 per pixel), and the seam figure needs
    the stage to keep the seam within 3.5 pixels, the range of the 16 seam
    multipliers (`runs/model_detection.md`).
12. Figures assumed, not read in a data sheet: the DELAYF step of 25 ps, the
    HyperRAM timing (taken from a vendor's simulation model) and the running
    CK rules above, the RGMII receive hold (open until the clock insertion
    delay is known; RX_DELAY can add data delay), drive strengths (Trellis
    sets DRIVE only at 3.3 V), the flash timing.
13. Field update: the fallback to the golden image happens in the device's
    configuration logic and is not simulated; the release flash image is not
    built, because there is no routed bitstream; the golden region is
    protected only by the running image's flash master (WP# is driven high and
    the flash's own block protection is unused); in the layout that ecpmulti
    builds, a RELOAD from the primary image is expected to load the golden
    image, which was not tried on a device. Six of the SPI flash model's
    checks were never seen to fail.
14. Weaknesses found by reading, not by a failing test: a px-side stall at the moment of a
    head clock stop gets no lost descriptor (the swath still ends invalid);
    the word side sends descriptors for a failed line before a swath's first
    good line, which the model does not; the register windows' pending event
    counts and the write completions in controller order are checked only by
    simulation assertions; block RAMs marked `no_rw_check` are not checked in
    simulation; the HyperRAM register window assumes register accesses no
    faster than every other clock.
15. A px reset in mid-swath drops the rest of that swath, and the swath gets
    no swath record, so the host must treat a swath whose record has not
    arrived when another swath's records arrive as invalid. If the link is
    lost before any line of the interrupted swath reaches the scheduler after
    the reset, the rest of that swath opens as a swath of its own
    (specification, Px reset; design review DR-20).
16. Testbench: the RGMII PHY model brings RXC back half a cycle out of step
    with its data after its reset, so the top-level testbench holds the PHY
    out of reset; HyperRAM refresh collisions act only in variable latency,
    which the controllers do not use, so `stalls` stalls through the TIMING
    register; a register access in the first cycle after a reset cannot be
    made from the pins and is covered by unit tests only; the crossing probe
    watches only the px ends.
17. Weaknesses found in this round's timing work, by reading or by cases
    that do not reach them: in the px memory, a newly taken strip slot may
    not be read-blocked for one clock (not analysed in full), the log's read
    buffer is marked `no_rw_check` without an assertion, and three of its new
    assertions never fire in any case; in the extraction, the unit cases pass
    when a scan, close or resolve walk runs one entry past its end, and the
    paced crop lag has 183 clocks of margin (1,506 against 1,689); in the
    HyperRAM controllers, the trainer's edge-limit check never fires in the
    unit tests and the write FIFO keeps up only because the sequencer pops at
    most every other clock (a check guards it); in the host link, the receive
    length check's unit frames never end exactly at their IP length, and the
    LUT RAM FIFO's read valid still comes through a level subtract; the
    crossing check judges logic on a crossing only on the worst routed path
    of each pair of clocks.
18. Not built: the later change to sixteen threshold regions (REGION_BITS is a
    parameter and the unit tests run both), and the release runs listed in the
    status table.
