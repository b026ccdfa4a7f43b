HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
BLOCK_VIEWS := $(BUILD)/dte/views
HANDOFF_CORNERS := ss tt ff
HANDOFF_STAMP = python3 scripts/handoff.py stamp --commit $$(cat $(HANDOFF_WORK)/commit)
corner_name = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

.PHONY: handoff handoff-force check-handoff-fails

handoff: $(HANDOFF)/MANIFEST.tsv
	@cat $(HANDOFF_WORK)/arcs.txt
	@cut -f 1-4 $< | column -t -s "$$(printf '\t')"

# the commit that the stamps name, rewritten only when it changes, so that a new commit stamps every view again
$(HANDOFF_WORK)/commit: handoff-force
	@mkdir -p $(@D)
	@commit=$$(git rev-parse HEAD) || exit 1; \
	  if [ -n "$$(GIT_OPTIONAL_LOCKS=0 git status --porcelain)" ]; then commit=$$commit-dirty; fi; \
	  echo $$commit > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# hand-off files and their sources
CHANNEL_HANDOFF_VIEWS := dte_channel.lef $(foreach corner,$(HANDOFF_CORNERS),dte_channel_$(corner).lib dte_channel_$(corner).spef)
BLOCK_HANDOFF_VIEWS := dte.lef $(foreach corner,$(HANDOFF_CORNERS),dte_$(corner).lib dte_$(corner).spef)
TRIM_HANDOFF_VIEWS := dte_strobe_trim.lef dte_strobe_trim.sv $(foreach corner,$(HANDOFF_CORNERS),dte_strobe_trim_$(corner).lib)

HANDOFF_SOURCES := dte_channel/dte_channel.gds=$(CHANNEL_FINAL)/dte_channel.gds \
  dte_channel/dte_channel.v=$(CHANNEL_FINAL)/dte_channel.v \
  $(foreach view,$(CHANNEL_HANDOFF_VIEWS),dte_channel/$(view)=$(CHANNEL_VIEWS)/$(view)) \
  $(foreach mode,func shift,dte_channel/dte_channel_$(mode).sdc=constraints/dte_channel_$(mode).sdc) \
  dte/dte.gds=$(TOP_FINAL)/dte.gds dte/dte.v=$(TOP_FINAL)/dte.v \
  $(foreach view,$(BLOCK_HANDOFF_VIEWS),dte/$(view)=$(BLOCK_VIEWS)/$(view)) \
  $(foreach mode,func shift,dte/dte_$(mode).sdc=constraints/dte_$(mode).sdc) \
  $(foreach view,$(TRIM_HANDOFF_VIEWS),dte/$(view)=views/dte_strobe_trim/$(view)) \
  dte/hand_off_table.rst=$(HAND_OFF_TABLE) dte/lanes.csv=$(TIMING_DIR)/dte/lanes.csv
$(foreach pair,$(HANDOFF_SOURCES),$(eval HANDOFF_SOURCE_$(firstword $(subst =, ,$(pair))) := $(lastword $(subst =, ,$(pair)))))
HANDOFF_FILES := $(addprefix $(HANDOFF)/,$(foreach pair,$(HANDOFF_SOURCES),$(firstword $(subst =, ,$(pair)))))

