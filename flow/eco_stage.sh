#!/usr/bin/env bash
# The ECO stage: up to five passes of flow/eco.tcl, each an OpenROAD session of
# its own that starts from the layout of the pass before. The passes stop at a
# pass that fails or finds nothing to repair, and reports/eco.rpt says which
# pass the final views come from.
#
# A pass that ran to its end leaves eco/pass_N/done holding the stage's input
# hash. When the stage runs again with the same hash, those passes are not run
# again and the final views that they left stand, so a stage that was cut short
# goes on at its first unfinished pass with the result a whole run would give,
# since each pass reads only the files of the pass before.
#
# PASSES bounds the number of passes (1 to 5). A pass's result does not
# depend on the bound, so the marks hold the hash of the stage's inputs
# without it, and a stage run again with a larger bound goes on where a
# smaller one stopped.
#
# usage: flow/eco_stage.sh BUILD DESIGN HASH PASSES OPENROAD-COMMAND...
set -uo pipefail
build=$1
design=$2
hash=$3
bound=$4
shift 4
case "$bound" in
  [1-5]) ;;
  *) echo "eco_stage.sh: PASSES must be 1 to 5, not '$bound'" >&2; exit 2 ;;
esac
passes=$build/eco
report=$build/reports/eco.rpt
final=$build/final/$design.odb

finished() {
  [ -f "$passes/pass_$1/done" ] && [ "$(cat "$passes/pass_$1/done")" = "$hash" ]
}

if finished 1 && [ -f "$final" ]; then
  echo "ECO stage resumed: passes with the same inputs are not run again"
  resumed=1
else
  rm -f "$final"
  resumed=0
fi

for pass in 1 2 3 4 5; do
  if [ "$pass" -gt "$bound" ]; then
    if [ -f "$passes/pass_$bound/$design.odb" ]; then
      echo "passes after pass $bound not run (ECO_PASSES=$bound)" >> "$report"
    fi
    break
  fi
  if [ "$pass" -gt 1 ] && [ ! -f "$passes/pass_$((pass - 1))/$design.odb" ]; then
    break
  fi
  if [ "$resumed" = 1 ] && finished "$pass"; then
    echo "pass $pass: ended in an earlier run of this stage with the same inputs"
    continue
  fi
  if [ "$resumed" = 1 ]; then
    echo "stage resumed at pass $pass; any lines of pass $pass above are from the run that was cut short" >> "$report"
    resumed=0
  fi
  if ! ECO_PASS=$pass "$@" flow/eco.tcl; then
    echo "pass $pass failed (logs/eco.log)" >> "$report"
    break
  fi
  if [ -d "$passes/pass_$pass" ]; then
    echo "$hash" > "$passes/pass_$pass/done"
  fi
done
test -f "$final"
