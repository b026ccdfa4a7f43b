CHANNEL_FLOW := $(BUILD)/dte_channel/flow
CHANNEL_VIEWS := $(BUILD)/dte_channel/views
TOP_FLOW := $(BUILD)/dte/flow

NETLIST_dte_channel := $(BUILD)/dte_channel/synth/dte_channel.v
NETLIST_dte := $(BUILD)/dte/synth/dte.v

SDC_dte_channel := constraints/dte_channel_func.sdc
SDC_dte := constraints/dte_func.sdc

SRAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

KIT_SCRIPTS := flow/common/kit.tcl
CHANNEL_SETUP := $(KIT_SCRIPTS) flow/dte_channel/settings.tcl flow/dte_channel/setup.tcl $(SDC_dte_channel)
TOP_SETUP := $(KIT_SCRIPTS) flow/dte/settings.tcl flow/dte/setup.tcl $(SDC_dte) \
  $(CHANNEL_VIEWS)/dte_channel.lef $(CHANNEL_VIEWS)/dte_channel_ss.lib

# a stage is stamped with the content of its inputs, not their dates, because the build folder outlives the checkout
.PHONY: stage-hash-force
%.hash: stage-hash-force
	@mkdir -p $(@D)
	@cat $(filter-out stage-hash-force,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHANNEL_FLOW)/1_floorplan.hash: $(NETLIST_dte_channel) $(CHANNEL_SETUP) flow/common/pins.tcl \
  flow/dte_channel/floorplan.tcl flow/dte_channel/pins.tcl flow/dte_channel/pdn.tcl
$(CHANNEL_FLOW)/2_scan.hash: $(CHANNEL_FLOW)/1_floorplan.hash $(CHANNEL_SETUP) flow/common/scan_swap.tcl
$(CHANNEL_FLOW)/3_1_global_place.hash: $(CHANNEL_FLOW)/2_scan.hash $(CHANNEL_SETUP) flow/dte_channel/global_place.tcl
$(CHANNEL_FLOW)/3_2_scan_stitch.hash: $(CHANNEL_FLOW)/3_1_global_place.hash $(CHANNEL_SETUP) flow/common/scan_stitch.tcl \
  flow/common/scan_chains.tcl
$(CHANNEL_FLOW)/3_place.hash: $(CHANNEL_FLOW)/3_2_scan_stitch.hash $(CHANNEL_SETUP) flow/dte_channel/place.tcl \
  flow/common/timing_report.tcl
$(CHANNEL_VIEWS)/views.hash: $(CHANNEL_FLOW)/5_route.hash $(KIT_SCRIPTS) flow/dte_channel/settings.tcl \
  flow/dte_channel/views.tcl flow/common/final.tcl flow/common/extract_def.tcl $(SDC_dte_channel)

$(TOP_FLOW)/1_floorplan.hash: $(NETLIST_dte) $(TOP_SETUP) $(SRAM_LEF) $(SRAM_LIB) flow/common/pins.tcl \
  flow/dte/floorplan.tcl flow/dte/pins.tcl flow/dte/macros.tcl flow/dte/pdn.tcl
$(TOP_FLOW)/2_scan.hash: $(TOP_FLOW)/1_floorplan.hash $(TOP_SETUP) flow/common/scan_swap.tcl
$(TOP_FLOW)/3_1_global_place.hash: $(TOP_FLOW)/2_scan.hash $(TOP_SETUP) flow/dte/global_place.tcl flow/dte/lanes.tcl \
  flow/dte/lane_ports.tcl
$(TOP_FLOW)/3_2_scan_stitch.hash: $(TOP_FLOW)/3_1_global_place.hash $(TOP_SETUP) flow/common/scan_stitch.tcl \
  flow/common/scan_chains.tcl
$(TOP_FLOW)/3_place.hash: $(TOP_FLOW)/3_2_scan_stitch.hash $(TOP_SETUP) flow/dte/place.tcl \
  flow/common/timing_report.tcl

.PHONY: place place-dte_channel place-dte views-dte_channel check-floorplan pictures
place: place-dte_channel place-dte
place-dte_channel: $(CHANNEL_FLOW)/3_place.odb
place-dte: $(TOP_FLOW)/3_place.odb
views-dte_channel: $(addprefix $(CHANNEL_VIEWS)/,dte_channel.lef dte_channel_ss.lib dte_channel_tt.lib dte_channel_ff.lib)

check-floorplan: $(CHANNEL_FLOW)/3_place.def $(TOP_FLOW)/3_place.def
	python3 scripts/check_floorplan.py --platform $(PLATFORM_DIR) --flow flow \
	  --lef $(CHANNEL_VIEWS)/dte_channel.lef --lef $(SRAM_LEF) \
	  dte_channel:$(CHANNEL_FLOW)/2_scan.def:$(CHANNEL_FLOW)/3_place.def \
	  dte:$(TOP_FLOW)/2_scan.def:$(TOP_FLOW)/3_place.def
	python3 scripts/check_floorplan.py --self-test tests/cases/floorplan_bad

