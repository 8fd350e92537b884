#!/usr/bin/env bash
# the project's own checks on the final layout; every check runs and the summary counts them
set -uo pipefail
cd "$(dirname "$0")/.."
final=${FINAL_DIR:-build/slc_slice/final}
work=${CHECKS_DIR:-build/slc_slice/checks}
openroad="openroad -no_init -no_splash -exit"
mkdir -p "$work"

passed=0
failed=0
failures=()

# Each check prints its figure as its last line, which is shown with its verdict.
check() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  local figure
  figure=$(tail -n 1 "$work/$name.log")
  if [ $status -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name: $figure ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name: $figure ($((SECONDS - start)) s, log $work/$name.log)"
  fi
}

export CHECK_ODB=$final/slc_slice.odb
export CHECK_SPEF=$final/slc_slice.spef

check scan scripts/check_scan.py "$final/slc_slice.v" --work "$work/scan"
check xprop_rtl scripts/check_xprop.sh rtl "$work/xprop_rtl"
check xprop_synth scripts/check_xprop.sh build/slc_slice/synth/slc_slice.v "$work/xprop_synth"
check xprop_final scripts/check_xprop.sh "$final/slc_slice.v" "$work/xprop_final"
check slvt $openroad scripts/check_slvt.tcl
for corner in ss ff tt; do
  export CHECK_CORNER=$corner
  check "skew_$corner" $openroad scripts/check_skew.tcl
done
check idle_power scripts/check_power.py --final "$final" --work "$work/power"
check utilization $openroad scripts/check_utilization.tcl

if [ "$failed" -ne 0 ]; then
  echo "failed checks: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