# the layouts, the partition's views and the lane timing are taken as they stand, and only their content is
# followed: the hand-off must never start synthesis or place and route, which a rule on their own targets would
# whenever the checkout has moved on from the build
$(HANDOFF_WORK)/sources/%.sha256: handoff-force
	@mkdir -p $(@D)
	@sha256sum $(HANDOFF_SOURCE_$*) > $@.new || { rm -f $@.new; echo "handoff: no source for $*"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# block views, one corner a session
BLOCK_VIEW_INPUTS := $(TOP_FINAL)/dte.odb $(foreach corner,$(HANDOFF_CORNERS),$(CHANNEL_VIEWS)/dte_channel_$(corner).lib) \
  $(TOP_FINAL)/dte.def $(SRAM_LIB) $(KIT_SCRIPTS) flow/dte/settings.tcl flow/dte/views.tcl $(SDC_dte) /opt/signoff/sdc.tcl

$(BLOCK_VIEWS)/inputs.sha256: handoff-force
	@mkdir -p $(@D)
	@sha256sum $(BLOCK_VIEW_INPUTS) > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# parasitics of the routed top, extracted by OpenROAD from its DEF as the sign-off extracts them; one model serves
# every corner
$(BLOCK_VIEWS)/dte_ss.spef: $(BLOCK_VIEWS)/inputs.sha256 flow/common/extract_def.tcl
	EXTRACT_LEFS="$(KIT_LEFS) $(SRAM_LEF) $(CHANNEL_VIEWS)/dte_channel.lef" EXTRACT_DEF=$(TOP_FINAL)/dte.def \
	  EXTRACT_SPEF=$@ PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -no_splash -threads 4 -exit \
	  flow/common/extract_def.tcl > $(BLOCK_VIEWS)/extract.log 2>&1 || { tail -n 20 $(BLOCK_VIEWS)/extract.log; exit 1; }
$(BLOCK_VIEWS)/dte_tt.spef $(BLOCK_VIEWS)/dte_ff.spef: $(BLOCK_VIEWS)/dte_ss.spef
	cp $< $@

$(foreach corner,$(HANDOFF_CORNERS),$(BLOCK_VIEWS)/dte_$(corner).lib): $(BLOCK_VIEWS)/dte_%.lib: $(BLOCK_VIEWS)/inputs.sha256 \
  $(BLOCK_VIEWS)/dte_%.spef
	$(call block_view_session,$(call corner_name,$*))

$(BLOCK_VIEWS)/dte.lef: $(BLOCK_VIEWS)/dte_ss.lib ;

# copies; GDS has no comment field, and the lane table and its CSV go as sign-off timing wrote them
HANDOFF_PLAIN := $(filter %.gds %.rst %.csv,$(HANDOFF_FILES))
HANDOFF_BUILT := $(addprefix $(HANDOFF)/dte/,$(BLOCK_HANDOFF_VIEWS))
HANDOFF_TRIM := $(addprefix $(HANDOFF)/dte/,$(TRIM_HANDOFF_VIEWS))

$(HANDOFF_PLAIN): $(HANDOFF)/%: $(HANDOFF_WORK)/sources/%.sha256
	@mkdir -p $(@D)
	cp $(HANDOFF_SOURCE_$*) $@.part && mv $@.part $@

$(HANDOFF_BUILT): $(HANDOFF)/dte/%: $(BLOCK_VIEWS)/% $(HANDOFF_WORK)/commit scripts/handoff.py
	$(HANDOFF_STAMP) $< $@

# the trim cell's black-box views go only once their pins agree with its model
$(HANDOFF_TRIM): | check-trim-views

$(filter-out $(HANDOFF_PLAIN) $(HANDOFF_BUILT),$(HANDOFF_FILES)): $(HANDOFF)/%: $(HANDOFF_WORK)/sources/%.sha256 \
  $(HANDOFF_WORK)/commit scripts/handoff.py
	$(HANDOFF_STAMP) $(HANDOFF_SOURCE_$*) $@

# read back
HANDOFF_FILES_dte_channel := $(filter $(HANDOFF)/dte_channel/%,$(HANDOFF_FILES))

$(HANDOFF_WORK)/read_dte_channel.log: $(HANDOFF_FILES_dte_channel) scripts/handoff_read.tcl
	$(call handoff_read,dte_channel,$(HANDOFF),$@)

$(HANDOFF_WORK)/read_dte.log: $(HANDOFF_FILES) scripts/handoff_read.tcl
	$(call handoff_read,dte,$(HANDOFF),$@)

define handoff_gds
	$(STREAM_PYTHON) scripts/handoff.py gds $< --top $(1) > $@.part
	@cat $@.part
	@mv $@.part $@
endef

$(HANDOFF_WORK)/gds_dte_channel.log: $(HANDOFF)/dte_channel/dte_channel.gds scripts/handoff.py
	$(call handoff_gds,dte_channel)

$(HANDOFF_WORK)/gds_dte.log: $(HANDOFF)/dte/dte.gds scripts/handoff.py
	$(call handoff_gds,dte)

# the stamped copies of the trim cell's views must still agree with its model
$(HANDOFF_WORK)/trim.log: $(HANDOFF_TRIM)
	python3 scripts/check_trim_views.py --model $(HANDOFF)/dte/dte_strobe_trim.sv --lef $(HANDOFF)/dte/dte_strobe_trim.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),--lib $(HANDOFF)/dte/dte_strobe_trim_$(corner).lib) > $@.part
	@cat $@.part
	@mv $@.part $@

