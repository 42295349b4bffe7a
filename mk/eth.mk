# Host link and control unit: lint, unit tests, out-of-context timing

BUILD ?= build
YOSYS ?= yosys
VERILATOR ?= verilator
IVERILOG ?= iverilog
VVP ?= vvp
NEXTPNR ?= nextpnr-ecp5
PYTHON ?= python3
DEVICE_FLAGS ?= --85k --package CABGA756 --speed 8
ECP5_CELLS ?= $(shell yosys-config --datdir 2>/dev/null)/ecp5

ETH_DIR := $(BUILD)/eth
ETH_COMMON := $(sort $(wildcard rtl/common/*.sv))
ETH_RTL := $(sort $(wildcard rtl/eth/*.sv))
CTRL_RTL := $(sort $(wildcard rtl/ctrl/*.sv))
ETH_MODELS := tests/unit/eth/ecp5_models.sv
ETH_TB := tests/unit/eth/tb_window.sv tests/unit/eth/tb_log_model.sv tests/unit/eth/tb_host_link.sv
ETH_SOURCES := $(ETH_COMMON) $(ETH_RTL) $(CTRL_RTL)

# PINCONNECTEMPTY: outputs of the shared crossing cells left open.
# SYNCASYNCNET: the crossing cells export their bridge resets, which the
# callers sample on their own clock as a status.
ETH_LINT_FLAGS := -Wall -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET

# The testbench uses blocking assignments in its event-driven processes.
ETH_TB_FLAGS := $(ETH_LINT_FLAGS) -Wno-BLKSEQ -Wno-PROCASSINIT --timing --timescale 1ps/1ps

.PHONY: lint-eth test-eth test-log test-eth-bad ooc-eth ooc-eth-seeds
.SECONDARY: $(ETH_DIR)/ooc_host_link_clocks.py $(ETH_DIR)/ooc_ctrl_unit_clocks.py

# Lint in Verilator, Yosys read_slang and Icarus
lint-eth:
	@mkdir -p $(ETH_DIR)
	@echo "lint-eth: verilator host_link"
	$(VERILATOR) --lint-only $(ETH_LINT_FLAGS) --top-module host_link $(ETH_MODELS) $(ETH_SOURCES)
	@echo "lint-eth: verilator ctrl_unit"
	$(VERILATOR) --lint-only $(ETH_LINT_FLAGS) --top-module ctrl_unit $(ETH_MODELS) $(ETH_SOURCES)
	@echo "lint-eth: yosys read_slang"
	TMPDIR=/tmp $(YOSYS) -q -l $(ETH_DIR)/lint_yosys.log -p 'read_slang -v $(ECP5_CELLS)/cells_bb.v --top host_link --top ctrl_unit $(ETH_SOURCES); hierarchy -check'
	@echo "lint-eth: icarus"
	$(IVERILOG) -g2012 -Wall -Wno-timescale -o $(ETH_DIR)/lint.vvp -s tb_host_link $(ETH_MODELS) $(ETH_TB) $(ETH_SOURCES)

# Unit tests: every case in Verilator, the short register case in Icarus
$(ETH_DIR)/verilator/tb_host_link: $(ETH_MODELS) $(ETH_TB) $(ETH_SOURCES) mk/eth.mk
	@mkdir -p $(ETH_DIR)
	$(VERILATOR) --binary $(ETH_TB_FLAGS) -j 2 --top-module tb_host_link -Mdir $(ETH_DIR)/verilator -o tb_host_link \
	    $(ETH_MODELS) $(ETH_TB) $(ETH_SOURCES) > $(ETH_DIR)/verilator_build.log

# the smallest run buffer, one block RAM of 512 words
$(ETH_DIR)/verilator_small/tb_host_link: $(ETH_MODELS) $(ETH_TB) $(ETH_SOURCES) mk/eth.mk
	@mkdir -p $(ETH_DIR)
	$(VERILATOR) --binary $(ETH_TB_FLAGS) -j 2 --top-module tb_host_link -GBUFFER_LOG2=9 -Mdir $(ETH_DIR)/verilator_small \
	    -o tb_host_link $(ETH_MODELS) $(ETH_TB) $(ETH_SOURCES) > $(ETH_DIR)/verilator_small_build.log

$(ETH_DIR)/tb_host_link.vvp: $(ETH_MODELS) $(ETH_TB) $(ETH_SOURCES) mk/eth.mk
	@mkdir -p $(ETH_DIR)
	$(IVERILOG) -g2012 -Wall -Wno-timescale -o $@ -s tb_host_link $(ETH_MODELS) $(ETH_TB) $(ETH_SOURCES)

# The register master alone, with its reset driven from the testbench
$(ETH_DIR)/master/tb_reg_master: tests/unit/eth/tb_reg_master.sv rtl/ctrl/reg_master.sv mk/eth.mk
	@mkdir -p $(ETH_DIR)/master
	$(VERILATOR) --binary $(ETH_TB_FLAGS) -j 2 --top-module tb_reg_master -Mdir $(ETH_DIR)/master -o tb_reg_master \
	    tests/unit/eth/tb_reg_master.sv rtl/ctrl/reg_master.sv > $(ETH_DIR)/master_build.log

test-eth: $(ETH_DIR)/verilator/tb_host_link $(ETH_DIR)/verilator_small/tb_host_link $(ETH_DIR)/tb_host_link.vvp \
          $(ETH_DIR)/master/tb_reg_master test-log
	@echo "test-eth: register master, requests during and just after a ctrl reset"
	$(ETH_DIR)/master/tb_reg_master | tee $(ETH_DIR)/test_master.log
	grep -q "^[0-9]* passed, 0 failed$$" $(ETH_DIR)/test_master.log
	@echo "test-eth: Verilator, all cases, run buffer of 1,024 words"
	$(ETH_DIR)/verilator/tb_host_link | tee $(ETH_DIR)/test_verilator.log
	grep -q "^[0-9]* passed, 0 failed$$" $(ETH_DIR)/test_verilator.log
	@echo "test-eth: Verilator, all cases, run buffer of 512 words"
	$(ETH_DIR)/verilator_small/tb_host_link | tee $(ETH_DIR)/test_verilator_small.log
	grep -q "^[0-9]* passed, 0 failed$$" $(ETH_DIR)/test_verilator_small.log
	@echo "test-eth: Icarus, register case"
	$(VVP) -n $(ETH_DIR)/tb_host_link.vvp +case=register | tee $(ETH_DIR)/test_icarus.log
	grep -q "^[0-9]* passed, 0 failed$$" $(ETH_DIR)/test_icarus.log
	@echo "test-eth: pass"

# Record log against a model of the four top controllers and the streamer
LOG_RTL := rtl/px/record_log.sv
LOG_TB := tests/unit/eth/tb_record_log.cpp

$(ETH_DIR)/log/tb_record_log: $(LOG_RTL) $(LOG_TB) mk/eth.mk
	@mkdir -p $(ETH_DIR)/log
	$(VERILATOR) --cc --exe --build -O2 -j 2 -Wall --Mdir $(ETH_DIR)/log --top-module record_log $(LOG_RTL) $(LOG_TB) \
	    -o tb_record_log -CFLAGS "-O1 -std=c++17" > $(ETH_DIR)/log_build.log 2>&1 || (tail -30 $(ETH_DIR)/log_build.log; exit 1)

# the same cases on a log of 150 entries a device, which they go round
$(ETH_DIR)/log_small/tb_record_log: $(LOG_RTL) $(LOG_TB) mk/eth.mk
	@mkdir -p $(ETH_DIR)/log_small
	$(VERILATOR) --cc --exe --build -O2 -j 2 -Wall --Mdir $(ETH_DIR)/log_small --top-module record_log -GENTRIES="18'd150" \
	    $(LOG_RTL) $(LOG_TB) -o tb_record_log -CFLAGS "-O1 -std=c++17 -DLOG_ENTRIES=150" \
	    > $(ETH_DIR)/log_small_build.log 2>&1 || (tail -30 $(ETH_DIR)/log_small_build.log; exit 1)

test-log: $(ETH_DIR)/log/tb_record_log $(ETH_DIR)/log_small/tb_record_log
	@echo "test-log: record log cases"
	$(ETH_DIR)/log/tb_record_log | tee $(ETH_DIR)/test_log.log
	grep -q "^record log: 0 case(s) failed$$" $(ETH_DIR)/test_log.log
	@echo "test-log: record log cases on a log of 150 entries a device"
	$(ETH_DIR)/log_small/tb_record_log | tee $(ETH_DIR)/test_log_small.log
	grep -q "^record log: 0 case(s) failed$$" $(ETH_DIR)/test_log_small.log

# Planted faults, each must fail the testbench: a delivery that never
# resends after the time-out, a log port that passes on the answers owed
# from before an eth reset, and a record log that does not write again what a
# px reset cut off
ETH_BAD_DIR := $(ETH_DIR)/bad
ETH_BAD_DELIVERY := $(filter-out rtl/eth/delivery.sv,$(ETH_SOURCES)) $(ETH_BAD_DIR)/delivery.sv
ETH_BAD_PORT := $(filter-out rtl/eth/log_port.sv,$(ETH_SOURCES)) $(ETH_BAD_DIR)/log_port.sv

test-eth-bad:
	@mkdir -p $(ETH_BAD_DIR)
	sed 's/send_next <= acked;/send_next <= send_next;/' rtl/eth/delivery.sv > $(ETH_BAD_DIR)/delivery.sv
	! cmp -s rtl/eth/delivery.sv $(ETH_BAD_DIR)/delivery.sv
	sed "s/discard <= requests_taken != answers_seen;/discard <= 1'b0;/" rtl/eth/log_port.sv > $(ETH_BAD_DIR)/log_port.sv
	! cmp -s rtl/eth/log_port.sv $(ETH_BAD_DIR)/log_port.sv
	$(VERILATOR) --binary $(ETH_TB_FLAGS) -Wno-UNUSEDSIGNAL -j 2 --top-module tb_host_link -Mdir $(ETH_BAD_DIR)/delivery_verilator \
	    -o tb_host_link $(ETH_MODELS) $(ETH_TB) $(ETH_BAD_DELIVERY) > $(ETH_BAD_DIR)/delivery_build.log
	$(VERILATOR) --binary $(ETH_TB_FLAGS) -Wno-UNUSEDSIGNAL -j 2 --top-module tb_host_link -Mdir $(ETH_BAD_DIR)/port_verilator \
	    -o tb_host_link $(ETH_MODELS) $(ETH_TB) $(ETH_BAD_PORT) > $(ETH_BAD_DIR)/port_build.log
	@for fault in delivery port; do \
	    echo "test-eth-bad: running the testbench on the planted $$fault fault"; \
	    if $(ETH_BAD_DIR)/$${fault}_verilator/tb_host_link > $(ETH_BAD_DIR)/$$fault.log 2>&1; then \
	        tail -5 $(ETH_BAD_DIR)/$$fault.log; echo "test-eth-bad: the planted $$fault fault passed"; exit 1; \
	    fi; \
	    grep -E "FAIL|Error" $(ETH_BAD_DIR)/$$fault.log | head -5; \
	done
	sed 's/assign restart = cut || hold;/assign restart = cut;/' rtl/px/record_log.sv > $(ETH_BAD_DIR)/record_log.sv
	! cmp -s rtl/px/record_log.sv $(ETH_BAD_DIR)/record_log.sv
	$(VERILATOR) --cc --exe --build -O2 -j 2 -Wall --Mdir $(ETH_BAD_DIR)/log --top-module record_log $(ETH_BAD_DIR)/record_log.sv \
	    $(LOG_TB) -o tb_record_log -CFLAGS "-O1 -std=c++17" > $(ETH_BAD_DIR)/log_build.log 2>&1
	@echo "test-eth-bad: running the record log's px reset case on the planted log fault"
	@if $(ETH_BAD_DIR)/log/tb_record_log "px reset" > $(ETH_BAD_DIR)/log.log 2>&1; then \
	    tail -5 $(ETH_BAD_DIR)/log.log; echo "test-eth-bad: the planted log fault passed"; exit 1; \
	fi
	@grep -E "FAIL" $(ETH_BAD_DIR)/log.log | head -3
	@echo "test-eth-bad: pass, all three faults were caught"

# Out-of-context timing, a third above each clock, with the placer and
# router of the full design. The DDR and delay cells need pins, so fabric
# stand-ins take their place.
ETH_OOC_HOST_CLOCKS := rgmii_rxc:167 eth_tx_clk:167 px_clk:147 ctrl_clk:67
ETH_OOC_CTRL_CLOCKS := ctrl_clk:67 word_clk:133 px_clk:147 mem_clk:200 corr_clk:107 eth_clk:167 eth_rx_clk:167
ETH_OOC_HOST_NAMES := rgmii_rxc,eth_tx_clk,px_clk,ctrl_clk
ETH_OOC_CTRL_NAMES := ctrl_clk,word_clk,px_clk,mem_clk,corr_clk,eth_clk,eth_rx_clk
ETH_SEED ?= 1
ETH_OOC_FLAGS := $(DEVICE_FLAGS) --out-of-context --placer static --router router2

$(ETH_DIR)/ooc_host_link.json: tests/unit/eth/ooc_io.sv $(ETH_COMMON) $(ETH_RTL) rtl/ctrl/counter_bank.sv
	@mkdir -p $(ETH_DIR)
	TMPDIR=/tmp $(YOSYS) -q -l $(ETH_DIR)/ooc_host_link_yosys.log -p \
	    'read_slang --top host_link $^; synth_ecp5 -top host_link -json $@; tee -o $(ETH_DIR)/ooc_host_link_stat.txt stat'

$(ETH_DIR)/ooc_ctrl_unit.json: $(ETH_COMMON) $(CTRL_RTL)
	@mkdir -p $(ETH_DIR)
	TMPDIR=/tmp $(YOSYS) -q -l $(ETH_DIR)/ooc_ctrl_unit_yosys.log -p \
	    'read_verilog -lib +/ecp5/cells_sim.v; read_slang -v $(ECP5_CELLS)/cells_bb.v --top ctrl_unit $^; synth_ecp5 -top ctrl_unit -json $@; tee -o $(ETH_DIR)/ooc_ctrl_unit_stat.txt stat'

$(ETH_DIR)/ooc_%_clocks.py: mk/eth.mk
	@mkdir -p $(ETH_DIR)
	@rm -f $@
	@for clock in $(if $(filter host_link,$*),$(ETH_OOC_HOST_CLOCKS),$(ETH_OOC_CTRL_CLOCKS)); do \
	    echo "ctx.addClock(\"$${clock%%:*}\", $${clock##*:})" >> $@; done

$(ETH_DIR)/ooc_%_report.json: $(ETH_DIR)/ooc_%.json $(ETH_DIR)/ooc_%_clocks.py
	$(NEXTPNR) $(ETH_OOC_FLAGS) --json $< --pre-pack $(ETH_DIR)/ooc_$*_clocks.py \
	    --detailed-timing-report --report $@ --seed $(ETH_SEED) -l $(ETH_DIR)/ooc_$*_nextpnr.log -q

ooc-eth: $(ETH_DIR)/ooc_host_link_report.json $(ETH_DIR)/ooc_ctrl_unit_report.json
	$(PYTHON) scripts/check_timing.py $(ETH_DIR)/ooc_host_link_report.json --clocks $(ETH_OOC_HOST_NAMES)
	$(PYTHON) scripts/check_timing.py $(ETH_DIR)/ooc_ctrl_unit_report.json --clocks $(ETH_OOC_CTRL_NAMES)
	$(PYTHON) scripts/check_crossings.py $(ETH_DIR)/ooc_host_link_report.json --list $(ETH_DIR)/ooc_host_link_crossings.txt
	$(PYTHON) scripts/check_crossings.py $(ETH_DIR)/ooc_ctrl_unit_report.json --list $(ETH_DIR)/ooc_ctrl_unit_crossings.txt

# The host link on several seeds side by side, each checked on its own
ETH_OOC_SEEDS ?= 1 2 3

ooc-eth-seeds: $(ETH_DIR)/ooc_host_link.json $(ETH_DIR)/ooc_host_link_clocks.py
	@for seed in $(ETH_OOC_SEEDS); do \
	    echo "ooc-eth-seeds: placing and routing seed $$seed"; \
	    rm -f $(ETH_DIR)/ooc_host_link_report_$$seed.json; \
	    $(NEXTPNR) $(ETH_OOC_FLAGS) --json $(ETH_DIR)/ooc_host_link.json \
	        --pre-pack $(ETH_DIR)/ooc_host_link_clocks.py --seed $$seed --detailed-timing-report \
	        --report $(ETH_DIR)/ooc_host_link_report_$$seed.json -l $(ETH_DIR)/ooc_host_link_nextpnr_$$seed.log \
	        > /dev/null 2>&1 & \
	done; wait
	@failed=""; \
	for seed in $(ETH_OOC_SEEDS); do \
	    echo "ooc-eth-seeds: seed $$seed"; \
	    $(PYTHON) scripts/check_timing.py $(ETH_DIR)/ooc_host_link_report_$$seed.json \
	        --log $(ETH_DIR)/ooc_host_link_nextpnr_$$seed.log \
	        --clocks $(ETH_OOC_HOST_NAMES) || failed="$$failed $$seed"; \
	done; \
	if [ -n "$$failed" ]; then echo "ooc-eth-seeds: missed on seeds$$failed"; exit 1; fi
