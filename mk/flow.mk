# Synthesis, place and route, bitstream and sign-off checks of the full design

SYN_DIR := $(BUILD)/syn
PNR_DIR := $(BUILD)/pnr
SYN_JSON := $(SYN_DIR)/$(TOP).json
TOP_LPF := constraints/d2d_top.lpf
SEED ?= 1
RELEASE_SEEDS := 1 2 3 4

.PHONY: synth pack pnr pnr-seeds bitstream release-pnr

# Synthesize the whole design
# read_slang takes the vendor cells' parameters from cells_bb.v, and BB and
# OFS1P3DX come from cells_sim.v, which read_slang cannot parse. PLL A is
# fixed to the upper right site, the only one the oscillator pin reaches
# without fabric routing.
#
# The flip-flop step of synth_ecp5 is replaced by one that maps no
# synchronous set or reset, which then goes into the LUT in front of the
# flip-flop. synth_ecp5 drives LSR from the logic of each such condition, and
# the hundreds of small LSR nets this makes kept the static placer's strict
# legalisation running for more than 40 minutes (runs/pnr_fourth_full.md).
SYN_FFS = opt_clean; \
    dfflegalize -cell $$_DFF_?_ 01 -cell $$_DFF_?P?_ r -cell $$_DFFE_??_ 01 -cell $$_DFFE_?P??_ r; \
    opt_merge; \
    techmap -D NO_LUT -map +/lattice/cells_map_trellis.v; \
    opt_expr -undriven -mux_undef; \
    simplemap; \
    lattice_gsr; \
    attrmvcp -copy -attr syn_useioff; \
    opt_clean

SYN_SCRIPT = read_verilog -lib +/ecp5/cells_sim.v; \
    read_slang -v $(ECP5_CELLS)/cells_bb.v --top $(TOP) $(RTL_ALL); \
    select -assert-count 1 $(TOP)/clocks.pll_a; \
    setattr -set BEL "$(PINS_PLL_A_BEL)" $(TOP)/clocks.pll_a; \
    synth_ecp5 -top $(TOP) -run begin:map_ffs; \
    $(SYN_FFS); \
    synth_ecp5 -top $(TOP) -run map_luts: -json $(SYN_JSON); \
    tee -o $(SYN_DIR)/stat.txt stat

$(SYN_JSON): $(RTL_ALL) mk/flow.mk mk/rtl.mk
	@mkdir -p $(SYN_DIR)
	@echo "synth: Yosys synth_ecp5 of $(TOP), log in $(SYN_DIR)/yosys.log"
	$(YOSYS) -q -l $(SYN_DIR)/yosys.log -p '$(SYN_SCRIPT)'
	@grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|CCU2C" $(SYN_DIR)/stat.txt | tail -6

synth: $(SYN_JSON)
	$(PYTHON) scripts/utilization.py --yosys $(SYN_DIR)/stat.txt --budget doc/sizing.rst

# Cell counts per unit against the sizing document's logic budget, from a
# second synthesis that keeps the hierarchy, so every cell has its instance
HIER_JSON := $(SYN_DIR)/$(TOP)_hier.json
HIER_SCRIPT = read_verilog -lib +/ecp5/cells_sim.v; \
    read_slang --keep-hierarchy -v $(ECP5_CELLS)/cells_bb.v --top $(TOP) $(RTL_ALL); \
    synth_ecp5 -top $(TOP) -noflatten -json $(HIER_JSON)

$(HIER_JSON): $(RTL_ALL) mk/flow.mk mk/rtl.mk
	@mkdir -p $(SYN_DIR)
	@echo "breakdown: Yosys synth_ecp5 of $(TOP) with its hierarchy kept"
	$(YOSYS) -q -l $(SYN_DIR)/yosys_hier.log -p '$(HIER_SCRIPT)'

.PHONY: breakdown
breakdown: $(HIER_JSON)
	$(PYTHON) scripts/unit_breakdown.py $(HIER_JSON) --budget doc/sizing.rst | tee $(SYN_DIR)/breakdown.md

# Pack for the device with every port constrained
pack: $(SYN_JSON)
	@mkdir -p $(PNR_DIR)
	@echo "pack: nextpnr-ecp5 --pack-only"
	$(NEXTPNR) $(DEVICE_FLAGS) --lpf $(TOP_LPF) --json $(SYN_JSON) --pack-only --report $(PNR_DIR)/pack.json -q -l $(PNR_DIR)/pack.log
	$(PYTHON) scripts/utilization.py --nextpnr $(PNR_DIR)/pack.json --budget doc/sizing.rst

