EQUIV_JOB := tools/equiv_job.yaml
EQUIV_BUDGET := 150
EQUIV_SYNTH := $(BUILD)/dte_channel/synth
EQUIV_PLACED := $(BUILD)/dte_channel/flow/3_place.v
EQUIV_ROUTED := $(BUILD)/dte_channel/final/dte_channel.v

# the checker refuses paths through a symbolic link, and build/ is one
EQUIV_ROOT = $(or $(realpath $(BUILD)),$(error no build folder $(BUILD)))/dte_channel/equiv
EQUIV_LIBERTY = $(realpath $(sort $(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_*VT_SS_nldm_*.lib*))))
EQUIV_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/dte_channel.json"))["files"]))')
EQUIV_CLOCKS = $(shell python3 -c 'import json; print(", ".join(repr(c["port"]) for c in json.load(open("designs/dte_channel.json"))["clocks"]))')

comma := ,
empty :=
space := $(empty) $(empty)

# run folder, netlist, options of the netlist copy
define equiv_prepare
	@test -n "$(EQUIV_LIBERTY)" || { echo "equivalence: no SS libraries under $(PLATFORM_DIR)/lib/NLDM"; exit 1; }
	@test -f $(2) || { echo "equivalence: no netlist $(2)"; exit 1; }
	@test -d $(EQUIV_SYNTH)/stages || { echo "equivalence: no synthesis stages in $(EQUIV_SYNTH)/stages"; exit 1; }
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@echo "equivalence: $(2) against the RTL of dte_channel"
	@gatesyn ref --top dte_channel $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(EQUIV_SOURCES) > $(1)/ref.log 2>&1 \
	  || { tail -n 20 $(1)/ref.log; exit 1; }
	@python3 tools/equiv_netlist.py --top dte_channel --remove-port scan_out $(3) $(2) $(1)/in/netlist.v
	@cp -r $(EQUIV_SYNTH)/stages $(1)/in/stages
	@sed -e "s|@TOP@|dte_channel|g" -e "s|@CLOCKS@|$(EQUIV_CLOCKS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	  -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(EQUIV_LIBERTY)))|" \
	  $(EQUIV_JOB) > $(1)/job.yaml
endef

# only exit 0 is a proof, since a real difference can also end without an answer (exit 2)
define equiv_prove
	$(call equiv_prepare,$(1),$(2),$(3))
	@cd $(1) && eqcheck --config job.yaml > run.log 2>&1 || { tail -n 12 run.log; echo "equivalence: FAIL"; exit 1; }
	@grep -h "Verdict:" $(1)/run.log | sed "s/.*Verdict: /equivalence: /"
endef

.PHONY: ci-equiv equiv-synth equiv-routed check-equiv-fails check-equiv-scan-form

# the placed netlist is read with its scan flops rewritten, so that rewrite is proved first
ci-equiv: check-equiv-scan-form $(BUILD)/dte_channel/flow/3_place.odb $(EQUIV_JOB) tools/equiv_netlist.py
	$(call equiv_prove,$(EQUIV_ROOT)/placed,$(EQUIV_PLACED))

equiv-synth: $(EQUIV_SYNTH)/dte_channel.v $(EQUIV_JOB) tools/equiv_netlist.py
	$(call equiv_prove,$(EQUIV_ROOT)/synth,$(EQUIV_SYNTH)/dte_channel.v)

# the routed netlist is read with its clock gate copies joined to their gates as well, so the copies are checked
# first on the same netlist
equiv-routed: GATE_COPY_NETLIST = $(EQUIV_ROUTED)
equiv-routed: check-equiv-scan-form check-gate-copies $(EQUIV_ROUTED) $(EQUIV_JOB) tools/equiv_netlist.py
	$(call equiv_prove,$(EQUIV_ROOT)/routed,$(EQUIV_ROUTED),--merge-gate-copies)

