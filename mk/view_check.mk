VIEW_CHECK_DIR ?= $(BUILD)/view_check
VIEW_CHECK_PYTHON ?= python3
VIEW_CHECK_CORNERS ?= SS TT FF
VIEW_CHECK_LEVELS := dte_channel dte

corner_suffix = $(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(1))))

# each level's netlists and parasitics as the whole sign-off run writes them
VIEW_CHECK_NETLISTS_dte_channel ?= $(BUILD)/signoff/dte_channel/layout/final.v
VIEW_CHECK_NETLISTS_dte ?= $(BUILD)/signoff/dte_channel/layout/final.v $(BUILD)/signoff/dte/layout/final.v
VIEW_CHECK_PARTITION_COPIES := u_channel0 u_channel1 u_channel2 u_channel3
VIEW_CHECK_MACRO_LEFS_dte ?= $(SRAM_LEF)
VIEW_CHECK_MACRO_LIBS_dte ?= $(SRAM_LIB)

# each level's views and the constraints that they were written from
VIEW_CHECK_VIEWS_dte_channel ?= $(BUILD)/dte_channel/views
VIEW_CHECK_VIEWS_dte ?= $(BUILD)/dte/views

# the flat top also takes the partitions' own exceptions under each copy's name, as the flat sign-off sessions do
VIEW_CHECK_FLAT_SDC_dte ?= scripts/signoff/timing_flat_func.sdc

define view_check_files
VIEW_CHECK_SPEF_$(1)_$(2) ?= $(BUILD)/signoff/$(1)/parasitics/$(2).spef
VIEW_CHECK_LIB_$(1)_$(2) ?= $$(VIEW_CHECK_VIEWS_$(1))/$(1)_$(call corner_suffix,$(2)).lib
VIEW_CHECK_SDC_$(1)_$(2) ?= $$(VIEW_CHECK_VIEWS_$(1))/$(1)_$(call corner_suffix,$(2))_views.sdc $$(VIEW_CHECK_FLAT_SDC_$(1))
endef
$(foreach level,$(VIEW_CHECK_LEVELS),$(foreach corner,SS TT FF,$(eval $(call view_check_files,$(level),$(corner)))))
$(foreach corner,SS TT FF,$(eval VIEW_CHECK_INSTANCE_SPEFS_dte_$(corner) ?= \
  $(foreach copy,$(VIEW_CHECK_PARTITION_COPIES),$(copy) $$(VIEW_CHECK_SPEF_dte_channel_$(corner)))))

# level, corner, folder, view
define view_check_session
	@mkdir -p $(3)
	@rm -f $(3)/flat.tsv
	@for file in $(4) $(VIEW_CHECK_NETLISTS_$(1)) $(VIEW_CHECK_SPEF_$(1)_$(2)) $(VIEW_CHECK_SDC_$(1)_$(2)) \
	  $(sort $(filter %.spef,$(VIEW_CHECK_INSTANCE_SPEFS_$(1)_$(2)))); do \
	  test -f $$file || { echo "view check $(1) $(2): missing $$file"; exit 1; }; \
	done
	@echo "view check: timing session of $(1) at $(2)"
	@PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CHECK_LEVEL=$(1) VIEW_CHECK_CORNER=$(2) VIEW_CHECK_OUT=$(3)/flat.tsv \
	  VIEW_CHECK_NETLISTS="$(VIEW_CHECK_NETLISTS_$(1))" VIEW_CHECK_SPEF=$(VIEW_CHECK_SPEF_$(1)_$(2)) \
	  VIEW_CHECK_INSTANCE_SPEFS="$(VIEW_CHECK_INSTANCE_SPEFS_$(1)_$(2))" VIEW_CHECK_SDC="$(VIEW_CHECK_SDC_$(1)_$(2))" \
	  VIEW_CHECK_MACRO_LEFS="$(VIEW_CHECK_MACRO_LEFS_$(1))" VIEW_CHECK_MACRO_LIBS="$(VIEW_CHECK_MACRO_LIBS_$(1))" \
	  $(VIEW_CHECK_ROUTER) scripts/view_check.tcl > $(3)/session.log 2>&1 || { tail -n 20 $(3)/session.log; exit 1; }
