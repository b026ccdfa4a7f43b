TIMING_DIR := $(BUILD)/signoff_timing
TIMING_SCRIPTS := scripts/signoff
TIMING_PNR := laypnr -threads 4 -exit
TIMING_PYTHON ?= python3

# each level's netlist and parasitics as the whole sign-off run writes them
CHANNEL_NETLIST ?= $(BUILD)/signoff/dte_channel/layout/final.v
CHANNEL_SPEF_SS ?= $(BUILD)/signoff/dte_channel/parasitics/SS.spef
CHANNEL_SPEF_FF ?= $(BUILD)/signoff/dte_channel/parasitics/FF.spef
TOP_NETLIST ?= $(BUILD)/signoff/dte/layout/final.v
TOP_SPEF_SS ?= $(BUILD)/signoff/dte/parasitics/SS.spef
TOP_SPEF_FF ?= $(BUILD)/signoff/dte/parasitics/FF.spef

# the block's lanes make the hand-off table, since only the block launches write lanes
HAND_OFF_TABLE := doc/hand_off_table.rst

TIMING_CHECKS := slack tree lanes gray slew
TIMING_RUNS_slack := func_SS func_FF shift_SS shift_FF
TIMING_RUNS_tree := func_SS func_FF shift_SS shift_FF
TIMING_RUNS_lanes := func_SS func_FF
TIMING_RUNS_gray := func_SS func_FF
TIMING_RUNS_slew := func_SS func_FF shift_SS shift_FF
TIMING_MEASURES_func_SS := slack tree lanes gray slew
TIMING_MEASURES_func_FF := slack tree lanes gray slew
TIMING_MEASURES_shift_SS := slack tree slew
TIMING_MEASURES_shift_FF := slack tree slew

timing_inputs = $(CHANNEL_NETLIST) $(CHANNEL_SPEF_$(2)) $(if $(filter dte,$(1)),$(TOP_NETLIST) $(TOP_SPEF_$(2)))

# level, mode, corner, session folder, measurements, bad input
define timing_session
	@mkdir -p $(4)
	@rm -f $(4)/session.tsv
	@for file in $(call timing_inputs,$(1),$(3)); do \
	  test -f $$file || { echo "timing $(1) $(2) $(3): missing $$file"; exit 1; }; \
	done
	@echo "timing session: $(1) $(2) $(3)"
	@PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB) \
	  TIMING_LEVEL=$(1) TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_OUT=$(4) TIMING_CHECKS="$(5)" TIMING_OVERLAY=$(6) \
	  TIMING_CHANNEL_NETLIST=$(CHANNEL_NETLIST) TIMING_CHANNEL_SPEF=$(CHANNEL_SPEF_$(3)) \
	  TIMING_TOP_NETLIST=$(TOP_NETLIST) TIMING_TOP_SPEF=$(TOP_SPEF_$(3)) TIMING_SDC=constraints/$(1)_$(2).sdc \
	  $(TIMING_PNR) $(TIMING_SCRIPTS)/timing_session.tcl > $(4)/session.log 2>&1 || { tail -n 20 $(4)/session.log; exit 1; }
endef

# every session runs anew, so no figure outlives its inputs
define timing_level
.PHONY: $(foreach run,$(sort $(foreach check,$(TIMING_CHECKS),$(TIMING_RUNS_$(check)))),$(TIMING_DIR)/$(1)/$(run)/session.tsv)
$(foreach run,func_SS func_FF shift_SS shift_FF,
$(TIMING_DIR)/$(1)/$(run)/session.tsv:
	$$(call timing_session,$(1),$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))),$(TIMING_DIR)/$(1)/$(run),$(TIMING_MEASURES_$(run)))
)
$(foreach check,$(TIMING_CHECKS),
.PHONY: timing-$(1)-$(check)
timing-$(1)-$(check): $(foreach run,$(TIMING_RUNS_$(check)),$(TIMING_DIR)/$(1)/$(run)/session.tsv)
	@$(TIMING_PYTHON) $(TIMING_SCRIPTS)/timing_judge.py $(check) --level $(1) --report $(TIMING_DIR)/$(1)/$(check).rpt \
	  $(if $(filter lanes,$(check)),--csv $(TIMING_DIR)/$(1)/lanes.csv $(if $(filter dte,$(1)),--hand-off $(HAND_OFF_TABLE))) \
	  $(foreach run,$(TIMING_RUNS_$(check)),$(TIMING_DIR)/$(1)/$(run))
)
endef
$(foreach level,dte_channel dte,$(eval $(call timing_level,$(level))))

