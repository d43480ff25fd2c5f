#!/bin/sh
# Usage: run.sh RESULTS_DIR SCRATCH_DIR
# Needs the flow's environment of make tree-driver-figures. The figures must
# stop without a database, without an activity file, on an activity of
# another scope, and when a session leaves out a section of its report.
set -u
results=$1
scratch=$2
root=$(cd "$(dirname "$0")/../../.." && pwd)
mkdir -p "$scratch/empty" "$scratch/scripts"

"$root/scripts/tree_driver_figures.sh" cts bad "$scratch/empty" "$scratch/no_database" \
  > "$scratch/no_database.log" 2>&1
no_database=$?
FIGURES_ACTIVITY=$scratch/missing.vcd "$root/scripts/tree_driver_figures.sh" cts bad "$results" \
  "$scratch/no_activity" > "$scratch/no_activity.log" 2>&1
no_activity=$?
FIGURES_SCOPE=ab_tb/no_such_scope "$root/scripts/tree_driver_figures.sh" cts bad "$results" \
  "$scratch/other_scope" > "$scratch/other_scope.log" 2>&1
other_scope=$?

# A copy of the scripts whose SS session no longer prints the headroom.
cp "$root/scripts/tree_driver_figures.sh" "$root/scripts/tree_driver_figures.tcl" "$root/scripts/tree_procs.tcl" \
  "$scratch/scripts/"
sed -i '/^say "LEAF HEADROOM AT SS /d' "$scratch/scripts/tree_driver_figures.tcl"
if cmp -s "$root/scripts/tree_driver_figures.tcl" "$scratch/scripts/tree_driver_figures.tcl"; then
  echo "tree_driver_figures_bad: the headroom heading was not found to remove"
  exit 1
fi
"$scratch/scripts/tree_driver_figures.sh" cts bad "$results" "$scratch/no_section" > "$scratch/no_section.log" 2>&1
no_section=$?
grep -h '^tree_driver_figures:' "$scratch/no_database.log" "$scratch/no_activity.log" "$scratch/other_scope.log" \
  "$scratch/no_section.log"

failed=0
if [ "$no_database" -eq 0 ] || ! grep -q 'cannot read .*4_cts.odb' "$scratch/no_database.log"; then
  echo "tree_driver_figures_bad: the figures did not stop without a database (exit $no_database)"
  failed=1
fi
if [ "$no_activity" -eq 0 ] || ! grep -q 'cannot read the activity' "$scratch/no_activity.log"; then
  echo "tree_driver_figures_bad: the figures did not stop without an activity file (exit $no_activity)"
  failed=1
fi
if [ "$other_scope" -eq 0 ] || ! grep -q 'no activity annotated' "$scratch/other_scope.log"; then
  echo "tree_driver_figures_bad: the figures did not stop on an activity that annotates nothing (exit $other_scope)"
  failed=1
fi
if [ "$no_section" -eq 0 ] || ! grep -q "no section 'LEAF HEADROOM AT SS'" "$scratch/no_section.log"; then
  echo "tree_driver_figures_bad: the figures did not stop on a report without its headroom (exit $no_section)"
  failed=1
fi
[ "$failed" -eq 0 ] || exit 1
echo "tree_driver_figures_bad: the figures stop on a missing database, activity or section, as they must"
