SEQ_LIBS := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_220123.lib*)

# the shift mode removes hold checks at the scan flops' data inputs; this shows from the kit's Liberty
# functions that with SE at 1 every scan flop takes SI and never D
.PHONY: check-scan-mux check-scan-mux-fails
check-scan-mux:
	python3 scripts/check_scan_mux.py $(SEQ_LIBS)

check-scan-mux-fails:
	@if python3 scripts/check_scan_mux.py tests/cases/scan_mux_bad/sdfh_swapped.lib; then \
	  echo "the check passed a scan mux that selects D"; exit 1; \
	else \
	  echo "the check failed on the swapped scan mux, as it must"; \
	fi
