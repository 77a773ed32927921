#!/usr/bin/env bash
# Boundary timing of roi_hub between its neighbours, each mode at SS and FF
set -uo pipefail

usage="usage: tests/context/run.sh VIEWS_DIR OUT_DIR [MODE:CORNER ...]"
[ $# -ge 2 ] || { echo "$usage"; exit 2; }
views=$1
out=$2
shift 2
runs=("$@")
[ ${#runs[@]} -gt 0 ] || runs=(func:ss func:ff shift:ss shift:ff)

mkdir -p "$out"
status=0
for run in "${runs[@]}"; do
  mode=${run%:*}
  corner=${run#*:}
  log=$out/${mode}_$corner.log
  MODE=$mode CORNER=$corner VIEWS_DIR=$views CONTEXT_DIR=$out \
    timeout 900 sta -no_splash -exit -threads 2 tests/context/context.tcl > "$log" 2>&1
  code=$?
  if ! grep -q "^CONTEXT \(PASS\|FAIL\|ERROR\) $mode $corner" "$log"; then
    echo "CONTEXT ERROR $mode $corner: the check stopped (exit $code), see $log"
    status=1
    continue
  fi
  grep -E "^(context |interface |CONTEXT )|^[a-z0-9_]+ +$mode +$corner " "$log"
  [ $code -eq 0 ] || status=1
done

if [ $status -ne 0 ]; then
  echo "CONTEXT FAIL: a boundary budget misses or could not be timed"
else
  echo "CONTEXT PASS: every boundary budget closes in ${runs[*]}"
fi
exit $status
