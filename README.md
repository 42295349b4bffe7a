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
| unit tests | sign-off script self-tests, document parse, pin checks (with a bad LPF that must fail), bit-exact model, testbench models, register crossing, link receiver, HyperRAM controllers and shared buses, lanes, host link, record log, px memory, correlator, merge, field update over the register bus, flash image check |
| test-top | the self-checking top-level testbench in Verilator against the bit-exact model, 22 scenarios side by side |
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
| `make release` | four seeds side by side, stopped unless the committed seed and at least one other pass every check (`scripts/release_gate.py`), then the bitstream, the flash image, the four-state Icarus run, the netlist smoke test, coverage and the figures |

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
| CI | passes, within the 20-minute aim | 850 s on a clean clone with CI=true and an empty HOME, 15 cores, on a quiet machine; 4 top-level checks as known misses | 76ebc81 |
| Top-level testbench | 22 of 24 scenarios pass | every scenario but records and overflow passes; those two fail the 4 checks listed, each with its exact detail, in `tests/cases/top/known_misses.txt`; cropdepth, densecrops and steps capture every granted crop; writestop and writeloss answer every word window write cut by a head clock stop or a link loss with status 1 only when it was not performed (they fail on cd88912) | fce0981, `doc/verification.rst` |
| Planted faults | caught | P01, P02, P03, P05 caught; P04 equivalent and listed | a2d2505 and later, `tests/cases/planted_bugs.tsv` |
| Logic against the ceiling of 80 % of the logic cells | met | 63,970 logic cells after placement (76.5 %) | 875a9d9, `runs/pnr_eighth_full.md` |
| Logic against the requirements' estimate of 52,100 LUTs | missed by 2.6 % at synthesis | 39,553 LUT4 + 2 x 6,954 CCU2C = 53,461 LUT sites and 943 LUT RAMs (flat synthesis); 58,355 LUT sites with the hierarchy kept at 566f109 (`runs/unit_breakdown.md`, not rerun) | 875a9d9, `runs/pnr_eighth_full.md` |
| Block RAM against the device's 208 (the sizing estimates total 220) | met | 197 (161 DP16KD, 36 PDPW16KD), 64 of them the 32-row crop history | 875a9d9, `doc/sizing.rst` |
| Multipliers against 88 | met | 73 | 875a9d9 |
| Full design placed and routed | routed, timing open | seeds 1, 2, 3, 5 and 7 of 875a9d9: px 91.21 / 88.04 / 90.74 / 89.85 / 89.04 and mem 109.60 / 109.54 / 108.18 / 106.86 / 114.30 MHz against 110 and 150; mem90 179.34 to 289.69 MHz and eth_tx 132.01 to 145.65 MHz, met; corr, ctrl, word and rgmii_clk met on every seed. Seed 4 stopped making progress in the static placer's refinement and was stopped. router2 did not converge with any setting tried | 875a9d9, `runs/pnr_eighth_full.md` |
| Hold | met on every routed run | nextpnr 0.11.1 prints `N Hold/min time violations` only when N is above zero, so `scripts/check_timing.py --log` passes a run only when its routed timing report is present and that line is absent; no routed run since 00756a9 has the line, the five of 875a9d9 included | 875a9d9, `runs/pnr_eighth_full.md` |
| Crossing routed delays | met | 2,642 crossing endpoints, 1,877 bounded, worst at 48 / 45 / 53 / 58 / 63 % of its bound on seeds 1, 2, 3, 5 and 7 of 875a9d9. The check reads only the worst path of each clock pair | 875a9d9, `runs/pnr_eighth_full.md` |
| Global networks | met | all 11 global nets (9 clocks, px_rst, px_keep_rst) on globals, the 8 with block RAM, PLL or LSR loads on globals 0 to 7, on every finished seed of 875a9d9; `scripts/check_timing.py --globals` fails a run otherwise | 875a9d9, `doc/clock_reset.rst` |
| Line coverage of the RTL by the CI scenarios (at least 90 %) | met | 8,479 of 9,010 lines, 94.1 % (Verilator line coverage of the 22 CI scenarios, `make test-top-coverage`) | 8589fe1, `doc/verification.rst` |
| Field update | built and tested up to the device | flash image with golden image and jump built by `make flash-image` and checked by `scripts/check_flash_image.py` (5 of 5 bad images caught, on a test design); update, refusal of the golden region and a cut-off update tested over the register bus against a SPI flash model (32 checks) | c51e92f, be24107, `doc/release_checks.rst` |
| Release runs (four seeds, bitstream, flash image of the design, full-length rates, four-state run, netlist smoke) | not run | timing is not met, so `make release` was not started; its gate (`scripts/release_gate.py`) stops it unless the committed seed and at least one other pass every check, and fails on 4 bad status sets in `make test-scripts` | eb411ed |