endef

# the corners run one after another, each in a session of its own, and all run before the verdict
define view_check_level
.PHONY: check-views-$(1) $(foreach corner,$(VIEW_CHECK_CORNERS),view-check-$(1)-$(corner))
check-views-$(1):
	@$$(MAKE) --no-print-directory -j1 -k $(foreach corner,$(VIEW_CHECK_CORNERS),view-check-$(1)-$(corner)) \
	  || { echo "view check $(1): FAIL, see the reports in $(VIEW_CHECK_DIR)/$(1)"; exit 1; }
	@echo "view check $(1): PASS at $(VIEW_CHECK_CORNERS)"
$(foreach corner,$(VIEW_CHECK_CORNERS),
view-check-$(1)-$(corner):
	$$(call view_check_session,$(1),$(corner),$(VIEW_CHECK_DIR)/$(1)/$(corner),$$(VIEW_CHECK_LIB_$(1)_$(corner)))
	@$(VIEW_CHECK_PYTHON) scripts/view_check.py --view $$(VIEW_CHECK_LIB_$(1)_$(corner)) \
	  --flat $(VIEW_CHECK_DIR)/$(1)/$(corner)/flat.tsv --report $(VIEW_CHECK_DIR)/$(1)/$(corner)/view_check.rpt
)
endef
$(foreach level,$(VIEW_CHECK_LEVELS),$(eval $(call view_check_level,$(level))))

# copies of the partition's SS view, each with one arc damaged, must fail the check on the damaged pin, and a
# missing view must stop it; a write lane bit is a registered output of the partition like the others
VIEW_DAMAGE := tests/cases/view_damage
VIEW_DAMAGE_DIR = $(VIEW_CHECK_DIR)/damage
VIEW_DAMAGE_VIEW = $(VIEW_CHECK_LIB_dte_channel_SS)
VIEW_DAMAGE_PIN := req_host_ready
VIEW_DAMAGE_ARC := --pin $(VIEW_DAMAGE_PIN) --related core_clk
VIEW_DAMAGE_LINE := FAIL $(VIEW_DAMAGE_PIN)  core_clk rising_edge late rise
VIEW_DAMAGE_MOVED := FAIL $(VIEW_DAMAGE_PIN)  ring_clk rising_edge late rise
VIEW_DAMAGE_WRITE_PIN := wr_dq[20]
VIEW_DAMAGE_WRITE_LINE := FAIL $(VIEW_DAMAGE_WRITE_PIN)  core_clk rising_edge late rise

# folder, case, view, exit status, text that the check must print
define view_check_expect
	@$(VIEW_CHECK_PYTHON) scripts/view_check.py --view $(3) --flat $(1)/flat.tsv \
	  --report $(1)/$(2).rpt > $(1)/$(2).log 2>&1; status=$$?; \
	  test $$status -eq $(4) || { cat $(1)/$(2).log; echo "view damage $(2): exit $$status, not $(4)"; exit 1; }
	@grep -F -- "$(5)" $(1)/$(2).log | sed "s/^/view damage $(2): /" | grep . \
	  || { cat $(1)/$(2).log; echo "view damage $(2): no line holds '$(5)'"; exit 1; }
endef

# folder, case, the pins that must fail beyond those that fail in the folder's clean case
define view_damage_pins
	@grep "^FAIL " $(1)/$(2).log | cut -d " " -f 2 | LC_ALL=C sort > $(1)/$(2).pins
	@added=$$(LC_ALL=C comm -13 $(1)/clean.pins $(1)/$(2).pins | tr "\n" " "); \
	  test "$$added" = "$(sort $(3)) " \
	  || { echo "view damage $(2): newly failing pins '$$added', not '$(sort $(3))'"; exit 1; }
endef

# folder, view
define view_check_clean
	@$(VIEW_CHECK_PYTHON) scripts/view_check.py --view $(2) --flat $(1)/flat.tsv \
	  --report $(1)/clean.rpt > $(1)/clean.log 2>&1; test $$? -le 1 || { cat $(1)/clean.log; exit 1; }
	@grep "^FAIL " $(1)/clean.log | cut -d " " -f 2 | LC_ALL=C sort > $(1)/clean.pins
