#!/usr/bin/env bash
# usage: scripts/run_bench.sh [verilator|simulator|both] [RUN ...]
set -euo pipefail
cd "$(dirname "$0")/.."

mode="${1:-verilator}"
[ $# -gt 0 ] && shift

runs=(
  "+test=workload"
  "+test=latency"
  "+test=roundtrip +seed=3"
  "+test=lock +seed=4"
  "+test=hosttraffic +seed=5"
  "+test=errors +seed=6"
  "+test=core_reset +seed=7"
  "+test=ring +seed=8"
  "+test=resets +seed=9"
  "+test=ordering +seed=10"
  "+test=random +seed=11"
  "+test=random +seed=12"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# RTL_FILES, PERIOD_NS and BENCH_OUT override the design's files, the core clock period and the output folder, and
# BENCH_EXTRA adds files after the bench's own
period="${PERIOD_NS:-0.8889}"
out="${BENCH_OUT:-build/bench}"
mkdir -p "$out"

rtl="${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("designs/dte.json"))["files"]))')}"
bench="views/fakeregfile_128x64/fakeregfile_128x64.sv tests/models/ICGx1_ASAP7_75t_R.sv
  model/dte_ref_pkg.sv views/dte_strobe_trim/dte_strobe_trim.sv
  tb/dte_tb_pkg.sv tb/dte_tb_core_die.sv tb/dte_tb_host.sv tb/dte_tb.sv ${BENCH_EXTRA:-}"
for file in $rtl $bench; do
  if [ ! -f "$file" ]; then
    echo "run_bench: missing $file" >&2
    exit 2
  fi
done
printf '%s\n' --timescale 1ns/1ps $rtl $bench > "$out/files.f"

run_one() {
  local log="$1"
  shift
  local start=$SECONDS
  "$@" > "$log" 2>&1 || true
  local last
  last=$(grep '^BENCH ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|^ERROR\|%Error\|%Fatal' "$log"; then
    echo "pass  $((SECONDS - start)) s  ${log}"
    return 0
  fi
  echo "FAIL  $((SECONDS - start)) s  ${log}: ${last}"
  return 1
}

failed=0

if [ "$mode" = verilator ] || [ "$mode" = both ]; then
  command -v verilator > /dev/null || { echo "run_bench: verilator not found" >&2; exit 2; }
  verilator --binary --timing -j 4 --top-module dte_tb -o dte_tb --Mdir "$out/verilator" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    --x-initial unique --x-assign unique -f "$out/files.f" > "$out/verilator.build.log" 2>&1 \
    || { tail -n 20 "$out/verilator.build.log"; exit 2; }
  started=$SECONDS
  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
    # shellcheck disable=SC2086
    run_one "$out/verilator.$name.log" "$out/verilator/dte_tb" $run "+period_ns=$period" || failed=$((failed + 1))
  done
  echo "verilator: ${#runs[@]} runs in $((SECONDS - started)) s"
fi

if [ "$mode" = simulator ] || [ "$mode" = both ]; then
  if [ -z "${SIMULATOR:-}" ]; then
    echo "run_bench: SIMULATOR is not set to the four-state simulator's command (see tools/README.rst)" >&2
    exit 2
  fi
  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
    seed=$(echo "$run" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
    # shellcheck disable=SC2086
    run_one "$out/simulator.$name.log" $SIMULATOR -f "$out/files.f" --top dte_tb --seed "${seed:-1}" $run \
      "+period_ns=$period" || failed=$((failed + 1))
  done
fi

echo "$failed failed"
[ "$failed" -eq 0 ]