Units timed alone, out of context, at about a third above their clocks:

| Unit | Target | Achieved | Commit, record |
|---|---|---|---|
| HyperRAM top bus, mem | 200 MHz | 215.8 / 224.8 / 212.1 / 219.9 / 208.5 MHz (seeds 1 to 5), met | 64641e5, `runs/ooc_hyperram.md` |
| HyperRAM bottom bus, mem | 200 MHz | 194.9 / 190.8 / 194.1 MHz on seeds 1 to 3, misses; 200.9 / 205.1 MHz on seeds 4 / 5 | same |
| HyperRAM sequencer and PHY alone | 200 MHz | 214.4 / 244.0 / 231.0 MHz (top), 249.9 / 214.6 / 195.2 MHz (bottom), seeds 1 to 3 | 56dbfad, `make ooc-hyperram-bus`, `doc/timing_budgets.rst` |
| Link receiver, word | 133 MHz | 135.7 to 152.9 MHz on seeds 1 to 5 | 3ce952b, `runs/ooc_link.md` |
| Link receiver, px side of the FIFOs | 147 MHz | 165.0 to 172.9 MHz on seeds 1 to 5 | same |
| Registration, four lanes | 147 MHz | 150.1 / 151.1 / 155.7 / 147.3 / 157.9 MHz (seeds 1 to 5); 150.53 MHz on seed 1 with the row-by-row intake, other seeds not run | 42f0535, 4f75bed, `runs/ooc_lanes.md` |
| Compare, four lanes | 147 MHz | 173.1 / 165.6 / 153.1 / 160.9 / 170.2 MHz (seeds 1 to 5) | 04f63e4, same record |
| Extraction | 147 MHz | 164.5 / 164.0 / 156.6 / 167.3 / 155.5 MHz (seeds 1 to 5); 168.1 / 150.7 / 167.7 MHz on seeds 6 to 8; 161.29 MHz on seed 1 without the crop gate, other seeds not run | 285cdd4, 4f75bed, `runs/ooc_lanes.md` |
| px memory (line banks, scheduler, strip, log) | 147 MHz | 135.89 / 135.35 / 135.85 MHz (seeds 1 to 3), 129.05 / 143.66 / 139.96 MHz (seeds 4 to 6), misses 147, meets 110 | def0dfd (logic of 492f95e), `runs/ooc_scheduler.md` |
| Record log | 147 MHz | 147.25 / 143.76 MHz (seeds 1 / 2) | 383363e, `runs/ooc_eth.md` |
| Duplicate merge | 147 MHz | 157.5 MHz (seed 1) | f61d85c, `runs/ooc_merge.md` |
| Correlator, corr | 107 MHz | 116.5 to 127.7 MHz (four seeds) | f6c132d, `runs/ooc_corr.md` |
| Correlator, px side | 147 MHz | 165.1 to 176.8 MHz (four seeds) | same |
| Host link, eth_tx / px / rgmii_rxc | 167 / 147 / 167 MHz | static placer and router2: eth_tx 181.1 / 170.7 / 158.2 MHz on seeds 1 to 3 (misses on seed 3), px 168.5 to 187.7, rgmii_rxc 186.0 to 210.9 MHz; router1 reaches 182.6 MHz eth_tx on a placement where router2 gives 149.6 | 45771b7, `runs/ooc_eth.md` |

