#!/bin/sh
# Build and run the readout unit testbench with Verilator
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_readout}
mkdir -p "$build"
verilator --binary --timing -j "${BUILD_JOBS:-2}" -Wno-fatal -Wno-WIDTH -Wno-SPECIFYIGN --timescale 1ns/1ps \
  --top-module tb_roi_readout -Mdir "$build" \
  "$root/sim/fakeram_256x64.sv" \
  "$root/rtl/roi_sram_256x64.sv" \
  "$root/rtl/roi_clock_gate.sv" \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$root/rtl/roi_crc32_step.sv" \
  "$root/rtl/roi_scrambler.sv" \
  "$root/rtl/roi_slot_arbiter.sv" \
  "$root/rtl/roi_record_buffer.sv" \
  "$root/rtl/roi_bank_port.sv" \
  "$root/rtl/roi_request_slot.sv" \
  "$root/rtl/roi_output_queue.sv" \
  "$root/rtl/roi_framer.sv" \
  "$root/rtl/roi_readout.sv" \
  "$root/tb/unit/tb_roi_readout.sv" > "$build/build.log"
"$build/Vtb_roi_readout" "$@" | tee "$build/run.log"
grep -qx PASS "$build/run.log"
