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

# Runs that the sign-off takes
runs="test=workload test=lane_errors test=overflow test=lane_reset test=core_reset test=ring_reset test=counters"

# Runs that show a fault of the frozen RTL, each reported as MISS while it
# fails only with its symptom. Any other failure, or a pass, fails the
# script, so the list cannot go stale. In status_reset a lane reset clears
# the held status word while the ring may be capturing it. In reset_order
# the lane's reset ends before the core's begins at power-up, and the
# elastic buffer's binary and Gray write pointers keep their power-up
# values, so stale entries come out as items. It needs random power-up
# values and shows in some of them, so it runs from 16.
status_symptom='bits in flight$'
order_symptom=' ERROR (item kind|LANE_STS) '
order_seeds=$(seq 1 16)

# Verilator's own closing report lines start with "- " and are left out of the verdict
run() {
  name=$1
  log="$build/$(echo "$name" | tr ',=' '__').log"
  start=$(date +%s.%N)
  "$build/roi_lane_tb" $(echo "+$name" | sed 's/,/ +/g') +period_ns=0.998 > "$log" 2>&1 || true
  end=$(date +%s.%N)
  last=$(grep -v '^- ' "$log" | tail -1)
  seconds=$(printf '%.2f' "$(echo "$end - $start" | bc)")
}

status=0
passed=0
missed=0
failed=0
for name in $runs; do
  run "$name"
  printf '== +%s  %s s  %s\n' "$name" "$seconds" "$last"
  grep -E ' ERROR ' "$log" | head -4
  if [ "$last" = "BENCH PASS" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    status=1
  fi
done

# Judges one failing run against its symptom: sets shown (1 when it failed
# with the symptom alone) and other (1 when it failed in another way)
judge() {
  symptom=$1
  failures=$(grep -E ' ERROR ' "$log" || true)
  others=$(printf '%s\n' "$failures" | grep -v -E -e "$symptom" -e '^$' || true)
  shown=0
  other=0
  if [ "$last" = "BENCH PASS" ]; then
    return
  elif [ -n "$failures" ] && [ -z "$others" ] && [ "$last" = "BENCH FAIL" ]; then
    shown=1
  else
    other=1
  fi
}

count_miss() {
  if [ "$1" -ne 0 ]; then
    verdict="FAIL, not the known symptom: $last"
    failed=$((failed + 1))
    status=1
  elif [ "$2" -eq 0 ]; then
    verdict="PASS, no longer a miss: move it to the sign-off runs"
    failed=$((failed + 1))
    status=1
  else
    verdict="MISS (known RTL fault)"
    missed=$((missed + 1))
  fi
}

run test=status_reset
judge "$status_symptom"
count_miss "$other" "$shown"
printf '== +test=status_reset  %s s  %s\n' "$seconds" "$verdict"
printf '%s\n' "$failures" | head -4

order_shown=0
order_other=0
order_seconds=0
for seed in $order_seeds; do
  run "test=reset_order,verilator+rand+reset+2,verilator+seed+$seed"
  judge "$order_symptom"
  order_shown=$((order_shown + shown))
  order_other=$((order_other + other))
  order_seconds=$(echo "$order_seconds + $seconds" | bc)
  [ "$shown" -eq 0 ] || first_seed=${first_seed:-$seed}
  [ "$other" -eq 0 ] || other_seed=${other_seed:-$seed}
done
count_miss "$order_other" "$order_shown"
printf '== +test=reset_order from %s random power-ups  %s s  %s, shown by %s\n' \
  "$(echo $order_seeds | wc -w)" "$(printf '%.2f' "$order_seconds")" "$verdict" "$order_shown"
[ -z "${first_seed:-}" ] || echo "  first shown with +verilator+rand+reset+2 +verilator+seed+$first_seed"
[ -z "${other_seed:-}" ] || echo "  another failure with +verilator+seed+$other_seed"

echo "$passed passed, $missed missed, $failed failed"
exit $status