## Known issues

Each item is a test that fails, a target that is missed, a part not yet
built or a weakness found by a test, a model or reading.

1. The full design misses px and mem on every finished seed of 875a9d9
   (`runs/pnr_eighth_full.md`): px 88.04 to 91.21 and mem 106.86 to 114.30
   MHz against 110 and 150 MHz; eth_tx (132.01 to 145.65 MHz), mem90 and the
   other clocks are met. The px paths run from
   the write path's controller order and the stream stage through the write
   stages' ready copies into the live gate's next-line decision, which waits
   on the eight memory stages' readies in one clock across the die; the fix
   left is to judge room from the px memory's own counts a clock ahead. The
   mem paths run from the register window's address register into its counter
   LUT RAM and the controllers' limits. router2 does not converge on this
   design with any setting tried, so the flow routes with router1. One of
   six seeds of 875a9d9 (and three of seven of 502968f) stopped making
   progress in the static placer's refinement and was stopped; the cause was
   not found. No ECO script or patch exists. The release (four seeds without
   allow-fail, bitstream, flash image of the design, full-length rates,
   netlist smoke, four-state run, tag v1.0) was not run, because the timing
   is not met.
2. The whole design's flat synthesis counts 53,461 LUT sites at 875a9d9,
   2.6 % above the requirements' estimate of about 52,100, because
   synchronous set and reset stay in the LUTs (1,895 LUT4) so that the
   placer can legalise, and the fixes at the pins took about 600 more. Units over
   their logic line (`runs/unit_breakdown.md`, hierarchy kept, at 566f109, not
   rerun, with later figures of the units alone): the link receiver (2,707
   LUT sites alone at 3ce952b against 2,500), the px memory scheduler, strip,
   register window and write path (7,093 against 6,500 at 492f95e), the
   extraction (within 4,500 out of context, 6,660 with the hierarchy kept),
   the host link (4,207 alone at 45771b7) and the pipeline stages (2,132
   against 600).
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
   5d02fcf, 826 s at a27fbd4, 876 s at fd563cd, 852 s at cb2e22a and 850 s at 76ebc81 (24 scenarios), 961 s at 68d7b1b beside four place and route runs, and 1,416 s at
   a load average of 15 to 30 at 5ede9d5. Its critical path is lint, unit
   tests and the planted faults, whose baselines repeat the unit tests.
5. Top-level misses listed in `tests/cases/top/known_misses.txt`, each
   pinned to its exact detail: `records` and `overflow` no longer reach their
   bursts, because the labeller's limit of 12 runs a row keeps the wafers to
   about 12 records a row (the wafers need redrawing so that a row closes many
   blobs), and both end their swath invalid with the labeller overflow flag
   instead of the log's.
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
    that it drops only what the queue would drop. Records of one closing row
    take it in any order, so the top-level check accepts a crop of any record
    of such a group, up to the model's count for the group, and cannot tell
    an engine that grants the group's crops to the wrong records.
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
14. Weaknesses found by reading, not by a failing test: the word side sends
    descriptors for a failed line before a swath's first good line, which the
    model does not; the register windows' pending event counts and the write
    completions in controller order are checked only by simulation
    assertions; block RAMs marked `no_rw_check` are not checked in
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
17. Weaknesses found in the unit timing work, by reading or by cases
    that do not reach them: in the px memory, a newly taken strip slot may
    not be read-blocked for one clock (not analysed in full), the log's read
    buffer is marked `no_rw_check` without an assertion, and three of its new
    assertions never fire in any case; in the extraction, the unit cases pass
    when a scan, close or resolve walk runs one entry past its end, and the
    paced crop lag is 191 clocks against 1,689 at 4f75bed; in the
    HyperRAM controllers, the trainer's edge-limit check never fires in the
    unit tests and the write FIFO keeps up only because the sequencer pops at
    most every other clock (a check guards it); in the host link, the receive
    length check's unit frames never end exactly at their IP length, and the
    LUT RAM FIFO's read valid still comes through a level subtract; the
    crossing check judges logic on a crossing only on the worst routed path
    of each pair of clocks.