# pictures of the placed levels, drawn by OpenROAD from the DEF
# the renderer draws no cells at a coarser scale than 0.25 um a pixel, so the files are kept small by fewer colours
pictures: runs/dte_channel_placed.png runs/dte_placed.png runs/dte_channel_final.png runs/dte_final.png

runs/dte_channel_placed.png: $(CHANNEL_FLOW)/3_place.def flow/common/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow FLOW_RESULTS=$(CHANNEL_FLOW) PICTURE_DEF=$< PICTURE=$@ \
	  PICTURE_LEFS= QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_init -no_splash -exit flow/common/picture.tcl
	convert $@ -colors 16 $@

runs/dte_placed.png: $(TOP_FLOW)/3_place.def flow/common/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow FLOW_RESULTS=$(TOP_FLOW) PICTURE_DEF=$< PICTURE=$@ \
	  PICTURE_LEFS="$(SRAM_LEF) $(CHANNEL_VIEWS)/dte_channel.lef" QT_QPA_PLATFORM=offscreen \
	  openroad -threads 4 -no_init -no_splash -exit flow/common/picture.tcl
	convert $@ -colors 16 $@

runs/dte_channel_final.png: $(BUILD)/dte_channel/final/dte_channel.def flow/common/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow FLOW_RESULTS=$(CHANNEL_FLOW) PICTURE_DEF=$< PICTURE=$@ \
	  PICTURE_LEFS= QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_init -no_splash -exit flow/common/picture.tcl
	convert $@ -colors 16 $@

runs/dte_final.png: $(BUILD)/dte/final/dte.def flow/common/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow FLOW_RESULTS=$(TOP_FLOW) PICTURE_DEF=$< PICTURE=$@ \
	  PICTURE_LEFS="$(SRAM_LEF) $(CHANNEL_VIEWS)/dte_channel.lef" QT_QPA_PLATFORM=offscreen \
	  openroad -threads 4 -no_init -no_splash -exit flow/common/picture.tcl
	convert $@ -colors 16 $@

# clock tree and routing of the partition
$(CHANNEL_FLOW)/4_cts.hash: $(CHANNEL_FLOW)/3_place.hash $(CHANNEL_SETUP) flow/dte_channel/cts.tcl tools/pnr_options.tcl \
  flow/common/clone_gates.tcl flow/common/shift_hold.tcl flow/common/scan_chains.tcl flow/common/scan_order.tcl \
  constraints/dte_channel_shift.sdc
$(CHANNEL_FLOW)/5_route.hash: $(CHANNEL_FLOW)/4_cts.hash $(CHANNEL_SETUP) flow/dte_channel/route.tcl flow/common/extract.tcl
CLOCK_REPORTS := $(addprefix $(CHANNEL_FLOW)/reports/4_cts_clocks_,ss.txt ff.txt)
ROUTED_CLOCK_REPORTS := $(addprefix $(CHANNEL_FLOW)/reports/5_2_route_clocks_,ss.txt ff.txt)
$(CLOCK_REPORTS) $(ROUTED_CLOCK_REPORTS): $(KIT_SCRIPTS) flow/dte_channel/settings.tcl flow/common/clock_report.tcl \
  flow/common/extract.tcl $(SDC_dte_channel)

.PHONY: cts-dte_channel route-dte_channel
cts-dte_channel: $(CHANNEL_FLOW)/4_cts.odb $(CLOCK_REPORTS)
route-dte_channel: $(CHANNEL_FLOW)/5_2_route.odb $(ROUTED_CLOCK_REPORTS)

# clock tree and routing of the top, which aims at the routed partition's insertion
CHANNEL_INSERTION := $(addprefix $(CHANNEL_FLOW)/reports/5_2_route_insertion_,func.tcl shift.tcl)
$(TOP_FLOW)/4_cts.hash: $(TOP_FLOW)/3_place.hash $(TOP_SETUP) $(CHANNEL_VIEWS)/dte_channel_ff.lib flow/dte/cts.tcl flow/dte/lane_ports.tcl \
  $(CHANNEL_INSERTION) \
  tools/pnr_options.tcl flow/common/shift_hold.tcl flow/common/scan_chains.tcl flow/common/scan_order.tcl \
  constraints/dte_shift.sdc
$(TOP_FLOW)/5_route.hash: $(TOP_FLOW)/4_cts.hash $(TOP_SETUP) $(CHANNEL_VIEWS)/dte_channel_ff.lib flow/dte/route.tcl \
  flow/common/extract.tcl flow/common/detail_route.tcl
