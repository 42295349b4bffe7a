# Continuous integration

UNIT_TESTS := test-scripts check-docs check-pins check-pins-bad test-model test-tbmodels \
              test-link test-reg-cdc test-hyperram test-lanes test-eth test-sched test-sched-bad \
              test-corr test-merge test-flash test-flash-image test-top-checker
LINT_TARGETS := lint-top lint-link lint-hyperram lint-lanes lint-eth lint-sched lint-corr lint-merge
PLANTED_TIMEOUT ?= 1200

.PHONY: ci lint lint-top print-unit-tests planted test-top-ci

ci:
	bash scripts/run_ci.sh

print-unit-tests:
	@echo $(UNIT_TESTS)

lint: $(LINT_TARGETS)

# Lint the whole design in Verilator and Yosys read_slang
lint-top:
	@echo "lint-top: verilator -Wall on $(TOP)"
	$(VERILATOR) --lint-only -Wall lint/waivers.vlt tb/prims/lint.vlt -f tb/prims/prims.f \
	    $(RTL_ALL) --top-module $(TOP)
	@echo "lint-top: yosys read_slang on $(TOP)"
	$(YOSYS) -q -p 'read_verilog -lib +/ecp5/cells_sim.v; read_slang -v $(ECP5_CELLS)/cells_bb.v --top $(TOP) $(RTL_ALL)'
	@echo "lint-top: passed"

# Plant the faults of the committed table and check that each is caught
planted:
	$(PYTHON) scripts/planted_bugs.py run --work $(BUILD)/planted --timeout $(PLANTED_TIMEOUT)

# Run the top-level scenarios; a failing check passes CI only when it is
# listed as a known miss, and a listed miss that passes again fails CI
test-top-ci:
	rm -rf $(BUILD)/top/runs
	-$(MAKE) --no-print-directory test-top
	$(PYTHON) scripts/known_misses.py $(BUILD)/top/runs --list tests/cases/top/known_misses.txt $(TOP_SCENARIOS_CI)