# one exclusive-or gate of the synthesized netlist is inverted, and the check must not pass it; the checker
# names the difference (exit 1) or runs out of its budget without a proof (exit 2), and both fail the check
check-equiv-fails: EQUIV_BUDGET := 60
check-equiv-fails: $(EQUIV_SYNTH)/dte_channel.v $(EQUIV_JOB) tools/equiv_netlist.py tests/cases/equiv_damage_gate.py
	@mkdir -p $(EQUIV_ROOT)
	@python3 tests/cases/equiv_damage_gate.py $(EQUIV_SYNTH)/dte_channel.v $(EQUIV_ROOT)/damaged.v
	$(call equiv_prepare,$(EQUIV_ROOT)/damaged,$(EQUIV_ROOT)/damaged.v)
	@cd $(EQUIV_ROOT)/damaged && { eqcheck --config job.yaml > run.log 2>&1; echo $$? > status; }
	@grep -h "Verdict:" $(EQUIV_ROOT)/damaged/run.log | sed "s/.*Verdict: /equivalence: /"
	@if [ "$$(cat $(EQUIV_ROOT)/damaged/status)" != 0 ]; then \
	  echo "equivalence: the damaged netlist is not proved (exit $$(cat $(EQUIV_ROOT)/damaged/status)), so the check fails on it as it must"; \
	else \
	  echo "equivalence: the damaged netlist passed"; exit 1; \
	fi

# every scan flop that the scan swap can place, against the multiplexer and flop that the netlist copy
# writes for it, with SE and SI free; then a copy with the two inputs crossed, which must differ
EQUIV_SCAN_CELLS := $(foreach drive,1 2 3,$(foreach flavor,R L SL,SDFHx$(drive)_ASAP7_75t_$(flavor)))
EQUIV_SCAN_FORM = $(EQUIV_ROOT)/scan_form

check-equiv-scan-form: tools/equiv_netlist.py tests/cases/equiv_scan_cell.v tests/cases/equiv_damage_scan_form.py
	@test -n "$(EQUIV_LIBERTY)" || { echo "equivalence: no SS libraries under $(PLATFORM_DIR)/lib/NLDM"; exit 1; }
	@rm -rf $(EQUIV_SCAN_FORM)
	@mkdir -p $(EQUIV_SCAN_FORM)/in
	@for cell in $(EQUIV_SCAN_CELLS); do \
	  sed "s/@CELL@/$$cell/" tests/cases/equiv_scan_cell.v > $(EQUIV_SCAN_FORM)/in/$$cell.v; \
	  python3 tools/equiv_netlist.py --top scan_cell $(EQUIV_SCAN_FORM)/in/$$cell.v $(EQUIV_SCAN_FORM)/in/$$cell.form.v > /dev/null || exit 1; \
	  ( cd $(EQUIV_SCAN_FORM) && eqcheck in/$$cell.v in/$$cell.form.v --top scan_cell $(addprefix --lib ,$(EQUIV_LIBERTY)) \
	    --paired --clock CLK --threads 1 --wall 60 > $$cell.log 2>&1 ) \
	    || { tail -n 5 $(EQUIV_SCAN_FORM)/$$cell.log; echo "equivalence: $$cell differs from its multiplexer and flop"; exit 1; }; \
	done
	@echo "equivalence: $(words $(EQUIV_SCAN_CELLS)) scan flops equal to their multiplexer and flop"
	@python3 tests/cases/equiv_damage_scan_form.py $(EQUIV_SCAN_FORM)/in/SDFHx1_ASAP7_75t_R.form.v $(EQUIV_SCAN_FORM)/in/damaged.v
	@cd $(EQUIV_SCAN_FORM) && { eqcheck in/SDFHx1_ASAP7_75t_R.v in/damaged.v --top scan_cell $(addprefix --lib ,$(EQUIV_LIBERTY)) \
	  --paired --clock CLK --threads 1 --wall 60 > damaged.log 2>&1; echo $$? > damaged.status; }
	@if [ "$$(cat $(EQUIV_SCAN_FORM)/damaged.status)" = 1 ]; then \
	  echo "equivalence: the crossed multiplexer is found, as it must be"; \
	else \
	  echo "equivalence: the crossed multiplexer is not found (exit $$(cat $(EQUIV_SCAN_FORM)/damaged.status))"; exit 1; \
	fi
