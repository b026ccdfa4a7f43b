PNR := laypnr -threads 4 -exit

FLOW_STAGES := 1_floorplan 2_scan 3_1_global_place 3_2_scan_stitch 3_place
.SECONDARY: $(foreach level,dte_channel dte,$(foreach stage,$(FLOW_STAGES),$(BUILD)/$(level)/flow/$(stage).odb \
  $(BUILD)/$(level)/flow/$(stage).def $(BUILD)/$(level)/flow/$(stage).hash)) \
  $(addprefix $(BUILD)/dte_channel/views/,dte_channel.lef dte_channel_ss.lib dte_channel_tt.lib dte_channel_ff.lib)

# level, stage input, script, stage name, view corner (SS if left out)
define pnr_stage
	@mkdir -p $(BUILD)/$(1)/flow/logs
	@echo "place and route: $(1) $(4)"
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow FLOW_RESULTS=$(BUILD)/$(1)/flow FLOW_LEVEL=$(1) \
	  SDC=$(SDC_$(1)) SHIFT_SDC=constraints/$(1)_shift.sdc STAGE_INPUT=$(2) SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB) \
	  FINAL_DIR=$(BUILD)/$(1)/final VIEW_DIR=$(CHANNEL_VIEWS) VIEW_CORNER=$(or $(5),SS) TOOL_OPTIONS=tools/pnr_options.tcl \
	  REPAIR_OPTIONS=tools/repair_options.tcl \
	  $(PNR) $(3) > $(BUILD)/$(1)/flow/logs/$(4).log 2>&1 || { tail -n 30 $(BUILD)/$(1)/flow/logs/$(4).log; exit 1; }
	@grep -h "^floorplan:\|^scan swap:\|^scan stitch:\|^placed:\|^checks passed" $(BUILD)/$(1)/flow/logs/$(4).log || true
endef

$(BUILD)/%/flow/1_floorplan.odb: $(BUILD)/%/flow/1_floorplan.hash
	$(call pnr_stage,$*,$(NETLIST_$*),flow/$*/floorplan.tcl,1_floorplan)

$(BUILD)/%/flow/2_scan.odb: $(BUILD)/%/flow/2_scan.hash $(BUILD)/%/flow/1_floorplan.odb
	$(call pnr_stage,$*,$(BUILD)/$*/flow/1_floorplan.odb,flow/common/scan_swap.tcl,2_scan)

$(BUILD)/%/flow/3_1_global_place.odb: $(BUILD)/%/flow/3_1_global_place.hash $(BUILD)/%/flow/2_scan.odb
	$(call pnr_stage,$*,$(BUILD)/$*/flow/2_scan.odb,flow/$*/global_place.tcl,3_1_global_place)

$(BUILD)/%/flow/3_2_scan_stitch.odb: $(BUILD)/%/flow/3_2_scan_stitch.hash $(BUILD)/%/flow/3_1_global_place.odb
	$(call pnr_stage,$*,$(BUILD)/$*/flow/3_1_global_place.odb,flow/common/scan_stitch.tcl,3_2_scan_stitch)

$(BUILD)/%/flow/3_place.odb: $(BUILD)/%/flow/3_place.hash $(BUILD)/%/flow/3_2_scan_stitch.odb
	$(call pnr_stage,$*,$(BUILD)/$*/flow/3_2_scan_stitch.odb,flow/$*/place.tcl,3_place)

# each corner in a session of its own; the SS session also writes the LEF
$(BUILD)/%/views/dte_channel_ss.lib: $(BUILD)/%/views/views.hash $(BUILD)/%/final/dte_channel.odb
	$(call pnr_stage,$*,$(BUILD)/$*/final/dte_channel.odb,flow/$*/views.tcl,views_ss,SS)

