PHYSICAL_PNR := laypnr -threads 4 -exit
PHYSICAL_DIR := $(BUILD)/signoff_physical

# the whole sign-off runs of both levels, and the layouts that the targets were derived from
PHYSICAL_CHANNEL_FINAL := $(BUILD)/signoff/dte_channel/layout/final
PHYSICAL_TOP_FINAL := $(BUILD)/signoff/dte/layout/final
PHYSICAL_CHANNEL_REPORT := $(BUILD)/signoff/dte_channel/report.json
PHYSICAL_TOP_REPORT := $(BUILD)/signoff/dte/report.json
PHYSICAL_CHANNEL_START := $(BUILD)/dte_channel/flow/2_scan.def
PHYSICAL_TOP_START := $(BUILD)/dte/flow/2_scan.def
PHYSICAL_CHANNEL_LEF := $(BUILD)/dte_channel/views/dte_channel.lef
PHYSICAL_CHANNEL_LIB := $(BUILD)/dte_channel/views/dte_channel_ss.lib
PHYSICAL_SRAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
PHYSICAL_SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
PHYSICAL_KIT_LEFS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

# bars and conditions
PHYSICAL_SLVT_LIMIT := 28
PHYSICAL_IR_LIMIT := 3
PHYSICAL_IR_PARTITION_SHARE := 1
PHYSICAL_IR_TOP_SHARE := 2
PHYSICAL_SUPPLY := 0.63
PHYSICAL_ACTIVITY := 0.1
PHYSICAL_SRAM_MW := 3.0

PHYSICAL_BAD := tests/signoff_bad

.PHONY: signoff-physical physical-floorplan physical-slvt physical-ir physical-xcheck

# every check runs, even after one has failed, and the verdict comes last
signoff-physical:
	@failed=""; \
	for check in physical-floorplan physical-slvt physical-ir physical-xcheck; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff physical: FAIL:$$failed"; exit 1; fi; \
	echo "signoff physical: PASS, reports in $(PHYSICAL_DIR)"

# out folder, flow folder, partition LEF, partition start and final DEF, top start and final DEF
define physical_floorplan
	@mkdir -p $(1)
	@python3 scripts/check_floorplan.py --platform $(PLATFORM_DIR) --flow $(strip $(2)) --lef $(strip $(3)) \
	  --lef $(PHYSICAL_SRAM_LEF) --report $(1)/floorplan.txt \
	  dte_channel:$(strip $(4)):$(strip $(5)) dte:$(strip $(6)):$(strip $(7))
endef

physical-floorplan:
	$(call physical_floorplan,$(PHYSICAL_DIR),flow,$(PHYSICAL_CHANNEL_LEF),$(PHYSICAL_CHANNEL_START),\
	  $(PHYSICAL_CHANNEL_FINAL).def,$(PHYSICAL_TOP_START),$(PHYSICAL_TOP_FINAL).def)

# out folder, then the netlists, top first
define physical_slvt
	@mkdir -p $(1)
	@python3 scripts/signoff/physical_slvt.py $(addprefix --lef ,$(PHYSICAL_KIT_LEFS) $(PHYSICAL_SRAM_LEF) $(3)) \
	  $(addprefix --netlist ,$(2)) --limit $(PHYSICAL_SLVT_LIMIT) --report $(1)/slvt.txt
endef

physical-slvt:
	$(call physical_slvt,$(PHYSICAL_DIR),$(PHYSICAL_TOP_FINAL).v $(PHYSICAL_CHANNEL_FINAL).v,$(PHYSICAL_CHANNEL_LEF))

