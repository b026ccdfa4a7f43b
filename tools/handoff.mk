HANDOFF_PNR := laypnr -threads 4 -exit

# the block's views at one corner (SS, TT or FF), from the routed top with the partitions' views of that corner
define block_view_session
	@mkdir -p $(BLOCK_VIEWS)/logs
	@echo "views: dte $(1)"
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow FLOW_RESULTS=$(TOP_FLOW) FLOW_LEVEL=dte SDC=$(SDC_dte) \
	  STAGE_INPUT=$(TOP_FINAL)/dte.odb SRAM_LIB=$(SRAM_LIB) VIEW_DIR=$(CHANNEL_VIEWS) VIEW_CORNER=$(1) \
	  BLOCK_VIEW_DIR=$(BLOCK_VIEWS) $(HANDOFF_PNR) flow/dte/views.tcl > $(BLOCK_VIEWS)/logs/views_$(1).log 2>&1 \
	  || { tail -n 30 $(BLOCK_VIEWS)/logs/views_$(1).log; exit 1; }
endef

# level, hand-off folder, log; any error fails the read, and the log is kept only when it passes
define handoff_read
	@mkdir -p $(dir $(3))
	@PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB) HANDOFF_LEVEL=$(1) \
	  HANDOFF_DIR=$(2)/$(1) CHANNEL_DIR=$(2)/dte_channel \
	  $(HANDOFF_PNR) scripts/handoff_read.tcl > $(3).part 2>&1; status=$$?; \
	  grep "^handoff read:\|ERROR\|^Error\|STA-3499" $(3).part; \
	  if [ $$status -ne 0 ]; then echo "handoff read: the router stopped with exit $$status ($(3).part)"; exit 1; fi; \
	  if grep -q "ERROR\|^Error" $(3).part; then echo "handoff read: errors in $(3).part"; exit 1; fi; \
	  mv $(3).part $(3)
endef
