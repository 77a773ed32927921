#!/bin/sh
# Builds the hub testbench as the sign-off tool does, then runs every run
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/bench/roi_hub_tb}
jobs=${BUILD_JOBS:-4}
mkdir -p "$build"
cd "$root"

verilator --binary --timing -j "$jobs" -Wno-fatal --timescale 1ns/1ps \
  --top-module roi_hub_tb --Mdir "$build" -o roi_hub_tb \
  rtl/*.sv \
  sim/fakeram_256x64.sv sim/fakeram7_128x64.sv \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  model/roi_model_pkg.sv tb/roi_ring_master.sv tb/roi_hub_tb.sv \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

# The sign-off's twelve runs, as in design.json (the sign-off takes at most twelve), then
# sync_order and the runs of a lane that stops or falls 80 ns behind while the others run
# in step
runs="test=workload test=ring test=lane_reset test=core_reset test=lane_errors test=deskew test=triggers
      test=banks test=review test=gap test=merge test=age test=sync_order
      test=stopped_lane,seed=13 test=late_lane,seed=54 test=late_lane,count=0,seed=54 test=deskew,seed=93
      test=drop_uneven,seed=1
      test=drop_uneven,seed=1,bank=5"

# The hot-bank case of drop_uneven over twenty seeds, and seed 38, at which the stopped lane
# can rejoin only once it streams again
for seed in $(seq 2 20) 38; do
  runs="$runs test=drop_uneven,seed=$seed,bank=5"
done

# A lane 80 ns behind from the first crossing with merge_wait 0 or 1, lanes that come back
# behind the others by more than their frame length, and re-seeds after a lane's reset,
# lock loss or disable and after a jump of the crossing numbers with sparse frames
runs="$runs test=merge_wait_low,wait=0,seed=1 test=merge_wait_low,wait=1,seed=3
      test=join_behind,case=reset,lane=0,seed=1 test=join_behind,case=reset,lane=3,seed=2
      test=join_behind,case=reset_sparse,lane=1,seed=1 test=join_behind,case=reset_sparse,lane=2,seed=2
      test=join_behind,case=drop,lane=2,seed=1 test=join_behind,case=drop,lane=0,seed=3
      test=join_behind,case=power_up,lane=3,seed=1 test=join_behind,case=power_up,lane=1,seed=2
      test=join_behind,case=all_resets,lane=1,seed=1 test=join_behind,case=all_resets,lane=3,seed=2
      test=reseed_keep,lane=1,seed=1 test=reseed_keep,lane=3,seed=2
      test=reseed_sparse,seed=1 test=reseed_sparse,seed=3"

# Hot banks: every lane's records of one crossing in four into one bank, one lane's line rate
# into one bank with the backlog at the drop level, one or two banks above it, a hot bank
# while a lane is reset, and triggers reading the hot bank while it is loaded
runs="$runs test=hot_burst,seed=1 test=hot_burst,seed=3 test=hot_burst,seed=7 test=hot_burst,seed=8
      test=hot_burst,seed=18 test=hot_sustained,seed=1 test=hot_sustained,seed=2
      test=hot_overload,seed=1 test=hot_overload,seed=5 test=hot_overload,seed=7
      test=hot_two_banks,seed=1 test=hot_two_banks,seed=7 test=hot_lane_reset,seed=9
      test=hot_lane_reset,seed=12 test=hot_read,seed=3 test=hot_read,seed=5 test=hot_read,seed=10"

# A lane 50 ns behind that is dropped and rejoins inside its crossings, a lane 55 to 65 ns
# behind while another lane fills one bank alone, and crossing numbers that go back while
# every lane is disabled
runs="$runs test=leave_rejoin,seed=1 test=leave_rejoin,seed=2 test=leave_rejoin,wait=2,seed=1
      test=late_hot,lane=2,hot=0,bank=1,lag=60,wait=1,seed=1 test=late_hot,lane=1,hot=2,bank=0,lag=55,wait=2,seed=2
      test=late_hot,lane=0,hot=3,bank=1,lag=64,wait=7,seed=15 test=late_hot,lane=3,hot=1,bank=2,lag=55,wait=8,seed=4
      test=jump_back,seed=1 test=jump_back,seed=2"

# A lane reset just after the lane's end item of a crossing that bank 0 holds open, the jump back
# with one lane silent, and a lane 30 ns behind while the others overload bank 0
runs="$runs test=reset_after_end,seed=1 test=reset_after_end,seed=2
      test=jump_back,silent=1,seed=3 test=jump_back,silent=3,seed=4
      test=overload_tolerated,seed=1 test=overload_tolerated,seed=2"

# A record held in bank 5's write queue while three slots read an older crossing there
runs="$runs test=queued_record"

# A lane 65 ns behind with merge_wait 8 and one 80 ns behind with merge_wait 7, each beside one
# lane's line rate in one bank, three lanes in step overloading one bank beside a fourth lane
# that avoids it, in step or 16 or 30 ns behind, and the 30 ns lane beside bank 0's overload
runs="$runs test=late_hot,lag=65,wait=8,seed=203 test=late_hot,lag=65,wait=8,seed=259
      test=late_hot,lag=65,wait=8,seed=304 test=late_hot,lag=80,wait=7,seed=93
      test=in_step_hot,load=1,seed=1 test=in_step_hot,load=1,seed=4 test=in_step_hot,load=1,seed=6
      test=in_step_hot,load=1,seed=11 test=in_step_hot,load=2,seed=5 test=in_step_hot,load=2,seed=14
      test=overload_tolerated,seed=11 test=overload_tolerated,seed=36"

# Runs that show a fault of the present RTL, each reported as MISS while it fails only with
# its symptom. Any other failure, or a pass, fails the script, so the list cannot go stale.
misses=""
miss_symptom='(error|absent) flag 1, expected 0$|a lane in step cut a frame$'

# Verilator's own closing report lines start with "- " and are left out of the verdict
run() {
  name=$1
  log="$build/$(echo "$name" | tr ',=' '__').log"
  start=$(date +%s.%N)
  "$build/roi_hub_tb" $(echo "+$name" | sed 's/,/ +/g') +period_ns=0.998 > "$log" 2>&1 || true
  end=$(date +%s.%N)
  last=$(grep -v '^- ' "$log" | tail -1)
  seconds=$(printf '%.2f' "$(echo "$end - $start" | bc)")
}

status=0
for name in $runs; do
  run "$name"
  printf '== +%s  %s s  %s\n' "$(echo "$name" | sed 's/,/ +/g')" "$seconds" "$last"
  grep -E '^(FIGURE|BENCH FAIL [0-9])' "$log" | head -8
  [ "$last" = "BENCH PASS" ] || status=1
done

for name in $misses; do
  run "$name"
  failures=$(grep -E '^BENCH FAIL [0-9]' "$log" || true)
  others=$(printf '%s\n' "$failures" | grep -v -E -e "$miss_symptom" -e '^$' || true)
  if [ "$last" = "BENCH PASS" ]; then
    verdict="PASS, no longer a miss: move it to the runs above"
    status=1
  elif [ -n "$failures" ] && [ -z "$others" ] && echo "$last" | grep -q '^BENCH FAIL'; then
    verdict="MISS (known RTL fault)"
  else
    verdict="FAIL, not the known symptom: $last"
    status=1
  fi
  printf '== +%s  %s s  %s\n' "$(echo "$name" | sed 's/,/ +/g')" "$seconds" "$verdict"
  [ -z "$failures" ] || printf '%s\n' "$failures" | head -4
done
exit $status