# out folder, level, DEF, constraints, sign-off report (empty for the estimate), macro LEFs, macro Liberty,
# figures of the partition (top only), fixed macro powers in mW
define physical_ir_level
	@mkdir -p $(1)
	@rm -f $(1)/$(2).figures
	@python3 scripts/signoff/physical_ir.py workload --level $(2) --report "$(strip $(5))" --out $(1)/$(2).power
	@PLATFORM_DIR=$(PLATFORM_DIR) IR_LEVEL=$(2) IR_OUT=$(1) IR_DEF=$(3) IR_SDC=$(4) IR_POWER=$(1)/$(2).power \
	  IR_LEFS="$(strip $(6))" IR_LIBS="$(strip $(7))" IR_BLOCK_FIGURES="$(strip $(8))" IR_MACRO_MW="$(strip $(9))" \
	  IR_SUPPLY=$(PHYSICAL_SUPPLY) IR_ACTIVITY=$(PHYSICAL_ACTIVITY) \
	  $(PHYSICAL_PNR) scripts/signoff/physical_ir.tcl > $(1)/$(2).log 2>&1 \
	  || { grep "^ir:" $(1)/$(2).log || tail -n 20 $(1)/$(2).log; echo "ir: $(2): analysis failed, log $(1)/$(2).log"; exit 1; }
endef

# out folder, partition's report, top's report
define physical_ir
	$(call physical_ir_level,$(1),dte_channel,$(PHYSICAL_CHANNEL_FINAL).def,constraints/dte_channel_func.sdc,$(2))
	$(call physical_ir_level,$(1),dte,$(PHYSICAL_TOP_FINAL).def,constraints/dte_func.sdc,$(3),\
	  $(PHYSICAL_SRAM_LEF) $(PHYSICAL_CHANNEL_LEF),$(PHYSICAL_SRAM_LIB) $(PHYSICAL_CHANNEL_LIB),\
	  $(1)/dte_channel.figures,fakeregfile_128x64 $(PHYSICAL_SRAM_MW))
	@python3 scripts/signoff/physical_ir.py sum --partition $(1)/dte_channel.figures --top $(1)/dte.figures \
	  --limit-pct $(PHYSICAL_IR_LIMIT) --partition-share-pct $(PHYSICAL_IR_PARTITION_SHARE) \
	  --top-share-pct $(PHYSICAL_IR_TOP_SHARE) --activity $(PHYSICAL_ACTIVITY) --report $(1)/ir.txt
endef

physical-ir:
	$(call physical_ir,$(PHYSICAL_DIR)/ir,$(PHYSICAL_CHANNEL_REPORT),$(PHYSICAL_TOP_REPORT))

physical-xcheck:
	@$(MAKE) --no-print-directory xcheck XCHECK_DIR=$(PHYSICAL_DIR)/xcheck

# each bad input must make its check fail, in the way named
PHYSICAL_FAIL_CASES := floorplan floorplan-missing slvt slvt-missing ir ir-missing xcheck
PHYSICAL_FAIL_DIR := $(PHYSICAL_DIR)/bad
PHYSICAL_ABSENT := $(PHYSICAL_FAIL_DIR)/absent/final

.PHONY: check-signoff-physical-fails $(addprefix physical-fails-,$(PHYSICAL_FAIL_CASES))

check-signoff-physical-fails:
	@passed=0; failed=""; \
	for case in $(PHYSICAL_FAIL_CASES); do \
	  echo "== $$case"; \
	  if $(MAKE) --no-print-directory physical-fails-$$case; then passed=$$((passed + 1)); else failed="$$failed $$case"; fi; \
	done; \
	echo "$$passed passed, $$(echo $$failed | wc -w) failed"; \
	if [ -n "$$failed" ]; then echo "signoff physical: bad inputs not caught:$$failed"; exit 1; fi

# command, log, pattern that the failure must print
define physical_must_fail
	@mkdir -p $(PHYSICAL_FAIL_DIR)
	@if $(1) > $(2) 2>&1; then \
	  cat $(2); echo "the check passed a bad input"; exit 1; \
	elif ! grep -q -e "$(strip $(3))" $(2); then \
	  cat $(2); echo "the check failed, but not with: $(strip $(3))"; exit 1; \
	fi
	@grep -e "$(strip $(3))" $(2)
	@echo "failed as it must"