$(BUILD)/%/views/dte_channel_tt.lib: $(BUILD)/%/views/views.hash $(BUILD)/%/final/dte_channel.odb
	$(call pnr_stage,$*,$(BUILD)/$*/final/dte_channel.odb,flow/$*/views.tcl,views_tt,TT)

$(BUILD)/%/views/dte_channel_ff.lib: $(BUILD)/%/views/views.hash $(BUILD)/%/final/dte_channel.odb
	$(call pnr_stage,$*,$(BUILD)/$*/final/dte_channel.odb,flow/$*/views.tcl,views_ff,FF)

$(BUILD)/%/views/dte_channel.lef: $(BUILD)/%/views/dte_channel_ss.lib ;
$(BUILD)/%/flow/2_scan.def: $(BUILD)/%/flow/2_scan.odb ;
$(BUILD)/%/flow/3_2_scan_stitch.v: $(BUILD)/%/flow/3_2_scan_stitch.odb ;
$(BUILD)/%/flow/3_place.def: $(BUILD)/%/flow/3_place.odb ;
$(BUILD)/%/flow/3_place.v: $(BUILD)/%/flow/3_place.odb ;

# continuous integration: the partition from synthesis through placement, stopped by any failed check at global placement
.PHONY: ci-place
ci-place:
	$(MAKE) synth-dte_channel
	$(MAKE) $(BUILD)/dte_channel/flow/3_1_global_place.odb
	$(call pnr_stage,dte_channel,$(BUILD)/dte_channel/flow/3_1_global_place.odb,flow/common/checks.tcl,3_1_checks)
	$(MAKE) $(BUILD)/dte_channel/flow/3_place.odb

.SECONDARY: $(addprefix $(BUILD)/dte_channel/flow/,4_1_cts.odb 4_cts.odb 4_cts.def 4_cts.hash 5_route.hash 5_2_route.odb)

$(BUILD)/%/flow/4_cts.odb: $(BUILD)/%/flow/4_cts.hash $(BUILD)/%/flow/3_place.odb
	$(call pnr_stage,$*,$(BUILD)/$*/flow/3_place.odb,flow/$*/cts.tcl,4_cts)
	@grep -h "^clock tree:\|^write lane" $(BUILD)/$*/flow/logs/4_cts.log
	$(call pnr_stage,$*,$(BUILD)/$*/flow/4_1_cts.odb,flow/common/shift_hold.tcl,4_cts_shift_hold)
	@grep -h "^shift mode" $(BUILD)/$*/flow/logs/4_cts_shift_hold.log

# each corner in a session of its own, since a forwarded clock's latency would mix them
$(BUILD)/%/flow/reports/4_cts_clocks_ss.txt: $(BUILD)/%/flow/4_cts.odb
	$(call pnr_stage,$*,$(BUILD)/$*/flow/4_cts.odb,flow/common/clock_report.tcl,4_cts_clocks_ss,SS)
	@grep -h "^clock tree SS" $(BUILD)/$*/flow/logs/4_cts_clocks_ss.log

$(BUILD)/%/flow/reports/4_cts_clocks_ff.txt: $(BUILD)/%/flow/4_cts.odb
	$(call pnr_stage,$*,$(BUILD)/$*/flow/4_cts.odb,flow/common/clock_report.tcl,4_cts_clocks_ff,FF)
	@grep -h "^clock tree FF" $(BUILD)/$*/flow/logs/4_cts_clocks_ff.log

# global routing saves 5_1_global_route on its way to the detailed route
$(BUILD)/%/flow/5_2_route.odb: $(BUILD)/%/flow/5_route.hash $(BUILD)/%/flow/4_cts.odb
	$(call pnr_stage,$*,$(BUILD)/$*/flow/4_cts.odb,flow/$*/route.tcl,5_route)
	@grep -h "GRT-9038\|^global route\|^detailed route:" $(BUILD)/$*/flow/logs/5_route.log

