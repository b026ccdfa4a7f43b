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
