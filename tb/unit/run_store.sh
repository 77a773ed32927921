#!/bin/sh
# Build the store unit testbench with Verilator and run its modes
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_store}
mkdir -p "$build"
verilator --binary --timing -j "${BUILD_JOBS:-2}" -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-SPECIFYIGN \
  --top-module roi_store_tb -Mdir "$build" -o roi_store_tb \
  "$root/tb/unit/roi_store_tb.sv" \
  "$root/rtl/roi_store.sv" "$root/rtl/roi_release_fifo.sv" "$root/rtl/roi_release_merge.sv" \
  "$root/rtl/roi_crossbar.sv" "$root/rtl/roi_bank.sv" "$root/rtl/roi_index.sv" \
  "$root/rtl/roi_sram_256x64.sv" "$root/rtl/roi_sram_128x64.sv" "$root/rtl/roi_clock_gate.sv" \
  "$root/sim/fakeram_256x64.sv" "$root/sim/fakeram7_128x64.sv" \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$build/build.log"

status=0
for mode in line_rate saturate core_reset jump jump_sparse; do
  "$build/roi_store_tb" "+$mode" > "$build/$mode.log"
  echo "== $mode: $(grep -E '^(PASS|FAIL)' "$build/$mode.log" | tail -1)"
  grep -E '^ERROR|FIGURE|capacity' "$build/$mode.log" | head -5
  grep -q '^PASS' "$build/$mode.log" || status=1
done
exit $status