$(TOP_FLOW)/5_3_eco.hash: $(TOP_FLOW)/5_route.hash $(TOP_SETUP) $(CHANNEL_VIEWS)/dte_channel_ff.lib flow/dte/eco.tcl flow/dte/eco_keep.tcl \
  flow/dte/eco_scan.tcl constraints/dte_shift.sdc \
  flow/common/extract.tcl flow/common/extract_def.tcl flow/common/detail_route.tcl tools/repair_options.tcl

# the ECO extracts each routed round as the views' rule below does, with the macros' abstracts
$(TOP_FLOW)/5_3_eco.odb: export EXTRACT_LEFS = $(KIT_LEFS) $(SRAM_LEF) $(CHANNEL_VIEWS)/dte_channel.lef
$(TOP_FLOW)/5_3_eco.odb: export DEF_EXTRACTOR = $(DEF_EXTRACT)

TOP_CLOCK_REPORTS := $(addprefix $(TOP_FLOW)/reports/4_cts_clocks_,ss.txt ff.txt)
TOP_ROUTED_CLOCK_REPORTS := $(addprefix $(TOP_FLOW)/reports/5_2_route_clocks_,ss.txt ff.txt)
$(TOP_CLOCK_REPORTS) $(TOP_ROUTED_CLOCK_REPORTS): $(KIT_SCRIPTS) flow/dte/settings.tcl flow/common/clock_report.tcl \
  flow/common/extract.tcl $(SDC_dte) $(CHANNEL_VIEWS)/dte_channel_ss.lib $(CHANNEL_VIEWS)/dte_channel_ff.lib

.PHONY: cts-dte route-dte
cts-dte: $(TOP_FLOW)/4_cts.odb $(TOP_CLOCK_REPORTS)
	@cat $(TOP_FLOW)/reports/4_cts_insertion.txt
route-dte: $(TOP_FLOW)/5_3_eco.odb $(TOP_ROUTED_CLOCK_REPORTS)

DEF_EXTRACT := openroad -no_init -no_splash -threads 4 -exit

# parasitics of the routed partition for its views, extracted by OpenROAD from the DEF as the sign-off extracts them;
# the kit's rules hold one model, so every corner gets the same wires
$(CHANNEL_VIEWS)/dte_channel_ss.spef: $(BUILD)/dte_channel/final/dte_channel.def flow/common/extract_def.tcl
	@mkdir -p $(@D)
	EXTRACT_LEFS="$(KIT_LEFS)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(DEF_EXTRACT) flow/common/extract_def.tcl > $(@D)/extract.log 2>&1 \
	  || { tail -n 20 $(@D)/extract.log; exit 1; }
$(CHANNEL_VIEWS)/dte_channel_tt.spef $(CHANNEL_VIEWS)/dte_channel_ff.spef: $(CHANNEL_VIEWS)/dte_channel_ss.spef
	cp $< $@
$(foreach corner,ss tt ff,$(eval $(CHANNEL_VIEWS)/dte_channel_$(corner).lib: $(CHANNEL_VIEWS)/dte_channel_$(corner).spef))

# gds of each level, streamed from its final def with the kit's layouts, and the partition's at the top
STREAM_PYTHON := $(or $(PYTHON_EXE),python3)
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
KIT_GDS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
CHANNEL_FINAL := $(BUILD)/dte_channel/final
TOP_FINAL := $(BUILD)/dte/final

$(CHANNEL_FINAL)/dte_channel.gds: $(CHANNEL_FINAL)/dte_channel.def flow/common/stream_gds.py
	$(STREAM_PYTHON) flow/common/stream_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $< \
	  $(addprefix --lef ,$(abspath $(KIT_LEFS))) $(addprefix --gds ,$(abspath $(KIT_GDS))) --top dte_channel $@

# the srams have an abstract only, so their cells stay empty in the gds
$(TOP_FINAL)/dte.gds: $(TOP_FINAL)/dte.def $(CHANNEL_FINAL)/dte_channel.gds flow/common/stream_gds.py
	$(STREAM_PYTHON) flow/common/stream_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $< \
	  $(addprefix --lef ,$(abspath $(KIT_LEFS) $(SRAM_LEF) $(CHANNEL_VIEWS)/dte_channel.lef)) \
	  $(addprefix --gds ,$(abspath $(KIT_GDS) $(CHANNEL_FINAL)/dte_channel.gds)) --empty 'fakeregfile_128x64' --top dte $@

.PHONY: final-dte_channel final-dte
final-dte_channel: $(CHANNEL_FINAL)/dte_channel.gds views-dte_channel
final-dte: $(TOP_FINAL)/dte.gds
.SECONDARY: $(foreach corner,ss tt ff,$(CHANNEL_VIEWS)/dte_channel_$(corner).spef)
