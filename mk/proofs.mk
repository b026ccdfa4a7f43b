SEQ_LIBS := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_220123.lib*)

# the shift mode removes hold checks at the scan flops' data inputs and the functional mode at their scan inputs;
# this shows from the kit's Liberty functions that with SE at 1 every scan flop takes SI and never D, and with SE
# at 0 D and never SI
.PHONY: check-scan-mux check-scan-mux-fails
check-scan-mux:
	python3 scripts/check_scan_mux.py $(SEQ_LIBS)

check-scan-mux-fails:
	@if python3 scripts/check_scan_mux.py tests/cases/scan_mux_bad/sdfh_swapped.lib; then \
	  echo "the check passed a scan mux that selects D"; exit 1; \
	else \
	  echo "the check failed on the swapped scan mux, as it must"; \
	fi

# the write lanes' multicycle paths rest on the bench's check that a lane changes with its clock's fall; the
# check must fail on block launch flops that take the other edge
LANE_BAD := $(BUILD)/lane_bad
.PHONY: check-lane-assertion-fails
check-lane-assertion-fails:
	@mkdir -p $(LANE_BAD)
	python3 tests/cases/write_lane_bad/launch_on_fall.py rtl/dte_lane_launch.sv $(LANE_BAD)/dte_lane_launch.sv
	@files=$$(python3 -c 'import json; print(" ".join(json.load(open("designs/dte.json"))["files"]))' \
	  | sed 's|rtl/dte_lane_launch.sv|$(LANE_BAD)/dte_lane_launch.sv|'); \
	case " $$files " in *" $(LANE_BAD)/dte_lane_launch.sv "*) ;; *) echo "the design does not list rtl/dte_lane_launch.sv"; exit 1;; esac; \
	if RTL_FILES="$$files" BENCH_OUT=$(LANE_BAD)/bench scripts/run_bench.sh verilator "+test=workload"; then \
	  echo "the bench passed launch flops on the wrong edge"; exit 1; \
	fi; \
	grep -q "not with the fall" $(LANE_BAD)/bench/*.log || { echo "the bench failed for another reason"; exit 1; }; \
	echo "the bench fails on launch flops on the wrong edge, as it must"

# the equivalence check joins each copy of a clock gate to its gate, which is exact only where the copy takes the
# gate's own input signals, followed back through the buffers and inverters that the tree and repair add
# the failure case moves each input of one copy in turn to the net of another of its inputs
GATE_COPY_NETLIST ?= $(BUILD)/dte_channel/final/dte_channel.v
GATE_COPY_LIBS = $(sort $(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_*VT_SS_nldm_*.lib*)))
GATE_COPY_BAD := $(BUILD)/gate_copies_bad
GATE_COPY_MOVES := CLK:ENA ENA:SE SE:ENA

.PHONY: check-gate-copies check-gate-copies-fails
check-gate-copies: $(GATE_COPY_NETLIST)
	@test -n "$(GATE_COPY_LIBS)" || { echo "gate copies: no SS libraries under $(PLATFORM_DIR)/lib/NLDM"; exit 1; }
	@python3 scripts/check_gate_copies.py --top dte_channel $(addprefix --lib ,$(GATE_COPY_LIBS)) $(GATE_COPY_NETLIST)

check-gate-copies-fails: $(GATE_COPY_NETLIST) tests/cases/gate_copy_move_input.py
	@test -n "$(GATE_COPY_LIBS)" || { echo "gate copies: no SS libraries under $(PLATFORM_DIR)/lib/NLDM"; exit 1; }
	@mkdir -p $(GATE_COPY_BAD)
	@for move in $(GATE_COPY_MOVES); do \
	  pin=$${move%%:*}; \
	  python3 tests/cases/gate_copy_move_input.py --pin $$pin --to $${move#*:} $(GATE_COPY_NETLIST) \
	    $(GATE_COPY_BAD)/$$pin.v || exit 1; \
	  python3 scripts/check_gate_copies.py --top dte_channel $(addprefix --lib ,$(GATE_COPY_LIBS)) \
	    $(GATE_COPY_BAD)/$$pin.v > $(GATE_COPY_BAD)/$$pin.log; status=$$?; \
	  cat $(GATE_COPY_BAD)/$$pin.log; \
	  if [ $$status -ne 1 ] || ! grep -q "FAIL .*_clone[0-9]*: $$pin on" $(GATE_COPY_BAD)/$$pin.log; then \
	    echo "gate copies: the copy with $$pin moved is not found (exit $$status)"; exit 1; \
	  fi; \
	done
	@echo "gate copies: each moved input is found, as it must be"
