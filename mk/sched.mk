# Line banks and memory scheduler unit

SCHED_BUILD := $(BUILD)/sched
SCHED_TB := tests/unit/sched
SCHED_SRC := rtl/common/pipe_skid.sv rtl/px/line_banks.sv rtl/px/line_valid_map.sv rtl/px/mem_scheduler.sv \
             rtl/px/sched_divider.sv rtl/px/sched_assembler.sv rtl/px/sched_write_path.sv \
             rtl/px/sched_regs.sv rtl/px/sched_completions.sv rtl/px/sched_offsets.sv rtl/px/sched_strip.sv rtl/px/sched_corr_gate.sv rtl/px/record_log.sv rtl/px/px_memory.sv
SCHED_JOBS ?= 2

.PHONY: test-sched test-sched-bad lint-sched ooc-sched

$(SCHED_BUILD)/obj/tb_px_memory: $(SCHED_SRC) $(SCHED_TB)/tb_px_memory.cpp
	@echo "== building the px memory testbench"
	@mkdir -p $(SCHED_BUILD)
	verilator --cc --exe --build -O2 -j $(SCHED_JOBS) -Wall --top-module px_memory -GCHANNEL_BEATS=256 \
	    --Mdir $(SCHED_BUILD)/obj $(SCHED_SRC) $(SCHED_TB)/tb_px_memory.cpp -o tb_px_memory \
	    > $(SCHED_BUILD)/obj.log 2>&1 || (tail -30 $(SCHED_BUILD)/obj.log; exit 1)

test-sched: $(SCHED_BUILD)/obj/tb_px_memory
	@echo "== running the px memory cases"
	$(SCHED_BUILD)/obj/tb_px_memory

lint-sched:
	@echo "== linting the px memory unit"
	verilator --lint-only -Wall --top-module px_memory $(SCHED_SRC)
	@mkdir -p $(SCHED_BUILD)
	iverilog -g2012 -o $(SCHED_BUILD)/px_memory.vvp -s px_memory $(SCHED_SRC)
	TMPDIR=/tmp $(YOSYS) -q -p 'read_slang --top px_memory $(SCHED_SRC)'

# The pitch beyond the ring must stop on the scheduler's assertion, and a
# build that believes the response channels are larger than they are must
# make a read wait at the head of a command queue during the row stall.
$(SCHED_BUILD)/obj_roomy/tb_px_memory: $(SCHED_SRC) $(SCHED_TB)/tb_px_memory.cpp
	@echo "== building the px memory testbench with oversized credits"
	@mkdir -p $(SCHED_BUILD)
	verilator --cc --exe --build -O2 -j $(SCHED_JOBS) -Wall --top-module px_memory -GCHANNEL_BEATS=1000 \
	    --Mdir $(SCHED_BUILD)/obj_roomy $(SCHED_SRC) $(SCHED_TB)/tb_px_memory.cpp -o tb_px_memory \
	    > $(SCHED_BUILD)/obj_roomy.log 2>&1 || (tail -30 $(SCHED_BUILD)/obj_roomy.log; exit 1)

test-sched-bad: $(SCHED_BUILD)/obj/tb_px_memory $(SCHED_BUILD)/obj_roomy/tb_px_memory
	@echo "== running the pitch beyond the ring, which must fail"
	@if $(SCHED_BUILD)/obj/tb_px_memory beyond > $(SCHED_BUILD)/beyond.log 2>&1; then \
	    echo "sched: the pitch beyond the ring passed"; exit 1; fi
	@grep -q 'no read targets an overwritten slot' $(SCHED_BUILD)/beyond.log \
	    || { tail -5 $(SCHED_BUILD)/beyond.log; echo "sched: the assertion did not fire"; exit 1; }
	@grep 'no read targets' $(SCHED_BUILD)/beyond.log | head -1
	@echo "== running the row stall with oversized credits, which must fail"
	@if $(SCHED_BUILD)/obj_roomy/tb_px_memory "row stall" > $(SCHED_BUILD)/roomy.log 2>&1; then \
	    echo "sched: oversized credits passed"; exit 1; fi
	@grep -q 'a read waited for response room' $(SCHED_BUILD)/roomy.log \
	    || { tail -5 $(SCHED_BUILD)/roomy.log; echo "sched: the room check did not fire"; exit 1; }
	@grep 'a read waited' $(SCHED_BUILD)/roomy.log | head -1
	@echo "sched: both bad inputs were caught"

# Out-of-context timing, each unit alone at a third above the px clock
SCHED_FREQ ?= 147
SCHED_SEED ?= 1
mem_scheduler_SRC := rtl/px/mem_scheduler.sv rtl/px/sched_divider.sv rtl/px/sched_offsets.sv
line_banks_SRC := rtl/px/line_banks.sv
px_memory_SRC := $(SCHED_SRC)

$(SCHED_BUILD)/syn/%.json: $(SCHED_SRC)
	@echo "== yosys $*"
	@mkdir -p $(SCHED_BUILD)/syn
	TMPDIR=/tmp $(YOSYS) -q -l $(SCHED_BUILD)/syn/$*.yosys.log \
	    -p "read_slang $($*_SRC) --top $*; synth_ecp5 -top $* -json $@; tee -o $(SCHED_BUILD)/syn/$*.stat stat"

$(SCHED_BUILD)/pnr/%.log: $(SCHED_BUILD)/syn/%.json
	@echo "== nextpnr $* at $(SCHED_FREQ) MHz"
	@mkdir -p $(SCHED_BUILD)/pnr
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --router router2 \
	    --json $< --freq $(SCHED_FREQ) --seed $(SCHED_SEED) --report $(SCHED_BUILD)/pnr/$*.report.json \
	    --log $@ > /dev/null || grep -q 'FAIL at' $@

# A timing miss keeps its log, is reported, and fails the target at the end.
.SECONDARY: $(SCHED_BUILD)/syn/mem_scheduler.json $(SCHED_BUILD)/syn/line_banks.json \
            $(SCHED_BUILD)/syn/px_memory.json

ooc-sched: $(SCHED_BUILD)/pnr/mem_scheduler.log $(SCHED_BUILD)/pnr/line_banks.log $(SCHED_BUILD)/pnr/px_memory.log
	@missed=0; for log in $^; do \
	    figure=$$(grep -E "Max frequency for clock" $$log | tail -1); \
	    [ -n "$$figure" ] || { echo "$$log: no frequency reported"; missed=1; }; \
	    echo "$$(basename $$log .log): $${figure#*: }"; \
	    echo "$$figure" | grep -q PASS || missed=1; done; \
	[ $$missed -eq 0 ] || { echo "ooc-sched: a unit misses $(SCHED_FREQ) MHz"; exit 1; }