endef

# starting utilization of 75%, rows changed after the start, a channel of 12 um
physical-fails-floorplan:
	$(call physical_must_fail,$(MAKE) --no-print-directory physical-floorplan-bad,$(PHYSICAL_FAIL_DIR)/floorplan.log,\
	  floorplan: 3 targets missed)
	@python3 scripts/check_floorplan.py --self-test $(PHYSICAL_BAD)/physical_floorplan

.PHONY: physical-floorplan-bad
physical-floorplan-bad:
	$(call physical_floorplan,$(PHYSICAL_FAIL_DIR)/floorplan,$(PHYSICAL_BAD)/physical_floorplan/flow,\
	  $(PHYSICAL_BAD)/physical_floorplan/dte_channel.lef,\
	  $(PHYSICAL_BAD)/physical_floorplan/dte_channel_start.def,$(PHYSICAL_BAD)/physical_floorplan/dte_channel_final.def,\
	  $(PHYSICAL_BAD)/physical_floorplan/dte_start.def,$(PHYSICAL_BAD)/physical_floorplan/dte_final.def)

physical-fails-floorplan-missing:
	$(call physical_must_fail,$(MAKE) --no-print-directory physical-floorplan PHYSICAL_DIR=$(PHYSICAL_FAIL_DIR)/missing \
	  PHYSICAL_CHANNEL_FINAL=$(PHYSICAL_ABSENT),$(PHYSICAL_FAIL_DIR)/floorplan_missing.log,\
	  missing $(PHYSICAL_ABSENT).def)

# the partition has 3 SLVT cells in 10, and would pass if its 12 fill cells were counted
physical-fails-slvt:
	$(call physical_must_fail,$(MAKE) --no-print-directory physical-slvt-bad,$(PHYSICAL_FAIL_DIR)/slvt.log,\
	  dte_channel: SLVT share 30.0% over 28%)
	@if grep -q "die .* over" $(PHYSICAL_FAIL_DIR)/slvt.log; then echo "the die passes, and was failed"; exit 1; fi

.PHONY: physical-slvt-bad
physical-slvt-bad:
	$(call physical_slvt,$(PHYSICAL_FAIL_DIR)/slvt,$(PHYSICAL_BAD)/physical_slvt/dte.v $(PHYSICAL_BAD)/physical_slvt/dte_channel.v,)

physical-fails-slvt-missing:
	$(call physical_must_fail,$(MAKE) --no-print-directory physical-slvt PHYSICAL_DIR=$(PHYSICAL_FAIL_DIR)/missing \
	  PHYSICAL_CHANNEL_FINAL=$(PHYSICAL_ABSENT),$(PHYSICAL_FAIL_DIR)/slvt_missing.log,\
	  missing input $(PHYSICAL_ABSENT).v)

# the partition's report claims a workload of 150 mW
physical-fails-ir:
	$(call physical_must_fail,$(MAKE) --no-print-directory physical-ir-bad,$(PHYSICAL_FAIL_DIR)/ir.log,\
	  ir: u_channel0 VDD: .* mV over 18.9 mV)

.PHONY: physical-ir-bad
physical-ir-bad:
	$(call physical_ir,$(PHYSICAL_FAIL_DIR)/ir,$(PHYSICAL_BAD)/physical_ir/report.json,)

physical-fails-ir-missing:
	$(call physical_must_fail,$(MAKE) --no-print-directory physical-ir PHYSICAL_DIR=$(PHYSICAL_FAIL_DIR)/missing \
	  PHYSICAL_CHANNEL_FINAL=$(PHYSICAL_ABSENT) PHYSICAL_CHANNEL_REPORT=,\
	  $(PHYSICAL_FAIL_DIR)/ir_missing.log,missing input $(PHYSICAL_ABSENT).def)

physical-fails-xcheck:
	@$(MAKE) --no-print-directory check-xcheck-fails XCHECK_DIR=$(PHYSICAL_DIR)/xcheck
