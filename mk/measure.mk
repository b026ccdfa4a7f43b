# read round trip, from the reservation of a read return line to its last decoded word and its release, in the
# workload (tRL 16, strobe phases swept over a period) and in the latency run, where host 0 also gives the time from
# a READ header to its first data flit; a line held over 32 cycles fails, since four lines cover 32 at one READ
# every 8
ROUND_TRIP_DIR := $(BUILD)/round_trip
ROUND_TRIP_RUNS := "+test=workload" "+test=latency"

define round_trip_run
	@rm -rf $(1)
	@BENCH_EXTRA=tests/measure/round_trip_probe.sv BENCH_OUT=$(1) scripts/run_bench.sh verilator $(2)
endef

.PHONY: measure-round-trip check-round-trip-fails
measure-round-trip:
	$(call round_trip_run,$(ROUND_TRIP_DIR),$(ROUND_TRIP_RUNS))
	@grep -h "^probe:" $(ROUND_TRIP_DIR)/verilator.*.log
	@test "$$(grep -c "^probe:" $(ROUND_TRIP_DIR)/verilator.*.log | awk -F: '{ n += $$2 } END { print n }')" = 10 \
	  || { echo "round trip: the probes did not report"; exit 1; }

# the same workload held to 30 cycles a line must fail
check-round-trip-fails:
	@if BENCH_EXTRA=tests/measure/round_trip_probe.sv BENCH_OUT=$(ROUND_TRIP_DIR)_short \
	  scripts/run_bench.sh verilator "+test=workload +line_budget=30"; then \
	  echo "round trip: a 30-cycle budget passed"; exit 1; fi
	@grep -q "held 31 cycles, over 30" $(ROUND_TRIP_DIR)_short/verilator.*.log \
	  || { echo "round trip: the run failed for another reason"; exit 1; }
	@echo "round trip: the 30-cycle budget fails, as it must"