# Place and route one seed
# router1 routes the design. router2 left about 450 to 3,000 wires overused in
# the middle of the die and then diverged, whatever its bounding box margin and
# congestion factors (runs/pnr_fourth_full.md).
TOP_FLOORPLAN := constraints/d2d_floorplan.py

$(PNR_DIR)/seed%/routed.config: $(SYN_JSON) $(TOP_LPF) $(TOP_FLOORPLAN)
	@mkdir -p $(PNR_DIR)/seed$*
	@echo "pnr: seed $* started $$(date +%T)"
	$(NEXTPNR) $(DEVICE_FLAGS) --lpf $(TOP_LPF) --json $(SYN_JSON) --pre-place $(TOP_FLOORPLAN) \
	    --placer static --router router1 --seed $* --report $(PNR_DIR)/seed$*/report.json --detailed-timing-report \
	    --write $(PNR_DIR)/seed$*/placed.json --textcfg $@.tmp -q -l $(PNR_DIR)/seed$*/nextpnr.log $(PNR_EXTRA)
	@mv $@.tmp $@
	@echo "pnr: seed $* finished $$(date +%T)"

# every clock of the design as nextpnr names its global net, and every net
# that must be on a global: the clocks and the two px resets
PNR_CLOCKS := px_clk,mem_clk,mem90_clk,eth_tx_clk,corr_clk,ctrl_clk,word_clk,rgmii_clk,osc_global
PNR_GLOBALS := $(PNR_CLOCKS),px_rst,px_keep_rst

pnr: $(PNR_DIR)/seed$(SEED)/routed.config
	$(PYTHON) scripts/utilization.py --nextpnr $(PNR_DIR)/seed$(SEED)/report.json --budget doc/sizing.rst
	$(PYTHON) scripts/placement_png.py $(PNR_DIR)/seed$(SEED)/placed.json $(PNR_DIR)/seed$(SEED)/placement.png \
	    --floorplan $(TOP_FLOORPLAN)
	$(PYTHON) scripts/check_crossings.py $(PNR_DIR)/seed$(SEED)/report.json --list $(PNR_DIR)/seed$(SEED)/crossings.txt \
	    --related 'mem_clk,mem90_clk,1.667'
	$(PYTHON) scripts/check_timing.py $(PNR_DIR)/seed$(SEED)/report.json --clocks '$(PNR_CLOCKS)' --log $(PNR_DIR)/seed$(SEED)/nextpnr.log \
	    --globals '$(PNR_GLOBALS)'

pnr-seeds: $(foreach s,$(RELEASE_SEEDS),$(PNR_DIR)/seed$(s)/routed.config)

bitstream: $(PNR_DIR)/seed$(SEED)/routed.config
	$(ECPPACK) --input $< --bit $(PNR_DIR)/$(TOP).bit
	@echo "bitstream: $(PNR_DIR)/$(TOP).bit packed"

# Release: four seeds side by side, each checked, the committed seed's
# bitstream, and the release simulations. Nothing here may use an allow-fail
# or allow-unconstrained option.
.PHONY: release pnr-check-%

# Each seed's checks leave the exit status of its make pnr, which the gate
# reads: the committed seed and at least one other must pass every check.
# Synthesis runs here, once, because the seeds' own makes would each start
# Yosys on the same netlist file and a seed could read it half written.
pnr-check-%: $(SYN_JSON)
	@mkdir -p $(PNR_DIR)/seed$*
	@rm -f $(PNR_DIR)/seed$*/checks.status
	$(MAKE) --no-print-directory pnr SEED=$*; echo $$? > $(PNR_DIR)/seed$*/checks.status

release:
	$(MAKE) -j4 $(foreach s,$(RELEASE_SEEDS),pnr-check-$(s)) 2>&1 | tee $(BUILD)/release-pnr.log
	$(PYTHON) scripts/release_gate.py --committed $(SEED) $(foreach s,$(RELEASE_SEEDS),$(s)=$(PNR_DIR)/seed$(s)/checks.status)
	$(MAKE) bitstream flash-image
	$(MAKE) fourstate netlist-smoke test-top-coverage figures
