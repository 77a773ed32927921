#!/bin/sh
# Ring unit testbench, then a ring smoke test through the whole hub
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_ring}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

verilator --binary --timing -j "${BUILD_JOBS:-2}" -Wno-fatal -Wno-SPECIFYIGN --timescale 1ps/1ps \
  --top-module roi_ring_tb -Mdir "$build/ring" \
  "$root/tb/unit/roi_ring_tb.sv" \
  "$root/rtl/roi_clock_gate.sv" \
  "$root/rtl/roi_gated_status_tx.sv" \
  "$root/rtl/roi_sync.sv" \
  "$root/rtl/roi_reset_sync.sv" \
  "$root/rtl/roi_core_reset.sv" \
  "$root/rtl/roi_ring_node.sv" \
  "$root/rtl/roi_ring_registers.sv" \
  "$root/rtl/roi_status_rx.sv" \
  "$root/rtl/roi_status_tx.sv" \
  "$root/rtl/roi_config_rx.sv" \
  "$root/rtl/roi_statistics.sv" "$cells" > "$build/ring.log"
"$build/ring/Vroi_ring_tb" | tee "$build/ring_run.log"

verilator --binary --timing -j "${BUILD_JOBS:-2}" -Wno-fatal -Wno-SPECIFYIGN --timescale 1ps/1ps \
  --top-module roi_hub_ring_tb -Mdir "$build/hub" -y "$root/rtl" -y "$root/sim" \
  "$root/tb/unit/roi_hub_ring_tb.sv" "$cells" > "$build/hub.log"
"$build/hub/Vroi_hub_ring_tb" | tee "$build/hub_run.log"

# The benches report their verdict on a line of its own
grep -qx PASS "$build/ring_run.log"
grep -qx PASS "$build/hub_run.log"