endef

# case, damage, exit status, text that the check must print
define view_damage_case
	@$(VIEW_CHECK_PYTHON) $(VIEW_DAMAGE)/damage_view.py $(VIEW_DAMAGE_VIEW) $(VIEW_DAMAGE_DIR)/$(1).lib $(VIEW_DAMAGE_ARC) $(2)
	$(call view_check_expect,$(VIEW_DAMAGE_DIR),$(1),$(VIEW_DAMAGE_DIR)/$(1).lib,$(3),$(4))

endef

.PHONY: check-views-fails
check-views-fails: $(VIEW_DAMAGE)/damage_view.py
	$(call view_check_session,dte_channel,SS,$(VIEW_DAMAGE_DIR),$(VIEW_DAMAGE_VIEW))
	@rm -f $(VIEW_DAMAGE_DIR)/absent.lib
	$(call view_check_clean,$(VIEW_DAMAGE_DIR),$(VIEW_DAMAGE_VIEW))
	@for pin in $(VIEW_DAMAGE_PIN) $(VIEW_DAMAGE_WRITE_PIN); do \
	  if grep -Fx "$$pin" $(VIEW_DAMAGE_DIR)/clean.pins; then \
	    echo "view damage: $$pin fails in the undamaged view already, so the cases prove nothing"; exit 1; fi; \
	done
	$(call view_damage_case,late_clock_to_output,--add 30,1,$(VIEW_DAMAGE_LINE))
	$(call view_damage_pins,$(VIEW_DAMAGE_DIR),late_clock_to_output,$(VIEW_DAMAGE_PIN))
	$(call view_damage_case,missing_arc,--drop,1,$(VIEW_DAMAGE_LINE): no view arc)
	$(call view_damage_case,foreign_clock,--relate ring_clk,1,$(VIEW_DAMAGE_MOVED): no flat path)
	$(call view_damage_case,foreign_group,--foreign-group internal_power,2,group internal_power in a timing group)
	@$(VIEW_CHECK_PYTHON) $(VIEW_DAMAGE)/damage_view.py $(VIEW_DAMAGE_VIEW) $(VIEW_DAMAGE_DIR)/late_write_output.lib \
	  --pin $(VIEW_DAMAGE_WRITE_PIN) --related core_clk --add 30
	$(call view_check_expect,$(VIEW_DAMAGE_DIR),late_write_output,$(VIEW_DAMAGE_DIR)/late_write_output.lib,1,$(VIEW_DAMAGE_WRITE_LINE))
	$(call view_damage_pins,$(VIEW_DAMAGE_DIR),late_write_output,$(VIEW_DAMAGE_WRITE_PIN))
	$(call view_check_expect,$(VIEW_DAMAGE_DIR),absent_view,$(VIEW_DAMAGE_DIR)/absent.lib,2,cannot read the view)
	@echo "view damage: every damaged view fails the check, as it must"

# the block's SS view: the model as the writer gives it must fail, and only at pins that the views' script
# corrects in it (edge arcs at a forwarded clock, input checks that the writer left too loose), and a forwarded
# clock whose clock arc is late or missing at that pin alone. The forwarded clocks leave from the block's own
# stages, so the partition's view has none
BLOCK_DAMAGE_DIR = $(VIEW_CHECK_DIR)/damage_dte
BLOCK_DAMAGE_VIEW = $(VIEW_CHECK_LIB_dte_SS)
BLOCK_DAMAGE_MODEL = $(VIEW_CHECK_VIEWS_dte)/dte_ss_model.lib
BLOCK_DAMAGE_PIN := ch0_wr_clk[0]
BLOCK_DAMAGE_ARC := --pin $(BLOCK_DAMAGE_PIN) --related core_clk --timing-type combinational
BLOCK_DAMAGE_LOG = $(BLOCK_VIEWS)/logs/views_SS.log
BLOCK_DAMAGE_LINE := FAIL $(BLOCK_DAMAGE_PIN)  core_clk combinational negative_unate late fall: view

