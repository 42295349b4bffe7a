# Self-tests of the sign-off scripts: each must pass a good input and fail every bad one

SCRIPT_CASES := tests/cases/scripts

.PHONY: test-scripts

test-scripts:
	@echo "test-scripts: good reports must pass"
	$(PYTHON) scripts/check_timing.py $(SCRIPT_CASES)/report_good.json --clocks px_clk,mem_clk --log $(SCRIPT_CASES)/nextpnr_good.log \
	    --globals px_clk,mem_clk
	$(PYTHON) scripts/utilization.py --nextpnr $(SCRIPT_CASES)/pack_good.json --budget doc/sizing.rst
	$(PYTHON) scripts/unit_breakdown.py $(SCRIPT_CASES)/netlist_good.json --budget doc/sizing.rst > /dev/null
	$(PYTHON) scripts/check_crossings.py $(SCRIPT_CASES)/report_good.json
	$(PYTHON) scripts/release_gate.py --committed 1 1=$(SCRIPT_CASES)/release/pass.status 2=$(SCRIPT_CASES)/release/fail.status \
	    3=$(SCRIPT_CASES)/release/pass.status 4=$(SCRIPT_CASES)/release/missing.status
	$(PYTHON) scripts/known_misses.py $(SCRIPT_CASES)/top_runs_pinned --list $(SCRIPT_CASES)/known_misses_records.txt records
	@echo "test-scripts: bad reports must fail"
	@set -e; fails=0; \
	for case in "check_timing.py $(SCRIPT_CASES)/report_missed_clock.json --clocks px_clk,mem_clk" \
	            "check_timing.py $(SCRIPT_CASES)/report_good.json --clocks px_clk,mem_clk,eth_clk" \
	            "check_timing.py $(SCRIPT_CASES)/missing.json --clocks px_clk" \
	            "check_timing.py $(SCRIPT_CASES)/report_good.json --clocks px_clk,mem_clk --log $(SCRIPT_CASES)/nextpnr_hold.log" \
	            "check_timing.py $(SCRIPT_CASES)/report_good.json --clocks px_clk,mem_clk --log $(SCRIPT_CASES)/nextpnr_unrouted.log" \
	            "check_timing.py $(SCRIPT_CASES)/report_good.json --clocks px_clk,mem_clk --log $(SCRIPT_CASES)/nextpnr_no_global.log --globals px_clk,mem_clk" \
	            "utilization.py --nextpnr $(SCRIPT_CASES)/pack_over_ceiling.json --budget doc/sizing.rst" \
	            "unit_breakdown.py $(SCRIPT_CASES)/netlist_unassigned.json --budget doc/sizing.rst" \
	            "unit_breakdown.py $(SCRIPT_CASES)/netlist_good.json --budget doc/specification.rst" \
	            "check_crossings.py $(SCRIPT_CASES)/report_slow_crossing.json" \
	            "check_crossings.py $(SCRIPT_CASES)/report_no_nets.json" \
	            "check_crossings.py $(SCRIPT_CASES)/report_crossing_logic.json" \
	            "utilization.py --yosys $(SCRIPT_CASES)/stat_over_budget.txt --budget doc/sizing.rst" \
	            "utilization.py --yosys $(SCRIPT_CASES)/stat_over_device.txt --budget doc/sizing.rst" \
	            "utilization.py --yosys $(SCRIPT_CASES)/report_good.json --budget doc/sizing.rst" \
	            "utilization.py --yosys $(SCRIPT_CASES)/stat_over_budget.txt --budget doc/specification.rst" \
	            "known_misses.py $(SCRIPT_CASES)/top_runs --list tests/cases/top/known_misses.txt basic" \
	            "known_misses.py $(SCRIPT_CASES)/top_runs --list tests/cases/top/known_misses.txt stalls" \
	            "known_misses.py $(SCRIPT_CASES)/top_runs --list $(SCRIPT_CASES)/known_misses_records.txt records" \
	            "known_misses.py $(SCRIPT_CASES)/top_runs_changed --list $(SCRIPT_CASES)/known_misses_records.txt records" \
	            "release_gate.py --committed 1 1=$(SCRIPT_CASES)/release/fail.status 2=$(SCRIPT_CASES)/release/pass.status 3=$(SCRIPT_CASES)/release/pass.status 4=$(SCRIPT_CASES)/release/pass.status" \
	            "release_gate.py --committed 1 1=$(SCRIPT_CASES)/release/pass.status 2=$(SCRIPT_CASES)/release/fail.status 3=$(SCRIPT_CASES)/release/missing.status 4=$(SCRIPT_CASES)/release/garbled.status" \
	            "release_gate.py --committed 1 1=$(SCRIPT_CASES)/release/missing.status 2=$(SCRIPT_CASES)/release/pass.status" \
	            "release_gate.py --committed 1 2=$(SCRIPT_CASES)/release/pass.status 3=$(SCRIPT_CASES)/release/pass.status"; do \
	    if $(PYTHON) scripts/$$case > /dev/null 2>&1; then \
	        echo "test-scripts: MISSED, passed: $$case"; fails=$$((fails + 1)); \
	    else \
	        echo "test-scripts: caught: $$case"; \
	    fi; \
	done; \
	echo "test-scripts: 23 bad inputs, $$fails passed wrongly"; test $$fails -eq 0

.PHONY: check-docs

# every document must parse without a warning
check-docs:
	$(PYTHON) scripts/check_docs.py