$(BUILD)/%/flow/reports/5_2_route_clocks_ss.txt: $(BUILD)/%/flow/5_2_route.odb
	$(call pnr_stage,$*,$(BUILD)/$*/flow/5_2_route.odb,flow/common/clock_report.tcl,5_2_route_clocks_ss,SS)
	@grep -h "^clock tree SS" $(BUILD)/$*/flow/logs/5_2_route_clocks_ss.log

$(BUILD)/%/flow/reports/5_2_route_clocks_ff.txt: $(BUILD)/%/flow/5_2_route.odb
	$(call pnr_stage,$*,$(BUILD)/$*/flow/5_2_route.odb,flow/common/clock_report.tcl,5_2_route_clocks_ff,FF)
	@grep -h "^clock tree FF" $(BUILD)/$*/flow/logs/5_2_route_clocks_ff.log

.SECONDARY: $(addprefix $(BUILD)/dte/flow/,4_1_cts.odb 4_cts.odb 4_cts.def 4_cts.hash 5_route.hash 5_1_global_route.odb 5_2_route.odb \
  5_3_eco.hash 5_3_eco.odb)

# the routed partition's clock insertion in each mode, which the top's clock tree aims at
$(BUILD)/dte_channel/flow/reports/5_2_route_insertion_%.tcl: $(BUILD)/dte_channel/flow/5_2_route.odb \
  flow/common/insertion.tcl flow/dte_channel/insertion_%.tcl
	$(call pnr_stage,dte_channel,$(BUILD)/dte_channel/flow/5_2_route.odb,flow/dte_channel/insertion_$*.tcl,5_2_route_insertion_$*)
	@grep -h "^insertion" $(BUILD)/dte_channel/flow/logs/5_2_route_insertion_$*.log

# the hand-off copy of each routed level
$(BUILD)/dte_channel/final/dte_channel.odb: $(BUILD)/dte_channel/flow/5_2_route.odb flow/common/final.tcl
	$(call pnr_stage,dte_channel,$(BUILD)/dte_channel/flow/5_2_route.odb,flow/common/final.tcl,6_final)

# the top's last misses are repaired by an ECO round on its routed database
$(BUILD)/dte/flow/5_3_eco.odb: $(BUILD)/dte/flow/5_3_eco.hash $(BUILD)/dte/flow/5_2_route.odb
	$(call pnr_stage,dte,$(BUILD)/dte/flow/5_2_route.odb,flow/dte/eco_scan.tcl,5_3_eco_scan)
	@grep -h "^before the hold cell\|^after the hold cell\|^ECO:" $(BUILD)/dte/flow/logs/5_3_eco_scan.log
	$(call pnr_stage,dte,$(BUILD)/dte/flow/5_3_eco_scan.odb,flow/dte/eco.tcl,5_3_eco)
	$(call pnr_stage,dte,$(BUILD)/dte/flow/5_3_eco_scan.odb,flow/dte/eco_keep.tcl,5_3_eco_keep)
	@grep -h "^before the ECO\|^ECO round" $(BUILD)/dte/flow/logs/5_3_eco.log
	@grep -h "^after the ECO\|^ECO:" $(BUILD)/dte/flow/logs/5_3_eco_keep.log

$(BUILD)/dte/final/dte.odb: $(BUILD)/dte/flow/5_3_eco.odb flow/common/final.tcl
	$(call pnr_stage,dte,$(BUILD)/dte/flow/5_3_eco.odb,flow/common/final.tcl,6_final)

$(BUILD)/%/final/dte_channel.def $(BUILD)/%/final/dte_channel.v: $(BUILD)/%/final/dte_channel.odb ;
$(BUILD)/%/final/dte.def $(BUILD)/%/final/dte.v: $(BUILD)/%/final/dte.odb ;
.SECONDARY: $(addprefix $(BUILD)/dte_channel/final/dte_channel.,odb def v) $(addprefix $(BUILD)/dte/final/dte.,odb def v)
