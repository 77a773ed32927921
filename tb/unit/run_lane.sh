#!/bin/sh
# Lane partition unit testbench: builds it as the sign-off tool does, then runs every run
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_lane}
jobs=${BUILD_JOBS:-2}
mkdir -p "$build"
cd "$root"

verilator --binary --timing -j "$jobs" -Wno-fatal --assert --timescale 1ns/1ps \
  --top-module roi_lane_tb --Mdir "$build" -o roi_lane_tb -Irtl \
  tb/unit/roi_lane_tb.sv rtl/roi_lane.sv > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

# The elastic buffer and the entry splitter alone, with the synchronizer skew
# that RTL simulation does not have
verilator --binary --timing -j "$jobs" -Wno-fatal --assert --timescale 1ns/1ps \
  --top-module roi_elastic_tb --Mdir "$build/elastic" -o roi_elastic_tb -Irtl \
  tb/unit/roi_elastic_tb.sv rtl/roi_elastic_fifo.sv rtl/roi_entry_splitter.sv rtl/roi_sync.sv \
  > "$build/elastic_build.log" 2>&1 || { tail -40 "$build/elastic_build.log"; exit 1; }

# Runs that the sign-off takes, the last two being short lane resets swept over the end of a
# core reset and a frame with its sync headers typed in wire order
runs="test=workload test=lane_errors test=overflow test=lane_reset test=core_reset test=ring_reset test=counters
test=status_reset"
more_runs="test=reset_race test=sync_order"

# Lane resets over the end of a core reset, with the write pointer's and the
# lane reset level's synchronizers in step and a core cycle apart either way
elastic_runs="test=aligned test=level_late test=pointer_late"

# reset_order needs random power-up values, because the lane's reset ends
# before the core's begins and only the power-up state of the elastic
# buffer's write pointer can go wrong, so it runs from 16 of them.
order_seeds=$(seq 1 16)

# Verilator's own closing report lines start with "- " and are left out of the verdict
run() {
  name=$1
  bench=${2:-roi_lane_tb}
  log="$build/$(echo "$name" | tr ',=' '__').log"
  start=$(date +%s.%N)
  "$build/$bench" $(echo "+$name" | sed 's/,/ +/g') +period_ns=0.998 > "$log" 2>&1 || true
  end=$(date +%s.%N)
  last=$(grep -v '^- ' "$log" | tail -1)
  seconds=$(printf '%.2f' "$(echo "$end - $start" | bc)")
}

status=0
passed=0
failed=0
judge() {
  printf '== %s+%s  %s s  %s\n' "$1" "$name" "$seconds" "$last"
  grep -E ' ERROR ' "$log" | head -4
  if [ "$last" = "BENCH PASS" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    status=1
  fi
}

for name in $runs $more_runs; do
  run "$name"
  judge ""
done

for name in $elastic_runs; do
  run "$name" elastic/roi_elastic_tb
  judge "roi_elastic_tb "
done

order_failed=0
order_seconds=0
for seed in $order_seeds; do
  run "test=reset_order,verilator+rand+reset+2,verilator+seed+$seed"
  order_seconds=$(echo "$order_seconds + $seconds" | bc)
  if [ "$last" != "BENCH PASS" ]; then
    order_failed=$((order_failed + 1))
    first_seed=${first_seed:-$seed}
  fi
done
if [ "$order_failed" -eq 0 ]; then
  verdict="BENCH PASS"
  passed=$((passed + 1))
else
  verdict="BENCH FAIL in $order_failed, first with +verilator+rand+reset+2 +verilator+seed+$first_seed"
  failed=$((failed + 1))
  status=1
fi
printf '== +test=reset_order from %s random power-ups  %s s  %s\n' \
  "$(echo $order_seeds | wc -w)" "$(printf '%.2f' "$order_seconds")" "$verdict"

echo "$passed passed, $failed failed"
exit $status
