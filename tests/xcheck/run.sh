#!/bin/bash
# Four-state reset check of roi_lane or roi_hub in Icarus
#
#   tests/xcheck/run.sh roi_lane|roi_hub [NETLIST...]
#   tests/xcheck/run.sh --bad
#   tests/xcheck/run.sh --bad-hub [HUB_NETLIST LANE_NETLIST]
#
# Exit status 0 means no unknown control output, 1 means unknown outputs were
# seen and 2 means the check could not run. With --bad the check runs on a
# lane copy that lost one reset, and the status is 0 only if that is caught.
# With --bad-hub it runs on a copy of the top's netlist in which the framer's
# phase holds through reset, and the status is 0 only if that is still
# caught after the reset resolution.
#
# A cell netlist that fails is given a reset resolution (tests/xcheck/resolve.py).
# A flop that is unknown at a clock edge in reset, with an unknown next state,
# is forced to that state for one cycle only when SAT proves the state constant
# for every value of the unknown nets around its cone. The check then runs
# again and lists each forced flop with its proof. Every other flop keeps its X.
set -u -o pipefail

cd "$(dirname "$0")/../.." || exit 2

error() {
  echo "XCHECK ERROR: $*" >&2
  exit 2
}

# Arguments
usage="tests/xcheck/run.sh roi_lane|roi_hub [NETLIST...], --bad or --bad-hub [HUB_NETLIST LANE_NETLIST]"
[ $# -ge 1 ] || error "usage: $usage"
bad_case=tests/cases/xcheck_lane_lost_reset.patch
bad_hub_case=tests/cases/xcheck_hub_phase_hold.py
rtl_dir=rtl
bad=false
bad_hub=false
if [ "$1" = "--bad" ]; then
  bad=true
  level=roi_lane
  work=build/xcheck/bad
  shift
  [ $# -eq 0 ] || error "--bad takes no netlist"
elif [ "$1" = "--bad-hub" ]; then
  bad_hub=true
  level=roi_hub
  work=build/xcheck/bad_hub
  shift
  [ $# -eq 0 ] || [ $# -eq 2 ] || error "usage: $usage"
  [ $# -eq 2 ] || set -- build/roi_hub/1_synth.v build/roi_lane/1_synth.v
else
  level=$1
  work=build/xcheck/$level
  shift
fi
case $level in
  roi_lane|roi_hub) ;;
  *) error "unknown level $level" ;;
esac

# Tools and models
# The Icarus in /usr/bin is older and misreads the stdcell models.
iverilog=/usr/local/bin/iverilog
vvp=/usr/local/bin/vvp
[ -x "$iverilog" ] && [ -x "$vvp" ] || error "Icarus Verilog 13 not found in /usr/local/bin"
[ -n "${FLOW_HOME:-}" ] || error "FLOW_HOME is not set"
platform=$FLOW_HOME/platforms/asap7
libs=$platform/lib/NLDM
stdcell_models=(
  "$platform"/verilog/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v
  "$platform"/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  "$platform"/verilog/stdcell/empty.v
)
macro_models=(sim/fakeram_256x64.sv sim/fakeram7_128x64.sv)
testbench=tests/xcheck/${level}_xcheck_tb.v
for file in "${stdcell_models[@]}" "${macro_models[@]}" "$testbench"; do
  [ -r "$file" ] || error "missing $file"
done

# The resolution reads the same cells from Liberty, in their RVT flavour
resolve=false
if [ $# -gt 0 ]; then
  resolve=true
  command -v python3 > /dev/null || error "python3 not found"
  command -v yosys > /dev/null || error "yosys not found"
  liberty=(
    "$libs"/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz
    "$libs"/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
    "$libs"/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz
    "$libs"/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz
    "$libs"/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
    "$libs"/fakeram_256x64.lib
    "$libs"/fakeram7_128x64.lib
  )
  for file in "${liberty[@]}"; do
    [ -r "$file" ] || error "missing $file"
  done
fi

mkdir -p "$work" || error "cannot create $work"
rm -f "$work"/*.v "$work"/*.vvp "$work"/*.log
rm -rf "$work/resolve"

# Broken lane copy
if $bad; then
  command -v patch > /dev/null || error "patch not found"
  [ -r "$bad_case" ] || error "missing $bad_case"
  rm -rf "$work/rtl"
  cp -r rtl "$work/rtl" || error "cannot copy rtl"
  patch -s -p1 -d "$work" < "$bad_case" || error "$bad_case does not apply to rtl"
  rtl_dir=$work/rtl
fi

# Generic netlist from the RTL
# Yosys keeps the hierarchy because Icarus takes minutes to elaborate the
# flat hub, against seconds for the hierarchical one.
netlists=("$@")
if [ ${#netlists[@]} -eq 0 ]; then
  command -v yosys > /dev/null || error "yosys not found"
  simcells=$(yosys-config --datdir)/simcells.v
  [ -r "$simcells" ] || error "missing $simcells"
  sources=("$rtl_dir"/*.sv)
  echo "synthesizing $level from $rtl_dir"
  timeout 300 yosys -q -l "$work/synth.log" -p "
    read_liberty -lib $libs/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $libs/fakeram_256x64.lib $libs/fakeram7_128x64.lib
    read_slang --top $level --best-effort-hierarchy ${sources[*]}
    synth -top $level
    write_verilog -noattr $work/$level.v
  " > /dev/null || error "synthesis failed, see $work/synth.log"
  netlists=("$work/$level.v" "$simcells")
fi

# ASAP7 netlists
# Only RVT models ship with the platform, so LVT and SLVT instances are
# renamed to their RVT twins, which have the same function.
sim_netlists=()
index=0
for netlist in "${netlists[@]}"; do
  [ -r "$netlist" ] || error "cannot read $netlist"
  copy=$work/netlist$index.v
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$copy" || error "cannot copy $netlist"
  sim_netlists+=("$copy")
  index=$((index + 1))
done

# Top copy with the framer's phase held through reset
if $bad_hub; then
  [ -r "$bad_hub_case" ] || error "missing $bad_hub_case"
  python3 "$bad_hub_case" "${sim_netlists[0]}" || error "$bad_hub_case does not apply to ${netlists[0]}"
fi

build() {
  "$iverilog" -g2012 -s "${level}_xcheck_tb" "${resolve_roots[@]}" -o "$work/xcheck.vvp" \
    "$testbench" "${resolve_sources[@]}" "${sim_netlists[@]}" "${macro_models[@]}" "${stdcell_models[@]}" \
    > "$work/build.log" 2>&1 || { grep -v "sorry: ifnone" "$work/build.log" | tail -20; error "Icarus build failed"; }
}

simulate() {
  local log=$1
  timeout 120 "$vvp" -n "$work/xcheck.vvp" > "$log" 2>&1
  local status=$?
  [ $status -ne 124 ] || error "simulation timed out after 120 s"
  [ $status -eq 0 ] || { tail -20 "$log"; error "simulation ended with status $status"; }
}

outcome() {
  local passes failures
  passes=$(grep -c "^XCHECK PASS $level:" "$1")
  failures=$(grep -c "^XCHECK FAIL $level:" "$1")
  if [ "$passes" -eq 1 ] && [ "$failures" -eq 0 ]; then
    result=0
  elif [ "$failures" -eq 1 ] && [ "$passes" -eq 0 ]; then
    result=1
  else
    error "no result line in $1"
  fi
}

# Dump windows of the resolution
# The windows lie inside the 200 ns reset of both testbenches, after the
# reset synchronizers have settled, and each spans a 10 ns ring_clk cycle.
first_window_ns=60
window_step_ns=25
window_length_ns=12
rounds=4
resolver=(
  python3 tests/xcheck/resolve.py --top "$level" --scope "${level}_xcheck_tb.dut" --work "$work/resolve"
  --window-length-ns $window_length_ns --netlist "${sim_netlists[@]}"
)
resolve_roots=()
resolve_sources=()
if $resolve; then
  "${resolver[@]}" --round 0 --next-window-ns $first_window_ns || error "reset resolution could not start"
  resolve_roots=(-s xcheck_resolve)
  resolve_sources=("$work/resolve/resolve.v")
fi

# Build and run
build
simulate "$work/sim.log"
outcome "$work/sim.log"

# Reset resolution
# Every run after a round is a whole check that also dumps the next window,
# and the rounds go on while the check fails and flops are proven.
if $resolve && [ $result -eq 1 ]; then
  sed -n "s/^XCHECK FAIL $level: /before the reset resolution: /p" "$work/sim.log"
  window=$first_window_ns
  for round in $(seq $rounds); do
    [ $result -eq 1 ] || break
    next=$((window + window_step_ns))
    arguments=(--round "$round" --window-ns "$window" --liberty "${liberty[@]}")
    [ "$round" -eq $rounds ] || arguments+=(--next-window-ns "$next")
    "${resolver[@]}" "${arguments[@]}"
    status=$?
    # Status 3 means that the round proved no new flop
    [ $status -eq 3 ] && break
    [ $status -eq 0 ] || error "reset resolution failed in round $round"
    mv "$work/sim.log" "$work/resolve/round$round.log"
    build
    simulate "$work/sim.log"
    outcome "$work/sim.log"
    window=$next
  done
fi

# Result
grep "^XCHECK MISS" "$work/sim.log"
grep -E "^XCHECK (PASS|FAIL)" "$work/sim.log"

if $bad; then
  if [ $result -eq 1 ]; then
    echo "bad case: the lost reset was caught"
    exit 0
  fi
  echo "bad case: the lost reset was not caught"
  exit 1
fi
if $bad_hub; then
  if [ $result -eq 1 ]; then
    echo "bad case: the held phase was caught"
    exit 0
  fi
  echo "bad case: the held phase was not caught"
  exit 1
fi
exit $result