18. Weaknesses found in the fixes at the pins, by reading, by unit runs or by
    cases outside the testbench: an answered register access now takes 8
    ctrl clocks instead of 6; a request behind a stopped domain clock with no
    reset is performed late when the clock returns (at the top only the word
    window, whose reset asserts 1 us after the head clock stops), and a
    simulation check reports it; the word window's reset asserts at once
    when the link monitor has seen no word clock activity for 1 us, which
    assumes a head clock that either runs at its rate or stops (a clock with
    gaps near 1 us could let that assertion meet a clock edge and part a
    write from its answer); the px, corr, mem and eth_tx windows still
    perform a write a few clocks before its answer is recorded, which is safe
    only because a reset that can assert during their accesses clears every
    register a write can set or comes with the ctrl reset (specification,
    register bus); word-window registers answer status 1 from a loss until
    training starts. The link writer still sends a second lost descriptor (numbered
    +2) for some losses, which px drops; the rule that lets a lost descriptor
    take an empty line buffer assumes that the first descriptor after a
    relock is never a lost one, which is not enforced; while px is stalled
    the lost descriptor waits for a free buffer, with the relocked lines
    behind it; a line cut before a swath's first good line is not counted in
    the link's DROPPED; the px memory unit test models the earlier receiver,
    so the px-side lost descriptor is tested only in the link and top-level
    benches; a swath begun without a trailer leaves the last line before it
    without a verdict, so it counts as a CRC failure, and five such short
    swaths within 64 lines lose the link. A corr hold over several blocks
    leaves each of them without a result; the strip group queue (8 entries)
    has no room check; after a mem reset, strip groups whose batch read was
    cut go out with the strip buffer's stale rows, not marked invalid; a px
    reset while the memory trains leaves px waiting for the controllers. A px
    reset counts the granted crops it loses in the record of the swath in
    progress; after any reset px takes no crop until eth_tx reports its read
    position (about 5 us, longer while eth_tx is held); the crop drop count is
    8 bits and wraps in a long eth hold; a px reset within a clock of a grant
    can lose that crop uncounted. The crop capture's guard, which would drop
    a crop overtaken by the registration, is shown never to act by the
    arithmetic of the sizing document and by a simulation check in every
    scenario, not by a proof; with lines waiting, an offset step still costs about 325
    clocks, which the line rate hides; the registration's intake assumes that
    the scheduler hands on every promised row in order.
19. Top-level scenarios added with those fixes that are weaker than their
    faults: `steps` shows the pixel FIFO overflow of the design before the fixes only
    with blocks of 17 lines and FLOOR 30 over 320 lines (the case with blocks
    of 24 did not overflow in the testbench), 4 lines before its end;
    `densecrops` did not reproduce the overflow on that design with any of 9
    settings tried, so it guards only the line rate under dense crops;
    `lossstall` no longer reaches its loss path, because a corr hold no
    longer stalls px; `corrhold` prints but does not check the block without
    a result; `memhold` estimates its outage from line counts, with 10 lines
    of margin; `inflight` holds its mem reset early enough that the
    controllers serve again within swath 0, so no scenario checks the records
    of a swath that a mem outage reaches from the swath before.
20. Not built: the later change to sixteen threshold regions (REGION_BITS is a
    parameter and the unit tests run both), and the release runs listed in the
    status table.
21. The floorplan does not hold the bottom bus's CK enable registers beside
    their pads, so mem90 depends on where the placer puts them. It missed on
    seed 5 of 502968f (148.02 MHz against 150) on the half-period path from
    the falling-edge CK enable register to its rising-edge copy, which the
    placer left 34 rows apart, and was met on every seed of 875a9d9 (179.34
    MHz at worst). Holding those registers beside the CK pads met mem90 at
    330.47 MHz on the one seed that placed, but five of six seeds then stayed
    in the static placer's strict legalisation (`runs/pnr_seventh_full.md`).
