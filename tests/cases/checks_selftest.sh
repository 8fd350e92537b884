#!/usr/bin/env bash
# each of the project's own checks must reject its bad input, made here from the final layout
set -uo pipefail
cd "$(dirname "$0")/../.."
final=${FINAL_DIR:-build/slc_slice/final}
work=${SELFTEST_DIR:-build/slc_slice/checks_selftest}
openroad="openroad -no_init -no_splash -exit"
rm -rf "$work"
mkdir -p "$work"
export SELFTEST_DIR=$work

passed=0
failed=0
failures=()

# A case passes when the check exits non-zero and its last line is a verdict
# of fail from the check itself, not a tool that could not run.
expect_failure() {
  local name=$1
  local pattern=$2
  shift 2
  local start=$SECONDS
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  local figure
  figure=$(tail -n 1 "$work/$name.log")
  if [ $status -ne 0 ] && [[ "$figure" =~ $pattern ]]; then
    passed=$((passed + 1))
    echo "PASS  $name rejected: $figure ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name: exit $status, $figure (log $work/$name.log)"
  fi
}

# bad inputs
if ! CHECK_ODB=$final/slc_slice.odb $openroad tests/cases/bad_databases.tcl > "$work/bad_databases.log" 2>&1; then
  echo "FAIL  bad databases not made, see $work/bad_databases.log"
  exit 1
fi
tests/cases/short_chain.py "$final/slc_slice.v" "$work/short_chain.v" || exit 1
tests/cases/open_gates.py "$final/slc_slice.v" "$work/open_gates.v" || exit 1

# The credit counter of the request channel loses its reset, so
# chi_rxreq_lcrdv is unknown once reset is released.
cp -r rtl "$work/unreset_rtl"
sed -i "/rxreq_owed <= 4'(REQ_QUEUE_DEPTH);/d" "$work/unreset_rtl/chi_link.sv"
if cmp -s rtl/chi_link.sv "$work/unreset_rtl/chi_link.sv"; then
  echo "FAIL  the reset of rxreq_owed was not found in rtl/chi_link.sv"
  exit 1
fi

# each check on its bad input
expect_failure scan_short_chain "^scan chains .* scan flops shifted.* fail$" \
  scripts/check_scan.py "$work/short_chain.v" --work "$work/scan"
expect_failure xprop_unreset "^xprop unknown_outputs [1-9][0-9]* .* fail$|^xprop watchdog .* [1-9][0-9]* unknown outputs.* fail$" \
  env RTL_DIR="$work/unreset_rtl" scripts/check_xprop.sh rtl "$work/xprop"
expect_failure slvt_heavy "^slvt_share .* fail$" \
  env CHECK_ODB="$work/slvt_heavy.odb" $openroad scripts/check_slvt.tcl
expect_failure skew_array_on_root "^clock_skew ff .* fail$" \
  env CHECK_CORNER=ff CHECK_ODB="$work/array_on_root.odb" CHECK_SPEF="$final/slc_slice.spef" $openroad scripts/check_skew.tcl
expect_failure idle_power_open_gates "^idle_power .* ratio .* fail$" \
  scripts/check_power.py --final "$final" --netlist "$work/open_gates.v" --work "$work/power"
expect_failure utilization_wide_core "^utilization .* fail$" \
  env CHECK_ODB="$work/wide_core.odb" $openroad scripts/check_utilization.tcl

if [ "$failed" -ne 0 ]; then
  echo "cases not rejected: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
