GATESIM_DIR ?= $(BUILD)/gatesim
GATESIM_RUNS ?= "+test=random +seed=11" "+test=random +seed=12" "+test=resets +seed=9"
GATESIM_DAMAGED_RUN ?= "+test=random +seed=11"
GATESIM_CHANNEL_NETLIST ?= $(BUILD)/dte_channel/final/dte_channel.v
GATESIM_TOP_NETLIST ?= $(BUILD)/dte/final/dte.v
GATESIM_KIT := $(PLATFORM_DIR)/verilog/stdcell
GATESIM_PREPARE := python3 tests/gatesim/prepare.py --design designs/dte.json --kit $(GATESIM_KIT)
GATESIM_SAME_EDGE_FILES := $(addprefix $(GATESIM_KIT)/asap7sc7p5t_,SEQ_RVT_TT_220101.v AO_RVT_TT_201020.v \
  INVBUF_RVT_TT_201020.v) tests/gatesim/same_edge_tb.sv

# run folder, netlists and models, runs
define gatesim_run
	@rm -rf $(1)
	@$(GATESIM_PREPARE) $(2) --out $(1)
	@RTL_FILES="$$(cat $(1)/files.txt)" BENCH_OUT=$(1) SIMULATOR="$(GATESIM_SIM)" scripts/run_bench.sh simulator $(3)
endef

# The kit's flop models are tables. Under Verilator a flop whose clock passes a cell takes the data that its
# neighbour launches on the same edge, so these runs go through the simulator, and gatesim-same-edge shows first
# that it keeps the old value.
.PHONY: gatesim gatesim-same-edge gatesim-dte_channel gatesim-dte check-gatesim-fails check-gatesim-same-edge-fails
gatesim: gatesim-same-edge gatesim-dte_channel gatesim-dte

# flops on a clock root, behind a clock gate and behind eight buffers, each fed by a flop of the root
gatesim-same-edge: $(GATESIM_SAME_EDGE_FILES)
	@mkdir -p $(GATESIM_DIR)/same_edge
	@$(GATESIM_SIM) $(GATESIM_SAME_EDGE_FILES) --top same_edge_tb > $(GATESIM_DIR)/same_edge/sim.log 2>&1; \
	  status=$$?; cat $(GATESIM_DIR)/same_edge/sim.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^same edge: PASS" $(GATESIM_DIR)/same_edge/sim.log; then \
	    echo "gate-level run: the simulator lets a flop take data launched on its own edge"; exit 1; fi

# Verilator on the same cells must fail the case
check-gatesim-same-edge-fails: $(GATESIM_SAME_EDGE_FILES)
	@rm -rf $(GATESIM_DIR)/same_edge_verilator
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module same_edge_tb \
	  --Mdir $(GATESIM_DIR)/same_edge_verilator $(GATESIM_SAME_EDGE_FILES) > $(GATESIM_DIR)/same_edge_verilator.build.log 2>&1 \
	  || { tail -n 20 $(GATESIM_DIR)/same_edge_verilator.build.log; echo "gate-level run: the case did not build"; exit 1; }
	@if $(GATESIM_DIR)/same_edge_verilator/Vsame_edge_tb > $(GATESIM_DIR)/same_edge_verilator.log 2>&1; then \
	  cat $(GATESIM_DIR)/same_edge_verilator.log; echo "gate-level run: the race was not found"; exit 1; fi
	@grep -m 2 "^same edge:" $(GATESIM_DIR)/same_edge_verilator.log
	@grep -q "FAIL" $(GATESIM_DIR)/same_edge_verilator.log || { echo "gate-level run: no verdict"; exit 1; }
	@echo "gate-level run: the race under Verilator is found, as it must be"

# the partition's netlist in all four copies, under the top's RTL
gatesim-dte_channel: $(GATESIM_CHANNEL_NETLIST) tests/gatesim/prepare.py
	$(call gatesim_run,$(GATESIM_DIR)/dte_channel,--netlist $(GATESIM_CHANNEL_NETLIST),$(GATESIM_RUNS))

gatesim-dte: $(GATESIM_TOP_NETLIST) $(GATESIM_CHANNEL_NETLIST) tests/gatesim/prepare.py
	$(call gatesim_run,$(GATESIM_DIR)/dte,--netlist $(GATESIM_TOP_NETLIST) --netlist $(GATESIM_CHANNEL_NETLIST) \
	  --model $(MACRO_MODELS),$(GATESIM_RUNS))

# one exclusive-or gate of the partition turned into its complement, and the run must fail on the bench's checks
check-gatesim-fails: $(GATESIM_CHANNEL_NETLIST) tests/gatesim/prepare.py tests/cases/equiv_damage_gate.py
	@rm -rf $(GATESIM_DIR)/damaged
	@mkdir -p $(GATESIM_DIR)/damaged
	@python3 tests/cases/equiv_damage_gate.py $(GATESIM_CHANNEL_NETLIST) $(GATESIM_DIR)/damaged/dte_channel.v
	@$(GATESIM_PREPARE) --netlist $(GATESIM_DIR)/damaged/dte_channel.v --out $(GATESIM_DIR)/damaged/run
	@if RTL_FILES="$$(cat $(GATESIM_DIR)/damaged/run/files.txt)" BENCH_OUT=$(GATESIM_DIR)/damaged/run \
	  SIMULATOR="$(GATESIM_SIM)" scripts/run_bench.sh simulator $(GATESIM_DAMAGED_RUN); then \
	  echo "gate-level run: the damaged netlist passed"; exit 1; fi
	@grep -q "^BENCH FAIL" $(GATESIM_DIR)/damaged/run/simulator.*.log \
	  || { echo "gate-level run: the damaged netlist did not reach the bench's verdict"; exit 1; }
	@grep -m 3 "^ERROR" $(GATESIM_DIR)/damaged/run/simulator.*.log
	@echo "gate-level run: the damaged netlist fails, as it must"
