#!/usr/bin/env bash
# the landing checks, in order; every step runs and the summary counts them
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED"
  fi
  tail -n 25 "build/ci/$name.log"
}

step signoff_function signoff run signoff/slc_slice.toml --only "$SIGNOFF_GROUPS" --out build/ci/signoff
step flow_gpl make flow-gpl
step floorplan_check make check-floorplan
step floorplan_check_selftest make check-floorplan-selftest
step gds_check_selftest make check-gds-selftest

if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
