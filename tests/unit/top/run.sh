#!/bin/sh
# top smoke bench with behavioural partitions bound into an empty dte_channel
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit_top
mkdir -p "$out"

# empty partition with the frozen port list, so the stub is the only driver
sed -n '1,/^);/p' "$root/rtl/dte_channel.sv" > "$out/dte_channel_shell.sv"
echo endmodule >> "$out/dte_channel_shell.sv"

cd "$root"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -DDTE_CHANNEL_STUB --top-module top_smoke_tb -Mdir "$out/obj" -o top_smoke \
  rtl/dte_pkg.sv rtl/dte_sync.sv rtl/dte_reset_sync.sv rtl/dte_core_reset.sv \
  rtl/dte_clock_mux.sv rtl/dte_sram_bank.sv views/fakeregfile_128x64/fakeregfile_128x64.sv \
  rtl/dte_host_port.sv rtl/dte_lock_table.sv rtl/dte_walker.sv rtl/dte_crossbar.sv \
  rtl/dte_top_ring.sv rtl/dte_clock_forward.sv rtl/dte_lane_launch.sv rtl/dte.sv "$out/dte_channel_shell.sv" \
  tests/unit/top/dte_channel_stub.sv tests/unit/top/top_smoke_tb.sv > "$out/build.log"
"$out/obj/top_smoke" | tee "$out/top_smoke.log"
grep -q '^PASS top smoke' "$out/top_smoke.log"