# every script on both levels; one that fails leaves the others running
.PHONY: signoff-timing
signoff-timing:
	@$(MAKE) --no-print-directory -k $(foreach level,dte_channel dte,$(foreach check,$(TIMING_CHECKS),timing-$(level)-$(check))) \
	  || { echo "signoff timing: failed, see the reports in $(TIMING_DIR)/dte_channel and $(TIMING_DIR)/dte"; exit 1; }
	@echo "signoff timing: every figure within its bar"

# each bad input must fail its script on the bar that it breaks, with the partition's files
TIMING_BAD := $(patsubst tests/signoff_bad/%/overlay.tcl,%,$(wildcard tests/signoff_bad/timing_*/overlay.tcl))

# and each bad input of the block's own figures the script that its name gives, at the functional SS session with
# the files of both levels (the write lanes exist only at the block)
TIMING_BAD_BLOCK := $(patsubst tests/signoff_bad/%/overlay.tcl,%,$(wildcard tests/signoff_bad/block_*/overlay.tcl))

# and each bad input of the flat sessions the block's shift-mode slack at SS, with the files of both levels
TIMING_BAD_FLAT := $(patsubst tests/signoff_bad/%/overlay.tcl,%,$(wildcard tests/signoff_bad/flat_*/overlay.tcl))

# and each bad input of the block's tree its tree figures, with the files of both levels, in the shift mode where
# its name says so
TIMING_BAD_TOP := $(patsubst tests/signoff_bad/%/overlay.tcl,%,$(wildcard tests/signoff_bad/top_*/overlay.tcl))

.PHONY: check-signoff-timing-fails
check-signoff-timing-fails: $(addprefix timing-bad-,$(TIMING_BAD)) timing-bad-missing $(addprefix timing-bad-,$(TIMING_BAD_FLAT)) \
  $(addprefix timing-bad-,$(TIMING_BAD_TOP)) $(addprefix timing-bad-,$(TIMING_BAD_BLOCK))
	@echo "signoff timing: every bad input fails"

timing-bad-timing_%:
	$(call timing_session,dte_channel,func,SS,$(TIMING_DIR)/bad/$*,$*,tests/signoff_bad/timing_$*/overlay.tcl)
	@$(TIMING_PYTHON) $(TIMING_SCRIPTS)/timing_judge.py $* --level dte_channel --report $(TIMING_DIR)/bad/$*/$*.rpt \
	  $(TIMING_DIR)/bad/$* > $(TIMING_DIR)/bad/$*/judge.log 2>&1; status=$$?; \
	  test $$status -eq 1 || { cat $(TIMING_DIR)/bad/$*/judge.log; echo "bad input timing_$*: ended with $$status, not 1"; exit 1; }
	@while read -r expected; do \
	  grep -Eq -- "$$expected" $(TIMING_DIR)/bad/$*/$*.rpt || { echo "bad input timing_$*: no line matches '$$expected'"; exit 1; }; \
	done < tests/signoff_bad/timing_$*/expected.txt
	@grep "^FAIL" $(TIMING_DIR)/bad/$*/$*.rpt | sed "s/^/bad input timing_$*: /"

timing-bad-block_%:
	$(call timing_session,dte,func,SS,$(TIMING_DIR)/bad/block_$*,$*,tests/signoff_bad/block_$*/overlay.tcl)
	@$(TIMING_PYTHON) $(TIMING_SCRIPTS)/timing_judge.py $* --level dte --report $(TIMING_DIR)/bad/block_$*/$*.rpt \
	  $(TIMING_DIR)/bad/block_$* > $(TIMING_DIR)/bad/block_$*/judge.log 2>&1; status=$$?; \
	  test $$status -eq 1 || { cat $(TIMING_DIR)/bad/block_$*/judge.log; echo "bad input block_$*: ended with $$status, not 1"; exit 1; }
	@while read -r expected; do \
	  grep -Eq -- "$$expected" $(TIMING_DIR)/bad/block_$*/$*.rpt || { echo "bad input block_$*: no line matches '$$expected'"; exit 1; }; \
	done < tests/signoff_bad/block_$*/expected.txt
	@grep "^FAIL" $(TIMING_DIR)/bad/block_$*/$*.rpt | sed "s/^/bad input block_$*: /"

