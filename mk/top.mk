# Top-level testbench

TOP_BUILD := $(BUILD)/top
TOP_CASES := tests/cases/top
TOP_SCENARIOS_CI := cropdepth resets inflight overflow largest errors basic records loss labeller stalls training \
    holds crop_cable crop_end link_control \
    lossstall lossbehind corrhold memhold steps densecrops writestop writeloss
TOP_JOBS ?= $(words $(TOP_SCENARIOS_CI))
TOP_BUILD_JOBS ?= 8
SCENARIO ?=

TOP_PRIMS := $(shell grep -v '^+' tb/prims/prims.f)
TOP_RTL := $(sort $(wildcard rtl/common/*.sv rtl/link/*.sv rtl/px/*.sv rtl/mem/*.sv rtl/eth/*.sv \
    rtl/ctrl/*.sv rtl/corr/*.sv rtl/top/*.sv))
TOP_MODELS := tb/models/head_model.sv tb/models/hyperram_model.sv tb/models/rgmii_phy_model.sv

TOP_SV := $(TOP_PRIMS) $(TOP_MODELS) $(TOP_RTL) tb/top/crossing_watch.sv tb/top/tb_top.sv
TOP_CPP := $(filter-out tb/top/checker_test.cpp,$(sort $(wildcard tb/top/*.cpp))) \
    tb/models/host_model.cpp tb/models/host_dpi.cpp
TOP_HEADERS := $(wildcard tb/top/*.hpp) tb/models/host_model.h model/include/d2d/model.hpp
TOP_MODEL_LIB := build/cmodel/libd2dmodel.a
TOP_BINARY := $(TOP_BUILD)/verilator/tb_top

# RTL warnings belong to the RTL lint targets, so they do not stop this build
TOP_VERILATOR_FLAGS := --cc --exe --build --timing -O3 -j $(TOP_BUILD_JOBS) \
    -Wno-fatal -Wno-lint -Wno-style --top-module tb_top \
    -Itb/prims -Itb/models +define+TBM_HOST_DPI \
    -CFLAGS "-std=c++20 -O2 -I$(abspath model/include) -I$(abspath tb/top) -I$(abspath tb/models)" \
    -LDFLAGS "$(abspath $(TOP_MODEL_LIB)) -pthread" -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2"

.PHONY: test-top test-top-bad test-top-checker test-top-coverage top-testbench

top-testbench: $(TOP_BINARY)

$(TOP_BINARY): $(TOP_SV) $(TOP_CPP) $(TOP_HEADERS) $(TOP_MODEL_LIB) tb/top/lint.vlt mk/top.mk
	@mkdir -p $(TOP_BUILD)
	@echo "top: building the Verilator testbench"
	$(VERILATOR) $(TOP_VERILATOR_FLAGS) -Mdir $(TOP_BUILD)/verilator -o tb_top \
	    lint/waivers.vlt tb/prims/lint.vlt tb/models/lint.vlt tb/top/lint.vlt \
	    $(TOP_SV) $(TOP_CPP) > $(TOP_BUILD)/verilator.log 2>&1 \
	    || (grep -E "%Error|error:" $(TOP_BUILD)/verilator.log | head -20; exit 1)

# Each scenario is one run; the set runs side by side and every log must
# end with its count line
test-top: $(TOP_BINARY)
	tb/top/run_scenarios.sh $(TOP_BINARY) $(TOP_BUILD)/runs $(TOP_JOBS) \
	    $(addprefix $(TOP_CASES)/,$(addsuffix .txt,$(or $(SCENARIO),$(TOP_SCENARIOS_CI))))

# The comparison itself on the model's own results, on a closing group in
# another order and on five wrong inputs, without the RTL
$(TOP_BUILD)/checker_test: tb/top/checker_test.cpp tb/top/compare.cpp tb/top/compare.hpp $(TOP_MODEL_LIB)
	@mkdir -p $(TOP_BUILD)
	$(CXX) -std=c++20 -O2 -Wall -Wextra -Imodel/include -Itb/top -Itb/models tb/top/checker_test.cpp \
	    tb/top/compare.cpp $(TOP_MODEL_LIB) -pthread -o $@

# The comparisons and the crossing watch against good and bad inputs, without
# the RTL
test-top-checker: $(TOP_BUILD)/checker_test
	$(TOP_BUILD)/checker_test $(TOP_CASES)/basic.txt $(TOP_WRONG)
	@mkdir -p $(TOP_BUILD)
	$(IVERILOG) -g2012 -o $(TOP_BUILD)/crossing_watch.vvp tb/top/crossing_watch.sv tb/top/crossing_watch_test.sv
	vvp -n $(TOP_BUILD)/crossing_watch.vvp | tee $(TOP_BUILD)/crossing_watch.log
	@grep -q "^3 passed, 0 failed$$" $(TOP_BUILD)/crossing_watch.log

# The basic scenario against expected results made with FLOOR 48 instead of
# 50 in region 3 must fail in the record comparison
TOP_WRONG := floor=50,50,50,48,50,50,50,50

test-top-bad: $(TOP_BINARY) $(TOP_BUILD)/checker_test
	$(TOP_BUILD)/checker_test $(TOP_CASES)/basic.txt $(TOP_WRONG)
	@mkdir -p $(TOP_BUILD)/bad
	@echo "top: basic scenario against the model with $(TOP_WRONG)"
	@if $(TOP_BINARY) +case=$(TOP_CASES)/basic.txt +expect-set=$(TOP_WRONG) > $(TOP_BUILD)/bad/basic.log 2>&1; then \
	    tail -3 $(TOP_BUILD)/bad/basic.log; echo "test-top-bad: the wrong expectation passed"; exit 1; \
	fi
	@grep -E "^[0-9]+ passed, [1-9][0-9]* failed$$" $(TOP_BUILD)/bad/basic.log \
	    || { tail -5 $(TOP_BUILD)/bad/basic.log; echo "test-top-bad: the run ended without its count line"; exit 1; }
	@grep -m 1 "FAIL records match the model" $(TOP_BUILD)/bad/basic.log \
	    || { grep FAIL $(TOP_BUILD)/bad/basic.log | head -3; echo "test-top-bad: failed, but not in the records"; exit 1; }
	@echo "test-top-bad: pass, the record check caught the wrong expectation"

# Line coverage of the RTL over the CI set, outside CI. The summary counts
# the lines of rtl/ only.
TOP_COVERAGE_BINARY := $(TOP_BUILD)/coverage/tb_top

$(TOP_COVERAGE_BINARY): $(TOP_SV) $(TOP_CPP) $(TOP_HEADERS) $(TOP_MODEL_LIB) tb/top/lint.vlt mk/top.mk
	@mkdir -p $(TOP_BUILD)
	@echo "top: building the Verilator testbench with line coverage"
	$(VERILATOR) $(TOP_VERILATOR_FLAGS) --coverage-line -Mdir $(TOP_BUILD)/coverage -o tb_top \
	    lint/waivers.vlt tb/prims/lint.vlt tb/models/lint.vlt tb/top/lint.vlt \
	    $(TOP_SV) $(TOP_CPP) > $(TOP_BUILD)/coverage.log 2>&1 \
	    || (grep -E "%Error|error:" $(TOP_BUILD)/coverage.log | head -20; exit 1)

test-top-coverage: $(TOP_COVERAGE_BINARY)
	-tb/top/run_scenarios.sh $(TOP_COVERAGE_BINARY) $(TOP_BUILD)/coverage_runs $(TOP_JOBS) \
	    $(addprefix $(TOP_CASES)/,$(addsuffix .txt,$(or $(SCENARIO),$(TOP_SCENARIOS_CI))))
	verilator_coverage --write $(TOP_BUILD)/coverage_runs/merged.dat $(TOP_BUILD)/coverage_runs/*.dat
	rm -rf $(TOP_BUILD)/coverage_runs/annotated
	verilator_coverage --annotate $(TOP_BUILD)/coverage_runs/annotated --annotate-all --annotate-min 1 \
	    $(TOP_BUILD)/coverage_runs/merged.dat | tee $(TOP_BUILD)/coverage_runs/summary.txt
	$(PYTHON) tb/top/coverage_summary.py $(TOP_BUILD)/coverage_runs/annotated rtl
