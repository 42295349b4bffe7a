# Link receiver: lint, unit tests and out-of-context timing

BUILD ?= build
YOSYS ?= yosys
NEXTPNR ?= nextpnr-ecp5
VERILATOR ?= verilator
IVERILOG ?= iverilog
PYTHON ?= python3
DEVICE_FLAGS ?= --85k --package CABGA756 --speed 8
ECP5_CELLS ?= $(shell yosys-config --datdir 2>/dev/null)/ecp5

LINK_DIR := $(BUILD)/link
LINK_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/link/*.sv))
LINK_CORE_RTL := $(filter-out rtl/link/link_rx.sv,$(LINK_RTL))
LINK_TB_COMMON := tests/unit/link/link_tb_pkg.sv tests/unit/link/ecp5_io_models.sv tb/prims/DCCA.sv \
    tests/unit/link/link_head.sv
LINK_TESTS := basic crc missing loss_clock loss_clock_line loss_framing crc_window backward \
    word_reset px_reset overflow cdc_reset narrow_eye new_swath loss_first

.PHONY: lint-link test-link ooc-link ooc-link-seeds ooc-link-crossings

# Lint in all three tools
lint-link:
	@echo "lint-link: verilator"
	$(VERILATOR) --lint-only -Wall lint/waivers.vlt $(ECP5_CELLS)/cells_bb.v $(LINK_RTL) --top-module link_rx
	@echo "lint-link: yosys read_slang"
	TMPDIR=/tmp $(YOSYS) -q -p 'read_slang -v $(ECP5_CELLS)/cells_bb.v $(LINK_RTL) --top link_rx'
	@echo "lint-link: icarus"
	@mkdir -p $(LINK_DIR)
	$(IVERILOG) -g2012 -o $(LINK_DIR)/lint.vvp -s link_rx $(ECP5_CELLS)/cells_bb.v $(LINK_RTL)

# Unit tests, every test in Verilator and a short one in Icarus
$(LINK_DIR)/vl/tb_link: $(LINK_RTL) $(LINK_TB_COMMON) tests/unit/link/tb_link.sv mk/link.mk
	@mkdir -p $(LINK_DIR)
	$(VERILATOR) --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_link \
	    -Mdir $(LINK_DIR)/vl -o tb_link $(LINK_TB_COMMON) tests/unit/link/tb_link.sv $(LINK_RTL)

$(LINK_DIR)/tb_link_short.vvp: $(LINK_RTL) $(LINK_TB_COMMON) tests/unit/link/tb_link_short.sv mk/link.mk
	@mkdir -p $(LINK_DIR)
	$(IVERILOG) -g2012 -o $@ -s tb_link_short $(LINK_TB_COMMON) tests/unit/link/tb_link_short.sv $(LINK_RTL)

# The Verilator tests run side by side, each with its own log.
test-link: $(LINK_DIR)/vl/tb_link $(LINK_DIR)/tb_link_short.vvp
	@for test in $(LINK_TESTS); do \
	    echo "test-link: starting $$test"; \
	    timeout 900 $(LINK_DIR)/vl/tb_link +test=$$test > $(LINK_DIR)/$$test.log 2>&1 & \
	done; wait
	@failed=""; \
	for test in $(LINK_TESTS); do \
	    if grep -q "tb: test $$test PASS" $(LINK_DIR)/$$test.log; then \
	        echo "test-link: $$test passed"; \
	    else \
	        echo "test-link: $$test FAILED, see $(LINK_DIR)/$$test.log"; \
	        grep -m 5 "ERROR" $(LINK_DIR)/$$test.log; \
	        failed="$$failed $$test"; \
	    fi; \
	done; \
	echo "test-link: short test in Icarus"; \
	timeout 900 vvp -n $(LINK_DIR)/tb_link_short.vvp > $(LINK_DIR)/short.log 2>&1; \
	if grep -q "tb_link_short: PASS" $(LINK_DIR)/short.log; then \
	    echo "test-link: short test passed"; \
	else \
	    echo "test-link: short test FAILED, see $(LINK_DIR)/short.log"; \
	    failed="$$failed short"; \
	fi; \
	if [ -n "$$failed" ]; then echo "test-link: FAIL:$$failed"; exit 1; fi; \
	echo "test-link: all passed"

# Out-of-context timing of the receiver behind its I/O cells
# The word clock is asked for a third above its 100 MHz, the px side of the
# FIFOs a third above 110 MHz, and ctrl a third above 50 MHz.
LINK_OOC_SEED ?= 1

$(LINK_DIR)/link_core.json: $(LINK_CORE_RTL) mk/link.mk
	@mkdir -p $(LINK_DIR)
	TMPDIR=/tmp $(YOSYS) -q -l $(LINK_DIR)/synth.log \
	    -p 'read_slang $(LINK_CORE_RTL) --top link_core; synth_ecp5 -top link_core -json $@'

$(LINK_DIR)/ooc_clocks.py: mk/link.mk
	@mkdir -p $(LINK_DIR)
	printf 'ctx.addClock("word_clk", 133)\nctx.addClock("px_clk", 147)\nctx.addClock("ctrl_clk", 67)\n' > $@

LINK_OOC_FLAGS := $(DEVICE_FLAGS) --out-of-context --placer static --router router2

ooc-link: $(LINK_DIR)/link_core.json $(LINK_DIR)/ooc_clocks.py
	$(NEXTPNR) $(LINK_OOC_FLAGS) --json $(LINK_DIR)/link_core.json \
	    --pre-pack $(LINK_DIR)/ooc_clocks.py --seed $(LINK_OOC_SEED) --detailed-timing-report \
	    --report $(LINK_DIR)/ooc_report.json -l $(LINK_DIR)/ooc_pnr.log > /dev/null
	$(PYTHON) scripts/check_timing.py $(LINK_DIR)/ooc_report.json --clocks word_clk,px_clk,ctrl_clk

# Several seeds side by side, each checked on its own
LINK_OOC_SEEDS ?= 1 2 3 4 5

ooc-link-seeds: $(LINK_DIR)/link_core.json $(LINK_DIR)/ooc_clocks.py
	@for seed in $(LINK_OOC_SEEDS); do \
	    echo "ooc-link-seeds: seed $$seed"; \
	    rm -f $(LINK_DIR)/ooc_report_$$seed.json; \
	    $(NEXTPNR) $(LINK_OOC_FLAGS) --json $(LINK_DIR)/link_core.json \
	        --pre-pack $(LINK_DIR)/ooc_clocks.py --seed $$seed --detailed-timing-report \
	        --report $(LINK_DIR)/ooc_report_$$seed.json -l $(LINK_DIR)/ooc_pnr_$$seed.log > /dev/null 2>&1 & \
	done; wait
	@failed=""; \
	for seed in $(LINK_OOC_SEEDS); do \
	    echo "ooc-link-seeds: seed $$seed"; \
	    $(PYTHON) scripts/check_timing.py $(LINK_DIR)/ooc_report_$$seed.json \
	        --log $(LINK_DIR)/ooc_pnr_$$seed.log \
	        --clocks word_clk,px_clk,ctrl_clk || failed="$$failed $$seed"; \
	done; \
	if [ -n "$$failed" ]; then echo "ooc-link-seeds: missed on seeds$$failed"; exit 1; fi

# Routed delays of the crossings in the same run
ooc-link-crossings:
	$(PYTHON) scripts/check_crossings.py $(LINK_DIR)/ooc_report.json --list $(LINK_DIR)/ooc_crossings.txt