timing-bad-top_%:
	$(call timing_session,dte,$(if $(filter shift_%,$*),shift,func),SS,$(TIMING_DIR)/bad/top_$*,tree,tests/signoff_bad/top_$*/overlay.tcl)
	@$(TIMING_PYTHON) $(TIMING_SCRIPTS)/timing_judge.py tree --level dte --report $(TIMING_DIR)/bad/top_$*/tree.rpt \
	  $(TIMING_DIR)/bad/top_$* > $(TIMING_DIR)/bad/top_$*/judge.log 2>&1; status=$$?; \
	  test $$status -eq 1 || { cat $(TIMING_DIR)/bad/top_$*/judge.log; echo "bad input top_$*: ended with $$status, not 1"; exit 1; }
	@while read -r expected; do \
	  grep -Eq -- "$$expected" $(TIMING_DIR)/bad/top_$*/tree.rpt || { echo "bad input top_$*: no line matches '$$expected'"; exit 1; }; \
	done < tests/signoff_bad/top_$*/expected.txt
	@grep "^FAIL" $(TIMING_DIR)/bad/top_$*/tree.rpt | sed "s/^/bad input top_$*: /"

# a top netlist that is not there must stop the top's sessions, naming the file
timing-bad-missing:
	@mkdir -p $(TIMING_DIR)/bad
	@$(MAKE) --no-print-directory $(TIMING_DIR)/bad/missing/dte/func_SS/session.tsv TIMING_DIR=$(TIMING_DIR)/bad/missing \
	  TOP_NETLIST=tests/signoff_bad/timing_missing/final.v > $(TIMING_DIR)/bad/missing.log 2>&1; \
	  test $$? -ne 0 || { echo "bad input timing_missing: the session ran"; exit 1; }
	@grep -Eq -f tests/signoff_bad/timing_missing/expected.txt $(TIMING_DIR)/bad/missing.log \
	  || { cat $(TIMING_DIR)/bad/missing.log; echo "bad input timing_missing: not failed as expected"; exit 1; }
	@grep "^timing .*: missing" $(TIMING_DIR)/bad/missing.log | sed "s/^/bad input timing_missing: /"

# a flat bad input may stop its session, so the session's log and the slack report are both searched
timing-bad-flat_%:
	@mkdir -p $(TIMING_DIR)/bad
	@rm -f $(TIMING_DIR)/bad/flat_$*/slack.rpt
	@$(MAKE) --no-print-directory timing-bad-flat-session TIMING_BAD_INPUT=flat_$* > $(TIMING_DIR)/bad/flat_$*.log 2>&1; \
	  $(TIMING_PYTHON) $(TIMING_SCRIPTS)/timing_judge.py slack --level dte --report $(TIMING_DIR)/bad/flat_$*/slack.rpt \
	  $(TIMING_DIR)/bad/flat_$* >> $(TIMING_DIR)/bad/flat_$*.log 2>&1; \
	  test $$? -ne 0 || { cat $(TIMING_DIR)/bad/flat_$*.log; echo "bad input flat_$*: the flat slack passed"; exit 1; }
	@while read -r expected; do \
	  grep -Eqs -- "$$expected" $(TIMING_DIR)/bad/flat_$*.log $(TIMING_DIR)/bad/flat_$*/slack.rpt \
	    || { cat $(TIMING_DIR)/bad/flat_$*.log; echo "bad input flat_$*: no line matches '$$expected'"; exit 1; }; \
	done < tests/signoff_bad/flat_$*/expected.txt
	@grep -Ehs "^FAIL|take no clock" $(TIMING_DIR)/bad/flat_$*/slack.rpt $(TIMING_DIR)/bad/flat_$*.log | sort -u \
	  | sed "s/^/bad input flat_$*: /"

.PHONY: timing-bad-flat-session
timing-bad-flat-session:
	$(call timing_session,dte,shift,SS,$(TIMING_DIR)/bad/$(TIMING_BAD_INPUT),slack,tests/signoff_bad/$(TIMING_BAD_INPUT)/overlay.tcl)