HANDOFF_LIBERTY := $(foreach level,dte_channel dte,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).lib))
$(HANDOFF_WORK)/arcs.txt: $(HANDOFF_LIBERTY) scripts/handoff.py
	python3 scripts/handoff.py arcs --groups $(HANDOFF_LIBERTY) > $@.part
	@mv $@.part $@

# manifest
# each file's source is matched with the inputs of the last sign-off runs, and the table's inputs with the build
# folder's files (the second argument, or the build)
define handoff_manifest
	python3 scripts/handoff.py manifest --root $(1) --out $(1)/MANIFEST.tsv --commit $$(cat $(HANDOFF_WORK)/commit) \
	  --build $(or $(2),$(BUILD)) $(addprefix --source ,$(HANDOFF_SOURCES)) \
	  --layout dte_channel=$(CHANNEL_FINAL)/dte_channel.def --layout dte=$(TOP_FINAL)/dte.def \
	  --signoff dte_channel=$(SIGNOFF_OUT)/dte_channel/report.json --signoff dte=$(SIGNOFF_OUT)/dte/report.json
endef

$(HANDOFF)/MANIFEST.tsv: $(HANDOFF_FILES) $(HANDOFF_WORK)/read_dte_channel.log $(HANDOFF_WORK)/read_dte.log \
  $(HANDOFF_WORK)/gds_dte_channel.log $(HANDOFF_WORK)/gds_dte.log $(HANDOFF_WORK)/trim.log $(HANDOFF_WORK)/arcs.txt \
  scripts/signoff/timing_judge.py
	$(call handoff_manifest,$(HANDOFF))

# bad inputs: a cut-off Liberty file must stop the read, and a view without its stamp or a table that differs
# from its CSV must stop the manifest; the manifest must note the table as timed on other files when one of its
# parasitics files has changed or is missing, but not when only a date line is new
HANDOFF_BAD := $(HANDOFF_WORK)/bad
HANDOFF_BAD_LOGS := $(HANDOFF_WORK)/bad_logs
HANDOFF_BAD_BUILD := $(HANDOFF_WORK)/bad_build
.PHONY: $(HANDOFF_BAD_LOGS)/read_dte_channel.log

