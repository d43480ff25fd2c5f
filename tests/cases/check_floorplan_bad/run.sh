#!/bin/sh
set -u
results=$1
scratch=$2
root=$(cd "$(dirname "$0")/../../.." && pwd)
mkdir -p "$scratch"

GOOD_ODB=$results/3_place.odb BAD_ODB=$scratch/3_place_bad.odb \
  openroad -no_init -exit "$root/tests/cases/check_floorplan_bad/damage.tcl" > "$scratch/damage.log" 2>&1 || {
  echo "check_floorplan_bad: the damaged database could not be written"
  exit 1
}

CHECK_SYNTH=$results/1_synth.odb CHECK_PLACED=$scratch/3_place_bad.odb CHECK_CONFIG=$root/flow/config.mk \
  openroad -no_init -exit "$root/scripts/check_floorplan.tcl" > "$scratch/check.log" 2>&1
status=$?
grep -E '^(ok|FAIL)' "$scratch/check.log"

missed=0
for item in 'die outline' 'row 0 set_a_even' 'west pins' 'chain 7' 'channels' 'spare cells'; do
  if ! grep -q "^FAIL  $item" "$scratch/check.log"; then
    echo "check_floorplan_bad: no failure reported for '$item'"
    missed=1
  fi
done
if [ "$status" -ne 1 ] || [ "$missed" -ne 0 ]; then
  echo "check_floorplan_bad: the check did not fail as it must (exit $status)"
  exit 1
fi
echo "check_floorplan_bad: the check fails on the damaged layout, as it must"