# case, damage, exit status, text that the check must print
define block_damage_case
	@$(VIEW_CHECK_PYTHON) $(VIEW_DAMAGE)/damage_view.py $(BLOCK_DAMAGE_VIEW) $(BLOCK_DAMAGE_DIR)/$(1).lib \
	  $(BLOCK_DAMAGE_ARC) $(2)
	$(call view_check_expect,$(BLOCK_DAMAGE_DIR),$(1),$(BLOCK_DAMAGE_DIR)/$(1).lib,$(3),$(4))
	$(call view_damage_pins,$(BLOCK_DAMAGE_DIR),$(1),$(BLOCK_DAMAGE_PIN))

endef

.PHONY: check-views-dte-fails
check-views-dte-fails: $(VIEW_DAMAGE)/damage_view.py
	@test -f $(BLOCK_DAMAGE_MODEL) || { echo "view damage: missing $(BLOCK_DAMAGE_MODEL)"; exit 1; }
	$(call view_check_session,dte,SS,$(BLOCK_DAMAGE_DIR),$(BLOCK_DAMAGE_VIEW))
	$(call view_check_clean,$(BLOCK_DAMAGE_DIR),$(BLOCK_DAMAGE_VIEW))
	@test -f $(BLOCK_DAMAGE_LOG) || { echo "view damage: missing $(BLOCK_DAMAGE_LOG)"; exit 1; }
	@sed -n -E 's/^views: ([^ ,]+)(, [1-9][0-9]* edge arcs taken out| .* raised by ).*/\1/p' $(BLOCK_DAMAGE_LOG) \
	  | LC_ALL=C sort -u > $(BLOCK_DAMAGE_DIR)/corrected.pins
	@if [ -s $(BLOCK_DAMAGE_DIR)/corrected.pins ]; then \
	  $(VIEW_CHECK_PYTHON) scripts/view_check.py --view $(BLOCK_DAMAGE_MODEL) --flat $(BLOCK_DAMAGE_DIR)/flat.tsv \
	    --report $(BLOCK_DAMAGE_DIR)/writer_model.rpt > $(BLOCK_DAMAGE_DIR)/writer_model.log 2>&1; status=$$?; \
	  test $$status -eq 1 || { cat $(BLOCK_DAMAGE_DIR)/writer_model.log; echo "view damage writer_model: exit $$status, not 1"; exit 1; }; \
	  grep "^FAIL " $(BLOCK_DAMAGE_DIR)/writer_model.log | cut -d " " -f 2 | LC_ALL=C sort -u > $(BLOCK_DAMAGE_DIR)/writer_model.pins; \
	  LC_ALL=C comm -13 $(BLOCK_DAMAGE_DIR)/clean.pins $(BLOCK_DAMAGE_DIR)/writer_model.pins > $(BLOCK_DAMAGE_DIR)/writer_model.added; \
	  test -s $(BLOCK_DAMAGE_DIR)/writer_model.added \
	    && test -z "$$(LC_ALL=C comm -23 $(BLOCK_DAMAGE_DIR)/writer_model.added $(BLOCK_DAMAGE_DIR)/corrected.pins)" \
	    || { echo "view damage writer_model: newly failing pins '$$(tr '\n' ' ' < $(BLOCK_DAMAGE_DIR)/writer_model.added)'," \
	      "corrected '$$(tr '\n' ' ' < $(BLOCK_DAMAGE_DIR)/corrected.pins)'"; exit 1; }; \
	  echo "view damage writer_model: fails at $$(tr '\n' ' ' < $(BLOCK_DAMAGE_DIR)/writer_model.added)among the pins that the views' script corrects"; \
	else \
	  echo "view damage writer_model: not run, since the views' script corrected nothing in the writer's model"; \
	fi
	$(call block_damage_case,late_forwarded_clock,--table cell_fall --add 30,1,$(BLOCK_DAMAGE_LINE))
	$(call block_damage_case,missing_forwarded_clock,--drop,1,no view arc for this clock output)
	@echo "view damage: every damaged block view fails the check, as it must"