check-handoff-fails: $(HANDOFF)/MANIFEST.tsv
	@rm -rf $(HANDOFF_BAD) $(HANDOFF_BAD_LOGS) && mkdir -p $(HANDOFF_BAD) $(HANDOFF_BAD_LOGS)
	@cp -al $(HANDOFF)/dte_channel $(HANDOFF)/dte $(HANDOFF_BAD)/
	@rm $(HANDOFF_BAD)/dte_channel/dte_channel_tt.lib
	@head -c 200000 $(HANDOFF)/dte_channel/dte_channel_tt.lib > $(HANDOFF_BAD)/dte_channel/dte_channel_tt.lib
	@if $(MAKE) --no-print-directory $(HANDOFF_BAD_LOGS)/read_dte_channel.log > $(HANDOFF_BAD_LOGS)/cut_liberty.log 2>&1; \
	  then echo "handoff: the cut-off Liberty file was read"; exit 1; fi
	@grep "ERROR.*dte_channel_tt.lib" $(HANDOFF_BAD_LOGS)/cut_liberty.log | sed "s/^/bad input cut_liberty: /" \
	  || { cat $(HANDOFF_BAD_LOGS)/cut_liberty.log; exit 1; }
	@ln -f $(HANDOFF)/dte_channel/dte_channel_tt.lib $(HANDOFF_BAD)/dte_channel/dte_channel_tt.lib
	@cp --remove-destination $(BLOCK_VIEWS)/dte.lef $(HANDOFF_BAD)/dte/dte.lef
	@if $(call handoff_manifest,$(HANDOFF_BAD)) > $(HANDOFF_BAD_LOGS)/no_stamp.log 2>&1; then \
	  echo "handoff: the manifest took a view without its stamp"; exit 1; fi
	@grep "dte/dte.lef: no stamp" $(HANDOFF_BAD_LOGS)/no_stamp.log | sed "s/^/bad input no_stamp: /" \
	  || { cat $(HANDOFF_BAD_LOGS)/no_stamp.log; exit 1; }
	@ln -f $(HANDOFF)/dte/dte.lef $(HANDOFF_BAD)/dte/dte.lef
	@sed '2s/^\([^,]*,[^,]*,[^,]*\),[^,]*,/\1,99.9,/' $(HANDOFF)/dte/lanes.csv > $(HANDOFF_BAD_LOGS)/lanes.csv
	@cp --remove-destination $(HANDOFF_BAD_LOGS)/lanes.csv $(HANDOFF_BAD)/dte/lanes.csv
	@if $(call handoff_manifest,$(HANDOFF_BAD)) > $(HANDOFF_BAD_LOGS)/lanes.log 2>&1; then \
	  echo "handoff: the manifest took a CSV that differs from the table"; exit 1; fi
	@grep "the table shows" $(HANDOFF_BAD_LOGS)/lanes.log | sed "s/^/bad input lanes: /" \
	  || { cat $(HANDOFF_BAD_LOGS)/lanes.log; exit 1; }
	@ln -f $(HANDOFF)/dte/lanes.csv $(HANDOFF_BAD)/dte/lanes.csv
	@rm -rf $(HANDOFF_BAD_BUILD)
	@for level in dte_channel dte; do mkdir -p $(HANDOFF_BAD_BUILD)/signoff/$$level && \
	  cp -al $(SIGNOFF_OUT)/$$level/layout $(SIGNOFF_OUT)/$$level/parasitics $(HANDOFF_BAD_BUILD)/signoff/$$level/ || exit 1; \
	done
	@rm $(HANDOFF_BAD_BUILD)/signoff/dte/parasitics/SS.spef $(HANDOFF_BAD_BUILD)/signoff/dte/parasitics/FF.spef \
	  $(HANDOFF_BAD_BUILD)/signoff/dte_channel/parasitics/SS.spef
	@sed '0,/^\*D_NET /s/^\(\*D_NET [^ ]*\) .*/\1 0.001/' $(SIGNOFF_OUT)/dte/parasitics/SS.spef \
	  > $(HANDOFF_BAD_BUILD)/signoff/dte/parasitics/SS.spef
	@sed 's/^\*DATE .*/*DATE "extracted again"/' $(SIGNOFF_OUT)/dte_channel/parasitics/SS.spef \
	  > $(HANDOFF_BAD_BUILD)/signoff/dte_channel/parasitics/SS.spef
	@$(call handoff_manifest,$(HANDOFF_BAD),$(HANDOFF_BAD_BUILD)) > $(HANDOFF_BAD_LOGS)/table_spef.log 2>&1 \
	  || { cat $(HANDOFF_BAD_LOGS)/table_spef.log; exit 1; }
	@grep "note: dte/hand_off_table.rst was timed on other files" $(HANDOFF_BAD_LOGS)/table_spef.log \
	  > $(HANDOFF_BAD_LOGS)/table_spef.note || { cat $(HANDOFF_BAD_LOGS)/table_spef.log; exit 1; }
	@for expected in "dte parasitics SS (build/signoff/dte/parasitics/SS.spef) has changed" \
	  "dte parasitics FF (build/signoff/dte/parasitics/FF.spef) is not in this build"; do \
	  grep -qF "$$expected" $(HANDOFF_BAD_LOGS)/table_spef.note \
	    || { echo "handoff: the manifest did not note that $$expected"; exit 1; }; \
	  echo "bad input table_spef: $$expected"; \
	done
	@if grep -q "dte_channel parasitics SS" $(HANDOFF_BAD_LOGS)/table_spef.note; then \
	  echo "handoff: the manifest took a new date line in a parasitics file for other wires"; exit 1; fi
	@rm -rf $(HANDOFF_BAD_BUILD)
	@rm -rf $(HANDOFF_BAD)
	@echo "handoff: the read and the manifest fail on every bad input, as they must"

$(HANDOFF_BAD_LOGS)/read_dte_channel.log:
	$(call handoff_read,dte_channel,$(HANDOFF_BAD),$@)
