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
# missing view must stop it
VIEW_DAMAGE := tests/cases/view_damage
VIEW_DAMAGE_DIR = $(VIEW_CHECK_DIR)/damage
VIEW_DAMAGE_VIEW = $(VIEW_CHECK_LIB_dte_channel_SS)
VIEW_DAMAGE_PIN := req_host_ready
VIEW_DAMAGE_ARC := --pin $(VIEW_DAMAGE_PIN) --related core_clk
VIEW_DAMAGE_LINE := FAIL $(VIEW_DAMAGE_PIN)  core_clk rising_edge late rise
VIEW_DAMAGE_MOVED := FAIL $(VIEW_DAMAGE_PIN)  ring_clk rising_edge late rise

# case, view, exit status, text that the check must print
define view_check_expect
	@$(VIEW_CHECK_PYTHON) scripts/view_check.py --view $(2) --flat $(VIEW_DAMAGE_DIR)/flat.tsv \
	  --report $(VIEW_DAMAGE_DIR)/$(1).rpt > $(VIEW_DAMAGE_DIR)/$(1).log 2>&1; status=$$?; \
	  test $$status -eq $(3) || { cat $(VIEW_DAMAGE_DIR)/$(1).log; echo "view damage $(1): exit $$status, not $(3)"; exit 1; }
	@grep -F -- "$(4)" $(VIEW_DAMAGE_DIR)/$(1).log | sed "s/^/view damage $(1): /" | grep . \
	  || { cat $(VIEW_DAMAGE_DIR)/$(1).log; echo "view damage $(1): no line holds '$(4)'"; exit 1; }
endef

# case, damage, exit status, text that the check must print
define view_damage_case
	@$(VIEW_CHECK_PYTHON) $(VIEW_DAMAGE)/damage_view.py $(VIEW_DAMAGE_VIEW) $(VIEW_DAMAGE_DIR)/$(1).lib $(VIEW_DAMAGE_ARC) $(2)
	$(call view_check_expect,$(1),$(VIEW_DAMAGE_DIR)/$(1).lib,$(3),$(4))

endef

.PHONY: check-views-fails
check-views-fails: $(VIEW_DAMAGE)/damage_view.py
	$(call view_check_session,dte_channel,SS,$(VIEW_DAMAGE_DIR),$(VIEW_DAMAGE_VIEW))
	@rm -f $(VIEW_DAMAGE_DIR)/absent.lib
	@$(VIEW_CHECK_PYTHON) scripts/view_check.py --view $(VIEW_DAMAGE_VIEW) --flat $(VIEW_DAMAGE_DIR)/flat.tsv \
	  --report $(VIEW_DAMAGE_DIR)/clean.rpt > $(VIEW_DAMAGE_DIR)/clean.log 2>&1; \
	  if grep "^FAIL $(VIEW_DAMAGE_PIN) " $(VIEW_DAMAGE_DIR)/clean.log; then \
	    echo "view damage: $(VIEW_DAMAGE_PIN) fails in the undamaged view already, so the cases prove nothing"; exit 1; fi
	$(call view_damage_case,late_clock_to_output,--add 30,1,$(VIEW_DAMAGE_LINE))
	@grep "^FAIL " $(VIEW_DAMAGE_DIR)/clean.log | cut -d " " -f 2 | sort > $(VIEW_DAMAGE_DIR)/clean.pins
	@grep "^FAIL " $(VIEW_DAMAGE_DIR)/late_clock_to_output.log | cut -d " " -f 2 | sort > $(VIEW_DAMAGE_DIR)/damaged.pins
	@added=$$(comm -13 $(VIEW_DAMAGE_DIR)/clean.pins $(VIEW_DAMAGE_DIR)/damaged.pins | tr "\n" " "); \
	  test "$$added" = "$(VIEW_DAMAGE_PIN) " \
	  || { echo "view damage late_clock_to_output: newly failing pins '$$added', not $(VIEW_DAMAGE_PIN) alone"; exit 1; }
	$(call view_damage_case,missing_arc,--drop,1,$(VIEW_DAMAGE_LINE): no view arc)
	$(call view_damage_case,foreign_clock,--relate ring_clk,1,$(VIEW_DAMAGE_MOVED): no flat path)
	$(call view_damage_case,foreign_group,--foreign-group internal_power,2,group internal_power in a timing group)
	$(call view_check_expect,absent_view,$(VIEW_DAMAGE_DIR)/absent.lib,2,cannot read the view)
	@echo "view damage: every damaged view fails the check, as it must"
