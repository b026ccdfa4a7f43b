SYNTH_SCRIPT := tools/synth.tcl
SYNTH_LEVELS := dte_channel dte

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

.PHONY: synth $(addprefix synth-,$(SYNTH_LEVELS))
synth: $(addprefix synth-,$(SYNTH_LEVELS))

# the checkout is laid anew each session while build/ stays, so a netlist is rebuilt only when the
# content of its inputs changes, and the stamp is rewritten only when its sums differ
define synth_level
SYNTH_INPUTS_$(1) := $(SYNTH_SCRIPT) tools/synth.mk designs/$(1).json constraints/$(1)_func.sdc /opt/signoff/sdc.tcl $$(call design_files,$(1))

synth-$(1): $(BUILD)/$(1)/synth/$(1).v

$(BUILD)/$(1)/synth/inputs.sha256: synth-inputs-force
	@mkdir -p $$(@D)
	@{ gatesyn --version; echo $$(PLATFORM_DIR); sha256sum $$(SYNTH_INPUTS_$(1)); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha256
	PLATFORM_DIR=$$(PLATFORM_DIR) gatesyn tools/synth.tcl $(1) $$(@D) $$(call design_files,$(1)) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[012]|^slvt' $$(@D)/synth.log
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))

.PHONY: synth-inputs-force
synth-inputs-force:
