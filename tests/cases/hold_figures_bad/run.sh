#!/bin/sh
# Usage: run.sh RESULTS_DIR FIGURES_DIR SCRATCH_DIR
# FIGURES_DIR holds the hold figures of the frozen run in RESULTS_DIR. Needs
# FF_LIB_FILES, SET_RC_TCL and HOLD_SLACK_MARGIN, as in the flow's
# environment. The final database, then the SPEF, is missing from a copy of
# the results; a row of the final stage's data is damaged, and the buffer
# data is cut short. Each must stop the figures.
set -u
results=$1
figures=$2
scratch=$3
root=$(cd "$(dirname "$0")/../../.." && pwd)
rm -rf "$scratch"
mkdir -p "$scratch"

for case in database spef; do
  mkdir -p "$scratch/$case/results"
  for file in "$results"/*; do
    ln -s "$file" "$scratch/$case/results/"
  done
done
rm "$scratch/database/results/6_final.odb" "$scratch/spef/results/6_final.spef"
"$root/scripts/hold_figures.sh" bad "$scratch/database/results" "$scratch/database/out" > "$scratch/database.log" 2>&1
database=$?
"$root/scripts/hold_figures.sh" bad "$scratch/spef/results" "$scratch/spef/out" > "$scratch/spef.log" 2>&1
spef=$?

# The summary alone reads the data files, so the damaged copies go to it.
summary() {
  HOLD_STEP=summary HOLD_OUT=$1 HOLD_RUN=bad HOLD_STAGES="cts grt final" HOLD_REPORT=$1/hold_figures.txt \
    openroad -no_init -exit "$root/scripts/hold_figures.tcl" > "$2" 2>&1
}
for case in row cut; do
  mkdir -p "$scratch/$case"
  cp "$figures/cts.dat" "$figures/grt.dat" "$figures/final.dat" "$figures/buffers.dat" "$scratch/$case/"
done
awk 'NR == 10 { print substr($0, 1, 60); next } { print }' "$figures/final.dat" > "$scratch/row/final.dat"
sed '$d' "$figures/buffers.dat" > "$scratch/cut/buffers.dat"
summary "$scratch/row" "$scratch/row.log"
row=$?
summary "$scratch/cut" "$scratch/cut.log"
cut=$?
grep -h '^hold_figures:' "$scratch/database.log" "$scratch/spef.log" "$scratch/row.log" "$scratch/cut.log"

failed=0
if [ "$database" -eq 0 ] || ! grep -q 'cannot read .*6_final.odb' "$scratch/database.log"; then
  echo "hold_figures_bad: the figures did not stop without the final database (exit $database)"
  failed=1
fi
if [ "$spef" -eq 0 ] || ! grep -q 'cannot read .*6_final.spef' "$scratch/spef.log"; then
  echo "hold_figures_bad: the figures did not stop without the SPEF (exit $spef)"
  failed=1
fi
if [ "$row" -eq 0 ] || ! grep -q 'line 10 cannot be parsed' "$scratch/row.log"; then
  echo "hold_figures_bad: the figures did not stop on a damaged row (exit $row)"
  failed=1
fi
if [ "$cut" -eq 0 ] || ! grep -q 'no header or no end line' "$scratch/cut.log"; then
  echo "hold_figures_bad: the figures did not stop on a cut data file (exit $cut)"
  failed=1
fi
[ "$failed" -eq 0 ] || exit 1
echo "hold_figures_bad: the figures stop without a database or SPEF and on damaged data, as they must"
