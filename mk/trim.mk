TRIM_VIEWS := views/dte_strobe_trim
TRIM_MODEL := $(TRIM_VIEWS)/dte_strobe_trim.sv
TRIM_LEF := $(TRIM_VIEWS)/dte_strobe_trim.lef
TRIM_LIBS := $(foreach corner,ss tt ff,$(TRIM_VIEWS)/dte_strobe_trim_$(corner).lib)
TRIM_BAD := tests/cases/trim_views_bad
TRIM_BUILD ?= $(BUILD)/trim_views

.PHONY: trim-views check-trim-views check-trim-views-fails trim-views-yosys trim-views-yosys-fails

# regenerates the committed views
trim-views:
	python3 scripts/trim_views.py --out $(TRIM_VIEWS)

check-trim-views:
	python3 scripts/check_trim_views.py --model $(TRIM_MODEL) --lef $(TRIM_LEF) $(addprefix --lib ,$(TRIM_LIBS))

# arguments, exit status, text that must be reported
define trim_check_fails
	@out=$$(python3 scripts/check_trim_views.py --model $(TRIM_MODEL) $(1) 2>&1); status=$$?; echo "$$out"; \
	if [ $$status -ne $(2) ]; then echo "trim views: exit $$status, where $(2) was expected"; exit 1; fi; \
	if ! echo "$$out" | grep -qF "$(3)"; then echo "trim views: '$(3)' was not reported"; exit 1; fi

endef

check-trim-views-fails:
	$(call trim_check_fails,--lef $(TRIM_BAD)/swapped_direction.lef $(addprefix --lib ,$(TRIM_LIBS)),1,strobe_out is input)
	$(call trim_check_fails,--lef $(TRIM_BAD)/missing_pin.lef $(addprefix --lib ,$(TRIM_LIBS)),1,port strobe_out of the model is missing)
	$(call trim_check_fails,--lef $(TRIM_LEF) --lib $(TRIM_BAD)/narrow_code.lib,1,code has bits [3:0])
	$(call trim_check_fails,--lef $(TRIM_LEF) --lib $(TRIM_BAD)/narrow_code.lib,1,strobe_enable is not a port of the model)
	$(call trim_check_fails,--lef $(TRIM_LEF) --lib $(TRIM_BAD)/truncated.lib,2,the check could not run)
	@echo "trim views: the check fails on every bad input, as it must"

# any warning from the Liberty reader counts as a failure
trim-views-yosys:
	yosys -q -e '.*' -p '$(foreach lib,$(TRIM_LIBS),read_liberty -lib $(lib);)'
	@echo "trim views: Yosys reads $(words $(TRIM_LIBS)) Liberty files"

trim-views-yosys-fails:
	@if yosys -q -e '.*' -p 'read_liberty -lib $(TRIM_BAD)/truncated.lib'; then \
	  echo "trim views: Yosys read the cut-off Liberty file"; exit 1; fi
	@echo "trim views: Yosys fails on the cut-off Liberty file, as it must"
