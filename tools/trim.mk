# the trim cell's abstract and timing views in the router; any warning or error fails
# log name, LEF, Liberty files at SS, TT and FF
define trim_read
	@mkdir -p $(TRIM_BUILD)
	@TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef TRIM_LEF=$(2) TRIM_LIBS="$(strip $(3))" \
	  TRIM_WORK=$(TRIM_BUILD) laypnr -threads 1 -exit scripts/trim_views_read.tcl > $(TRIM_BUILD)/$(1).log 2>&1; \
	  status=$$?; grep "^trim views:\|WARNING\|ERROR\|^Error" $(TRIM_BUILD)/$(1).log; \
	  if [ $$status -ne 0 ]; then echo "trim views: laypnr stopped with exit $$status ($(TRIM_BUILD)/$(1).log)"; exit 1; fi; \
	  if grep -q "WARNING\|ERROR" $(TRIM_BUILD)/$(1).log; then echo "trim views: warnings or errors in $(TRIM_BUILD)/$(1).log"; exit 1; fi
endef

.PHONY: trim-views-read trim-views-read-fails
trim-views-read:
	$(call trim_read,read,$(TRIM_LEF),$(TRIM_LIBS))

# a cut-off file and a TT view without arcs must each stop the read
trim-views-read-fails:
	@if $(MAKE) --no-print-directory trim-views-read-case TRIM_CASE=truncated \
	  TRIM_CASE_LIBS="$(word 1,$(TRIM_LIBS)) $(TRIM_BAD)/truncated.lib $(word 3,$(TRIM_LIBS))"; then \
	  echo "trim views: the cut-off Liberty file was read"; exit 1; fi
	@if $(MAKE) --no-print-directory trim-views-read-case TRIM_CASE=narrow_code \
	  TRIM_CASE_LIBS="$(word 1,$(TRIM_LIBS)) $(TRIM_BAD)/narrow_code.lib $(word 3,$(TRIM_LIBS))"; then \
	  echo "trim views: the TT view without arcs was read and timed"; exit 1; fi
	@echo "trim views: the read fails on every bad input, as it must"

.PHONY: trim-views-read-case
trim-views-read-case:
	$(call trim_read,$(TRIM_CASE),$(TRIM_LEF),$(TRIM_CASE_LIBS))
