SIGNOFF_OUT := $(BUILD)/signoff
# --release for a release run, which allows no open item
SIGNOFF_FLAGS ?=

# the partition's whole run comes first, since the top's run judges the partition by it
# a failed run does not stop the next one, and the verdicts are judged together at the end
.PHONY: signoff signoff-dte_channel signoff-dte signoff-verdicts
signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@failed=""; \
	for step in signoff-dte_channel check-views-dte_channel check-views-fails equiv-routed check-gate-copies-fails \
	  signoff-dte signoff-timing \
	  check-signoff-timing-fails signoff-physical check-signoff-physical-fails gatesim check-gatesim-fails \
	  handoff check-views-dte check-views-dte-fails check-handoff-fails scan-shift check-scan-fails \
	  count-cells check-count-cells-fails check-scan-hops-fails; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	$(MAKE) --no-print-directory signoff-verdicts; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

signoff-dte_channel: $(CHANNEL_FINAL)/dte_channel.gds views-dte_channel
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/dte_channel.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dte_channel > $(SIGNOFF_OUT)/dte_channel.log 2>&1; \
	  status=$$?; tail -n 3 $(SIGNOFF_OUT)/dte_channel.log; exit $$status

signoff-dte: $(TOP_FINAL)/dte.gds
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/dte.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dte > $(SIGNOFF_OUT)/dte.log 2>&1; \
	  status=$$?; tail -n 3 $(SIGNOFF_OUT)/dte.log; exit $$status

signoff-verdicts:
	@for level in dte_channel dte; do \
	  test -f $(SIGNOFF_OUT)/$$level.log || { echo "$$level: no sign-off log"; continue; }; \
	  grep -h "^SIGNOFF" $(SIGNOFF_OUT)/$$level.log || echo "$$level: the run ended without a verdict"; \
	done
