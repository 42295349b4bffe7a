# Register crossing unit test

BUILD ?= build
IVERILOG ?= iverilog
REGBUS_DIR := $(BUILD)/regbus
REGBUS_RTL := rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/reg_cdc.sv
# half periods of the word, corr, px and mem clocks in ns
REGBUS_CLOCKS := 5.0 6.25 4.545 3.333

.PHONY: test-reg-cdc

$(REGBUS_DIR)/tb_reg_cdc.vvp: $(REGBUS_RTL) tests/unit/regbus/tb_reg_cdc.sv mk/regbus.mk
	@mkdir -p $(REGBUS_DIR)
	$(IVERILOG) -g2012 -o $@ -s tb_reg_cdc tests/unit/regbus/tb_reg_cdc.sv $(REGBUS_RTL)

# Run the bench once for each domain clock, each with its own log.
test-reg-cdc: $(REGBUS_DIR)/tb_reg_cdc.vvp
	@failed=""; \
	for half in $(REGBUS_CLOCKS); do \
	    echo "test-reg-cdc: domain clock half period $$half ns"; \
	    timeout 300 vvp -n $< +dom_half_period=$$half > $(REGBUS_DIR)/run_$$half.log 2>&1; \
	    if grep -q "tb_reg_cdc: PASS" $(REGBUS_DIR)/run_$$half.log; then \
	        grep "checks," $(REGBUS_DIR)/run_$$half.log; \
	    else \
	        grep -m 8 "ERROR" $(REGBUS_DIR)/run_$$half.log; \
	        echo "test-reg-cdc: FAILED at $$half ns, see $(REGBUS_DIR)/run_$$half.log"; \
	        failed="$$failed $$half"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "test-reg-cdc: FAIL"; exit 1; fi; \
	echo "test-reg-cdc: all passed"
