#!/bin/sh
# Usage: run.sh CTS_ODB CHAIN_LIST SCRATCH_DIR
# Needs FF_LIB_FILES, SET_RC_TCL and HOLD_SLACK_MARGIN, as in the flow's
# environment. One flop of chain 2 is renamed in the chain list, and a line
# of another chain is cut short; each must stop the figures.
set -u
odb=$1
chains=$2
scratch=$3
root=$(cd "$(dirname "$0")/../../.." && pwd)
mkdir -p "$scratch"

awk '$1 == 2 && !renamed { renamed = 1; print $1, $2 "_missing"; next } { print }' "$chains" > "$scratch/chains_renamed.txt"
awk '$1 == 5 && !cut { cut = 1; print $1; next } { print }' "$chains" > "$scratch/chains_cut.txt"

"$root/scripts/scan_link_figures.sh" bad "$odb" "$scratch/chains_renamed.txt" "$scratch/renamed" shift:FF \
  > "$scratch/renamed.log" 2>&1
renamed=$?
"$root/scripts/scan_link_figures.sh" bad "$odb" "$scratch/chains_cut.txt" "$scratch/cut" shift:FF \
  > "$scratch/cut.log" 2>&1
cut=$?
"$root/scripts/scan_link_figures.sh" bad "$scratch/missing.odb" "$chains" "$scratch/missing" shift:FF \
  > "$scratch/missing.log" 2>&1
missing=$?
grep -h '^scan_link_figures:' "$scratch/renamed.log" "$scratch/cut.log" "$scratch/missing.log"

failed=0
if [ "$renamed" -eq 0 ] || ! grep -q 'which is not in the database' "$scratch/renamed.log"; then
  echo "scan_link_figures_bad: the figures did not stop on a flop that is not in the database (exit $renamed)"
  failed=1
fi
if [ "$cut" -eq 0 ] || ! grep -q 'cannot be parsed' "$scratch/cut.log"; then
  echo "scan_link_figures_bad: the figures did not stop on a line without a flop (exit $cut)"
  failed=1
fi
if [ "$missing" -eq 0 ]; then
  echo "scan_link_figures_bad: the figures ran without a database"
  failed=1
fi
[ "$failed" -eq 0 ] || exit 1
echo "scan_link_figures_bad: the figures stop on a damaged chain list and without a database, as they must"
