CELLS_DIR ?= $(BUILD)/cells
CELLS_CSV ?= $(CELLS_DIR)/cell_classes.csv
CELLS_RST ?= doc/cell_classes.rst
CELLS_BEFORE := runs/cell_classes_1_4.csv
CELLS_AFTER ?= the current build
CELLS_LEFS = $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) $(SRAM_LEF)
CELLS_COUNT = python3 scripts/count_cells.py $(addprefix --lef ,$(CELLS_LEFS))

# stage netlists in flow order, each hold cell going to the first that holds it
CELLS_STAGES ?= 3_place 4_1_cts 4_cts 5_1_global_route 5_2_route
CELLS_TOP_STAGES ?= $(CELLS_STAGES) 5_3_eco

.PHONY: count-cells check-count-cells-fails

# the netlists are not prerequisites, so that counting never starts the flow
count-cells:
	@mkdir -p $(dir $(CELLS_CSV))
	$(CELLS_COUNT) --partition $(BUILD)/dte_channel/final/dte_channel.v \
	  --partition-stages $(foreach stage,$(CELLS_STAGES),$(stage)=$(BUILD)/dte_channel/flow/$(stage).v) \
	  --top $(BUILD)/dte/final/dte.v \
	  --top-stages $(foreach stage,$(CELLS_TOP_STAGES),$(stage)=$(BUILD)/dte/flow/$(stage).v) \
	  --csv $(CELLS_CSV) --before $(CELLS_BEFORE) --rst $(CELLS_RST) --after-label "$(CELLS_AFTER)"

CELLS_BAD := tests/cases/count_cells_bad
CELLS_BAD_DIR = $(CELLS_DIR)/bad
CELLS_NO_LEF := hold_data is a HB2xp67_ASAP7_75t_X, which has no LEF

# partition netlist, partition stages, text that the script must print
define cells_fail
	@$(CELLS_COUNT) --partition $(1) --partition-stages $(2) --top $(CELLS_BAD)/dte.v --csv $(CELLS_BAD_DIR)/counts.csv \
	  > $(CELLS_BAD_DIR)/run.log 2>&1; status=$$?; cat $(CELLS_BAD_DIR)/run.log; \
	  if [ $$status -ne 2 ]; then echo "count cells: exit $$status on $(1), where 2 was expected"; exit 1; fi; \
	  if ! grep -qF "$(3)" $(CELLS_BAD_DIR)/run.log; then echo "count cells: '$(3)' was not reported"; exit 1; fi

endef

# the undamaged netlists must give the committed counts, so that each failure below is the damage's alone
check-count-cells-fails:
	@mkdir -p $(CELLS_BAD_DIR)
	@rm -f $(CELLS_BAD_DIR)/counts.csv
	@$(CELLS_COUNT) --partition $(CELLS_BAD)/dte_channel.v --partition-stages routed=$(CELLS_BAD)/dte_channel.v \
	  --top $(CELLS_BAD)/dte.v --csv $(CELLS_BAD_DIR)/counts.csv > $(CELLS_BAD_DIR)/run.log 2>&1 \
	  || { cat $(CELLS_BAD_DIR)/run.log; echo "count cells: the undamaged netlists fail"; exit 1; }
	@diff $(CELLS_BAD)/expected.csv $(CELLS_BAD_DIR)/counts.csv \
	  || { echo "count cells: the undamaged netlists give other counts than $(CELLS_BAD)/expected.csv"; exit 1; }
	$(call cells_fail,$(CELLS_BAD)/unparsed_line.v,,unparsed_line.v:54: cannot read '&')
	$(call cells_fail,$(CELLS_BAD)/unknown_master.v,,$(CELLS_NO_LEF))
	$(call cells_fail,$(CELLS_BAD)/absent.v,,cannot read $(CELLS_BAD)/absent.v)
	$(call cells_fail,$(CELLS_BAD)/dte_channel.v,4_1_cts=$(CELLS_BAD)/absent_stage.v,cannot read $(CELLS_BAD)/absent_stage.v)
	@echo "count cells: the script fails on every bad input, as it must"
