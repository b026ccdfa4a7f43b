SIM := poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps --error-exit 1
XCHECK_DIR := $(BUILD)/xcheck
XCHECK_SEED := 1
XCHECK_FILES := $(RTL_FILES) $(MACRO_MODELS) tests/models/ICGx1_ASAP7_75t_R.sv tests/xcheck/xcheck_tb.sv

# log name, extra options
define xcheck_run
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(XCHECK_FILES) > $(XCHECK_DIR)/files.f
	@$(SIM) -f $(XCHECK_DIR)/files.f --top xcheck_tb --seed $(XCHECK_SEED) $(2) > $(XCHECK_DIR)/$(1).log 2>&1; \
	  echo $$? > $(XCHECK_DIR)/$(1).status
	@grep -h "^xcheck:" $(XCHECK_DIR)/$(1).log || true
endef

.PHONY: xcheck check-xcheck-fails

# four-state run of the whole block from an unknown start
xcheck:
	$(call xcheck_run,xcheck,)
	@if [ "$$(cat $(XCHECK_DIR)/xcheck.status)" != 0 ] || ! grep -q "^xcheck: PASS" $(XCHECK_DIR)/xcheck.log; then \
	  tail -n 20 $(XCHECK_DIR)/xcheck.log; echo "xcheck: FAIL"; exit 1; \
	fi

# the ring output is forced unknown after release, and the check must report it
check-xcheck-fails:
	$(call xcheck_run,xcheck_forced,-D XCHECK_FORCE_X)
	@if [ "$$(cat $(XCHECK_DIR)/xcheck_forced.status)" != 0 ] && grep -q "^xcheck: FAIL" $(XCHECK_DIR)/xcheck_forced.log; then \
	  echo "xcheck: the forced unknown is found, as it must be"; \
	else \
	  tail -n 20 $(XCHECK_DIR)/xcheck_forced.log; echo "xcheck: the forced unknown is not found"; exit 1; \
	fi

SCAN_SHIFT_DIR := $(BUILD)/scan_shift
SCAN_SHIFT_PREPARE := python3 scripts/scan_shift.py --kit $(PLATFORM_DIR)/verilog/stdcell --bench tests/scan/scan_shift_tb.sv
SCAN_CHANNEL := --top dte_channel --netlist $(BUILD)/dte_channel/flow/4_cts.v \
  --chains $(BUILD)/dte_channel/flow/reports/scan_chains.txt
SCAN_TOP := --top dte --netlist $(BUILD)/dte/flow/4_cts.v --chains $(BUILD)/dte/flow/reports/scan_chains.txt \
  --partition-netlist $(BUILD)/dte_channel/flow/4_cts.v \
  --partition-chains $(BUILD)/dte_channel/flow/reports/scan_chains.txt --partitions 4 --model $(MACRO_MODELS)

# run folder; the kit's timing checks are off, since the netlist has no delays yet
define scan_shift_run
	@$(SIM) -nospecify -f $(1)/files.f --top scan_shift_tb > $(1)/sim.log 2>&1; echo $$? > $(1)/status
	@grep -h "^scan shift:\|ERROR\|error:" $(1)/sim.log || true
endef

define scan_shift_verdict
	@if [ "$$(cat $(1)/status)" != 0 ] || ! grep -q "^scan shift: PASS" $(1)/sim.log; then \
	  echo "scan shift: FAIL (exit $$(cat $(1)/status), log $(1)/sim.log)"; exit 1; \
	fi
endef

.PHONY: scan-shift scan-shift-dte_channel scan-shift-dte check-scan-fails
scan-shift: scan-shift-dte_channel scan-shift-dte

# every chain of the partition, in its order after the clock tree
scan-shift-dte_channel: $(BUILD)/dte_channel/flow/4_cts.odb tests/scan/scan_shift_tb.sv scripts/scan_shift.py
	@rm -rf $(SCAN_SHIFT_DIR)/dte_channel
	@$(SCAN_SHIFT_PREPARE) $(SCAN_CHANNEL) --out $(SCAN_SHIFT_DIR)/dte_channel
	$(call scan_shift_run,$(SCAN_SHIFT_DIR)/dte_channel)
	$(call scan_shift_verdict,$(SCAN_SHIFT_DIR)/dte_channel)

# all 36 chains of the block, with the partition netlist after its clock tree in each of the four instances
scan-shift-dte: $(BUILD)/dte/flow/4_cts.odb $(BUILD)/dte_channel/flow/4_cts.odb tests/scan/scan_shift_tb.sv \
  scripts/scan_shift.py
	@rm -rf $(SCAN_SHIFT_DIR)/dte
	@$(SCAN_SHIFT_PREPARE) $(SCAN_TOP) --out $(SCAN_SHIFT_DIR)/dte
	$(call scan_shift_run,$(SCAN_SHIFT_DIR)/dte)
	$(call scan_shift_verdict,$(SCAN_SHIFT_DIR)/dte)

# one flop of the partition is taken out of its chain, and exactly that chain must fail
check-scan-fails: $(BUILD)/dte_channel/flow/4_cts.odb tests/scan/scan_shift_tb.sv scripts/scan_shift.py \
  tests/cases/scan_break_chain.py
	@rm -rf $(SCAN_SHIFT_DIR)/broken
	@mkdir -p $(SCAN_SHIFT_DIR)/broken
	@python3 tests/cases/scan_break_chain.py $(BUILD)/dte_channel/flow/4_cts.v $(SCAN_SHIFT_DIR)/broken/dte_channel.v
	@$(SCAN_SHIFT_PREPARE) $(SCAN_CHANNEL) --netlist $(SCAN_SHIFT_DIR)/broken/dte_channel.v --out $(SCAN_SHIFT_DIR)/broken
	$(call scan_shift_run,$(SCAN_SHIFT_DIR)/broken)
	@if [ "$$(cat $(SCAN_SHIFT_DIR)/broken/status)" != 0 ] && grep -q "scan shift: FAIL," $(SCAN_SHIFT_DIR)/broken/sim.log \
	  && [ "$$(grep -c '^scan shift: chain .* FAIL$$' $(SCAN_SHIFT_DIR)/broken/sim.log)" = 1 ]; then \
	  echo "scan shift: the broken chain is found, as it must be"; \
	else \
	  echo "scan shift: the broken chain is not found"; exit 1; \
	fi
