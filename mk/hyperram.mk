# HyperRAM controllers

HR_BUILD := $(BUILD)/hyperram
HR_TB := tests/unit/hyperram
HR_COMMON := rtl/common/reset_bridge.sv rtl/common/reset_sync.sv
HR_RTL := $(HR_COMMON) $(sort $(wildcard rtl/mem/*.sv))
HR_PRIMS := tb/prims/PDPW16KD.sv
HR_MODELS := $(HR_TB)/ecp5_models.sv $(HR_PRIMS) $(HR_TB)/hr_test_device.sv
HR_TESTS := basic narrow tcsm reset
HR_FAULTS := data tcsm
HR_SHARED_FAULTS := cs_late ck_pause
HR_OPERATIONS ?= 40
HR_ICARUS_OPERATIONS ?= 6
HR_JOBS ?= 2
HR_SEEDS ?= 1 2 3
VVP ?= vvp
HR_MEM_FREQ ?= 200
HR_PX_FREQ ?= 147

.PHONY: lint-hyperram test-hyperram test-hyperram-bad test-hyperram-shared ooc-hyperram

# ----------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------

# The vendor cells come from cells_bb.v for read_slang and from cells_sim.v
# for BB and OFS1P3DX
HR_ELABORATE = read_verilog -lib +/ecp5/cells_sim.v; \
    read_slang -v $(ECP5_CELLS)/cells_bb.v --top hyperram_top $(HR_RTL); \
    hierarchy -check -top hyperram_top

lint-hyperram:
	@echo "== hyperram: verilator lint"
	$(VERILATOR) --lint-only -Wall --timing lint/waivers.vlt tb/prims/lint.vlt $(HR_TB)/ecp5_models.sv $(HR_PRIMS) $(HR_RTL) \
	    --top-module hyperram_top
	@echo "== hyperram: read_slang elaboration"
	@mkdir -p $(HR_BUILD)
	TMPDIR=/tmp $(YOSYS) -q -l $(HR_BUILD)/lint_yosys.log -p '$(HR_ELABORATE)'

# ----------------------------------------------------------------------
# Unit tests
# ----------------------------------------------------------------------

$(HR_BUILD)/verilator/tb_hyperram: $(HR_RTL) $(HR_MODELS) $(HR_TB)/tb_hyperram.sv
	@echo "== hyperram: building the Verilator testbench"
	@mkdir -p $(HR_BUILD)
	$(VERILATOR) --binary --timing -O2 -j $(HR_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_hyperram -Mdir $(HR_BUILD)/verilator -o tb_hyperram lint/waivers.vlt \
	    $(HR_MODELS) $(HR_TB)/tb_hyperram.sv $(HR_RTL) > $(HR_BUILD)/verilator.log 2>&1 \
	    || (tail -20 $(HR_BUILD)/verilator.log; exit 1)

$(HR_BUILD)/tb_hyperram.vvp: $(HR_RTL) $(HR_MODELS) $(HR_TB)/tb_hyperram.sv
	@echo "== hyperram: building the Icarus testbench"
	@mkdir -p $(HR_BUILD)
	$(IVERILOG) -g2012 -o $@ -s tb_hyperram $(HR_MODELS) $(HR_TB)/tb_hyperram.sv $(HR_RTL) \
	    > $(HR_BUILD)/iverilog.log 2>&1 || (grep -v sorry $(HR_BUILD)/iverilog.log; exit 1)

# A run passes only when it prints its PASS line, and the Icarus run also
# only without an assertion error, because Icarus reports them and runs on.
# The runs against the shared device model come first, and in parallel
# under make -j.
test-hyperram: test-hyperram-shared $(HR_BUILD)/verilator/tb_hyperram $(HR_BUILD)/tb_hyperram.vvp
	@for test in $(HR_TESTS); do \
	    echo "== hyperram: $$test (Verilator, $(HR_OPERATIONS) operations per port)"; \
	    $(HR_BUILD)/verilator/tb_hyperram +test=$$test +operations=$(HR_OPERATIONS) \
	        > $(HR_BUILD)/$$test.log 2>&1; \
	    grep -E "^(controller|beats|CK pauses|PASS|FAIL)|ERROR|asserting|RESET# fell|first command" $(HR_BUILD)/$$test.log | head -40; \
	    grep -q "^PASS hyperram $$test" $(HR_BUILD)/$$test.log || { echo "test-hyperram: $$test failed"; exit 1; }; \
	done
	@echo "== hyperram: basic (Icarus, $(HR_ICARUS_OPERATIONS) operations per port)"
	@$(VVP) -n $(HR_BUILD)/tb_hyperram.vvp +test=basic +operations=$(HR_ICARUS_OPERATIONS) \
	    > $(HR_BUILD)/icarus_basic.log 2>&1; \
	grep -E "^(beats|PASS|FAIL)|ERROR" $(HR_BUILD)/icarus_basic.log | head -20; \
	grep -q "^PASS hyperram basic" $(HR_BUILD)/icarus_basic.log || { echo "test-hyperram: Icarus basic failed"; exit 1; }; \
	if grep -q "^ERROR: " $(HR_BUILD)/icarus_basic.log; then echo "test-hyperram: Icarus basic printed an assertion error"; exit 1; fi
	@$(MAKE) --no-print-directory test-hyperram-bad
	@echo "test-hyperram: all passed"

# The same tests against the project's independent device model
HR_SHARED_MODEL := tb/models/hyperram_model.sv

$(HR_BUILD)/shared/tb_hyperram: $(HR_RTL) $(HR_SHARED_MODEL) $(HR_TB)/ecp5_models.sv $(HR_PRIMS) $(HR_TB)/tb_hyperram.sv
	@echo "== hyperram: building the Verilator testbench with the shared device model"
	@mkdir -p $(HR_BUILD)
	$(VERILATOR) --binary --timing -O2 -j $(HR_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	    +define+HR_SHARED_MODEL -Itb/prims -Itb/models \
	    --top-module tb_hyperram -Mdir $(HR_BUILD)/shared -o tb_hyperram lint/waivers.vlt \
	    $(HR_TB)/ecp5_models.sv $(HR_PRIMS) $(HR_SHARED_MODEL) $(HR_TB)/tb_hyperram.sv $(HR_RTL) \
	    > $(HR_BUILD)/shared.log 2>&1 || (tail -20 $(HR_BUILD)/shared.log; exit 1)

test-hyperram-shared: $(HR_BUILD)/shared/tb_hyperram
	@for test in $(HR_TESTS); do \
	    echo "== hyperram: $$test against the shared device model"; \
	    $(HR_BUILD)/shared/tb_hyperram +test=$$test +operations=$(HR_OPERATIONS) +delay_base=500 \
	        > $(HR_BUILD)/shared_$$test.log 2>&1; \
	    grep -E "^(beats|PASS|FAIL)|ERROR|RESET# fell" $(HR_BUILD)/shared_$$test.log | head -20; \
	    grep -q "^PASS hyperram $$test" $(HR_BUILD)/shared_$$test.log || { echo "test-hyperram-shared: $$test failed"; exit 1; }; \
	done
	@for fault in $(HR_SHARED_FAULTS); do \
	    echo "== hyperram: planted pin fault $$fault against the shared device model"; \
	    $(HR_BUILD)/shared/tb_hyperram +test=basic +operations=4 +delay_base=500 +fault=$$fault \
	        > $(HR_BUILD)/shared_fault_$$fault.log 2>&1; \
	    case $$fault in cs_late) want="CK rise .* after CS# fell";; *) want="CK paused";; esac; \
	    grep -m 3 "ERROR" $(HR_BUILD)/shared_fault_$$fault.log; \
	    if grep -q "^FAIL hyperram basic" $(HR_BUILD)/shared_fault_$$fault.log && \
	       grep -q "hyperram [0-9]*: ERROR .*$$want" $(HR_BUILD)/shared_fault_$$fault.log; then \
	        echo "test-hyperram-shared: fault $$fault caught"; \
	    else \
	        echo "test-hyperram-shared: fault $$fault not caught"; exit 1; \
	    fi; \
	done

# Each planted fault must make the test fail
test-hyperram-bad: $(HR_BUILD)/verilator/tb_hyperram
	@for fault in $(HR_FAULTS); do \
	    echo "== hyperram: planted fault $$fault"; \
	    $(HR_BUILD)/verilator/tb_hyperram +test=basic +operations=10 +fault=$$fault \
	        > $(HR_BUILD)/fault_$$fault.log 2>&1; \
	    grep -m 3 "ERROR" $(HR_BUILD)/fault_$$fault.log; \
	    if grep -q "^FAIL hyperram basic" $(HR_BUILD)/fault_$$fault.log; then \
	        echo "test-hyperram-bad: fault $$fault caught"; \
	    else \
	        echo "test-hyperram-bad: fault $$fault not caught"; exit 1; \
	    fi; \
	done

# ----------------------------------------------------------------------
# Out-of-context timing of one bus: a top bus with one controller and a
# bottom bus with two
# ----------------------------------------------------------------------

HR_OOC_SOURCES := $(HR_RTL) $(HR_TB)/hyperram_ooc.sv
HR_OOC_SYNTH = read_verilog -lib +/ecp5/cells_sim.v; \
    read_slang -v $(ECP5_CELLS)/cells_bb.v --top hyperram_ooc -G DEVICES=$(1) $(HR_OOC_SOURCES); \
    synth_ecp5 -top hyperram_ooc -json $(2)

$(HR_BUILD)/ooc%.json: $(HR_OOC_SOURCES)
	@echo "== hyperram: synthesizing the bus with $* devices"
	@mkdir -p $(HR_BUILD)
	TMPDIR=/tmp $(YOSYS) -q -l $(HR_BUILD)/ooc$*_yosys.log -p '$(call HR_OOC_SYNTH,$*,$@)'

# Place the pads on bus 0 or bus 4 of the pin plan
$(HR_BUILD)/ooc1.lpf: constraints/d2d_top.lpf mk/hyperram.mk
	@mkdir -p $(HR_BUILD)
	{ printf 'FREQUENCY PORT "mem_clk" $(HR_MEM_FREQ) MHz;\nFREQUENCY PORT "mem90_clk" $(HR_MEM_FREQ) MHz;\nFREQUENCY PORT "px_clk" $(HR_PX_FREQ) MHz;\n'; \
	  sed -n -e 's/"hr_dq\[\([0-7]\)\]"/"pad_dq[\1]"/p' -e 's/"hr_rwds\[0\]"/"pad_rwds"/p' \
	      -e 's/"hr_ck\[0\]"/"pad_ck"/p' -e 's/"hr_ck_n\[0\]"/"pad_ck_n"/p' \
	      -e 's/"hr_cs_n\[0\]"/"pad_cs_n[0]"/p' $<; } > $@

$(HR_BUILD)/ooc2.lpf: constraints/d2d_top.lpf mk/hyperram.mk
	@mkdir -p $(HR_BUILD)
	{ printf 'FREQUENCY PORT "mem_clk" $(HR_MEM_FREQ) MHz;\nFREQUENCY PORT "mem90_clk" $(HR_MEM_FREQ) MHz;\nFREQUENCY PORT "px_clk" $(HR_PX_FREQ) MHz;\n'; \
	  sed -n -e 's/"hb_dq\[\([0-7]\)\]"/"pad_dq[\1]"/p' -e 's/"hb_rwds\[0\]"/"pad_rwds"/p' \
	      -e 's/"hb_ck"/"pad_ck"/p' -e 's/"hb_ck_n"/"pad_ck_n"/p' \
	      -e 's/"hb_cs_n\[\([01]\)\]"/"pad_cs_n[\1]"/p' $<; } > $@

# Only the pads are constrained, the other ports are the block's edges. Each
# seed gets its own log and report, and the summary lists the last figures of
# every log.
$(HR_BUILD)/ooc%.log: $(HR_BUILD)/ooc%.json $(HR_BUILD)/ooc%.lpf
	@rm -f $@
	@for seed in $(HR_SEEDS); do \
	    echo "== hyperram: nextpnr, bus with $* devices, seed $$seed"; \
	    $(NEXTPNR) $(DEVICE_FLAGS) --out-of-context --json $< --lpf $(HR_BUILD)/ooc$*.lpf \
	        --lpf-allow-unconstrained --placer static --router router2 --threads 1 --seed $$seed --report $(HR_BUILD)/ooc$*_seed$$seed.json \
	        --detailed-timing-report -l $(HR_BUILD)/ooc$*_seed$$seed.log -q > /dev/null 2>&1; \
	    grep -q "Max frequency for clock" $(HR_BUILD)/ooc$*_seed$$seed.log \
	        || { echo "ooc-hyperram: no timing in ooc$*_seed$$seed.log"; exit 1; }; \
	    for clock in mem_clk mem90_clk px_clk; do \
	        grep "Max frequency for clock *'$$clock'" $(HR_BUILD)/ooc$*_seed$$seed.log | tail -1 \
	            | sed "s/^[A-Za-z]*: */seed $$seed: /" >> $@; \
	    done; \
	done

.SECONDARY: $(HR_BUILD)/ooc1.json $(HR_BUILD)/ooc2.json $(HR_BUILD)/ooc1.lpf $(HR_BUILD)/ooc2.lpf

ooc-hyperram: $(HR_BUILD)/ooc1.log $(HR_BUILD)/ooc2.log
	@for n in 1 2; do \
	    echo "== hyperram: bus with $$n devices"; \
	    cat $(HR_BUILD)/ooc$$n.log; \
	    first=$$(echo $(HR_SEEDS) | cut -d' ' -f1); \
	    grep -A 40 "Device utilisation" $(HR_BUILD)/ooc$${n}_seed$$first.log \
	        | grep -E "TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|TRELLIS_RAMW:" | sed 's/^Info: *//'; \
	done

# The sequencer, PHY and CK outputs alone, every input registered at the
# block edge, so the worst paths are those of the bus logic itself
HR_BUS_OOC_SOURCES := rtl/mem/hyperram_bus.sv rtl/mem/hyperram_phy.sv rtl/mem/hyperram_clock_out.sv \
    $(HR_TB)/hyperram_bus_ooc.sv

HR_BUS_OOC_SYNTH = read_verilog -lib +/ecp5/cells_sim.v; \
    read_slang -v $(ECP5_CELLS)/cells_bb.v --top hyperram_bus_ooc -G DEVICES=$(1) $(HR_BUS_OOC_SOURCES); \
    synth_ecp5 -top hyperram_bus_ooc -json $(2)

$(HR_BUILD)/bus_ooc%.json: $(HR_BUS_OOC_SOURCES)
	@echo "== hyperram: synthesizing the sequencer and PHY for $* devices"
	@mkdir -p $(HR_BUILD)
	TMPDIR=/tmp $(YOSYS) -q -l $(HR_BUILD)/bus_ooc$*_yosys.log -p '$(call HR_BUS_OOC_SYNTH,$*,$@)'

$(HR_BUILD)/bus_ooc%.lpf: $(HR_BUILD)/ooc%.lpf
	grep -v px_clk $< > $@

$(HR_BUILD)/bus_ooc%.log: $(HR_BUILD)/bus_ooc%.json $(HR_BUILD)/bus_ooc%.lpf
	@rm -f $@
	@for seed in $(HR_SEEDS); do \
	    echo "== hyperram: nextpnr, sequencer and PHY for $* devices, seed $$seed"; \
	    $(NEXTPNR) $(DEVICE_FLAGS) --out-of-context --json $< --lpf $(HR_BUILD)/bus_ooc$*.lpf \
	        --lpf-allow-unconstrained --placer static --router router2 --threads 1 --seed $$seed \
	        -l $(HR_BUILD)/bus_ooc$*_seed$$seed.log -q > /dev/null 2>&1; \
	    grep -q "Max frequency for clock" $(HR_BUILD)/bus_ooc$*_seed$$seed.log \
	        || { echo "ooc-hyperram-bus: no timing in bus_ooc$*_seed$$seed.log"; exit 1; }; \
	    for clock in mem_clk mem90_clk; do \
	        grep "Max frequency for clock *'$$clock'" $(HR_BUILD)/bus_ooc$*_seed$$seed.log | tail -1 \
	            | sed "s/^[A-Za-z]*: */seed $$seed: /" >> $@; \
	    done; \
	done

.SECONDARY: $(HR_BUILD)/bus_ooc1.json $(HR_BUILD)/bus_ooc2.json $(HR_BUILD)/bus_ooc1.lpf $(HR_BUILD)/bus_ooc2.lpf

.PHONY: ooc-hyperram-bus
ooc-hyperram-bus: $(HR_BUILD)/bus_ooc1.log $(HR_BUILD)/bus_ooc2.log
	@for n in 1 2; do \
	    echo "== hyperram: sequencer and PHY for $$n devices"; \
	    cat $(HR_BUILD)/bus_ooc$$n.log; \
	done
