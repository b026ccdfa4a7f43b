# hold slack of every scan hop in the shift mode, one level, stage, corner and choice of wires a session
LEVEL ?= dte_channel
HOP_STAGE ?= final
HOP_PARASITICS ?= placement
HOP_CORNER ?= FF
HOP_DIR = $(BUILD)/$(LEVEL)/scan_hops
HOP_SUFFIX = $(subst SS,ss,$(subst FF,ff,$(HOP_CORNER)))
HOP_TSV = $(HOP_DIR)/$(HOP_STAGE)_$(HOP_PARASITICS)_$(HOP_SUFFIX).tsv
HOP_LAYOUT = $(if $(filter final,$(HOP_STAGE)),$(BUILD)/$(LEVEL)/final/$(LEVEL),$(BUILD)/$(LEVEL)/flow/$(HOP_STAGE))
HOP_BAD := tests/cases/scan_hops_bad

# sign-off parasitics, extracted from the stage's DEF with the abstracts of every macro the level holds
# the partition's final layout already has this extraction in its views, one model for every corner
HOP_LEFS_dte_channel = $(KIT_LEFS)
HOP_LEFS_dte = $(KIT_LEFS) $(SRAM_LEF) $(CHANNEL_VIEWS)/dte_channel.lef
HOP_EXTRACTION_dte_channel_final = $(CHANNEL_VIEWS)/dte_channel_$(HOP_SUFFIX).spef
HOP_EXTRACTION = $(or $(HOP_EXTRACTION_$(LEVEL)_$(HOP_STAGE)),$(HOP_DIR)/$(HOP_STAGE).spef)
HOP_SPEF = $(if $(filter signoff,$(HOP_PARASITICS)),$(HOP_EXTRACTION))

.PHONY: scan-hops scan-hops-summary check-scan-hops-fails scan-hops-force

# the layouts are read as they stand and never rebuilt from here, since a rule on their targets would start place
# and route whenever the checkout has moved on from the build
scan-hops: export HOP_TSV := $(HOP_TSV)
scan-hops: export HOP_SPEF := $(HOP_SPEF)
scan-hops: export HOP_CORNER := $(HOP_CORNER)
scan-hops: $(filter $(HOP_DIR)/%,$(HOP_SPEF))
	@case "$(HOP_PARASITICS):$(HOP_CORNER)" in placement:SS|placement:FF|signoff:SS|signoff:FF) ;; \
	  *) echo "scan hops: HOP_PARASITICS placement or signoff and HOP_CORNER SS or FF"; exit 1;; esac
	@for file in $(HOP_LAYOUT).odb $(HOP_SPEF); do \
	  test -f $$file || { echo "scan hops: missing $$file"; exit 1; }; \
	done
	@mkdir -p $(HOP_DIR)
	$(call pnr_stage,$(LEVEL),$(HOP_LAYOUT).odb,flow/common/scan_hops.tcl,scan_hops_$(notdir $(basename $(HOP_TSV))),$(HOP_CORNER))
	@grep -h "^scan hops:" $(BUILD)/$(LEVEL)/flow/logs/scan_hops_$(notdir $(basename $(HOP_TSV))).log

$(HOP_DIR)/$(HOP_STAGE)_def.sha256: scan-hops-force
	@mkdir -p $(@D)
	@sha256sum $(HOP_LAYOUT).def $(HOP_LEFS_$(LEVEL)) > $@.new || { rm -f $@.new; echo "scan hops: missing DEF or LEF"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HOP_DIR)/$(HOP_STAGE).spef: $(HOP_DIR)/$(HOP_STAGE)_def.sha256 flow/common/extract_def.tcl
	EXTRACT_LEFS="$(HOP_LEFS_$(LEVEL))" EXTRACT_DEF=$(HOP_LAYOUT).def EXTRACT_SPEF=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(DEF_EXTRACT) flow/common/extract_def.tcl > $(HOP_DIR)/$(HOP_STAGE)_extract.log 2>&1 \
	  || { tail -n 20 $(HOP_DIR)/$(HOP_STAGE)_extract.log; exit 1; }

# one table, or with HOP_BASE (another table's name in the folder, such as final_signoff_ff) the slack of this
# table less that of the base, hop by hop
scan-hops-summary:
	python3 scripts/scan_hops.py $(if $(HOP_BASE),$(HOP_DIR)/$(HOP_BASE).tsv) $(HOP_TSV)

# arguments, text that must be reported
define scan_hops_fails
	@out=$$(python3 scripts/scan_hops.py $(1) 2>&1); status=$$?; echo "$$out"; \
	if [ $$status -ne 1 ]; then echo "scan hops: exit $$status, where 1 was expected"; exit 1; fi; \
	if ! echo "$$out" | grep -qF "$(2)"; then echo "scan hops: '$(2)' was not reported"; exit 1; fi

endef

check-scan-hops-fails:
	$(call scan_hops_fails,$(HOP_BAD)/absent.tsv,absent.tsv: No such file or directory)
	$(call scan_hops_fails,$(HOP_BAD)/bad_row.tsv,bad_row.tsv line 4: could not convert string to float)
	$(call scan_hops_fails,$(HOP_BAD)/short_row.tsv,short_row.tsv line 5: 7 fields, not 8)
	$(call scan_hops_fails,$(HOP_BAD)/unchecked.tsv,no hop with a hold check)
	$(call scan_hops_fails,$(HOP_BAD)/bad_row.tsv $(HOP_BAD)/unchecked.tsv,line 4)
	$(call scan_hops_fails,$(HOP_BAD)/unchecked.tsv $(HOP_BAD)/other_chain.tsv,no hop is in both tables)
	@echo "scan hops: the summary fails on every bad table, as it must"
