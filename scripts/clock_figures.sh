#!/usr/bin/env bash
# Usage: clock_figures.sh STAGE RUN RESULTS_DIR OUT_DIR
set -euo pipefail

stage=$1
run=$2
results=$3
out=$4
root=$(cd "$(dirname "$0")/.." && pwd)
spef=
guides=
case $stage in
  cts|cts_power) odb=$results/4_cts.odb ;;
  grt) odb=$results/5_1_grt.odb; guides=$results/route.guide ;;
  final|power) odb=$results/6_final.odb; spef=$results/6_routed.spef ;;
  *) echo "clock_figures: STAGE must be cts, grt, final, power or cts_power, not '$stage'" >&2; exit 1 ;;
esac
for file in "$odb" $spef; do
  [ -r "$file" ] || { echo "clock_figures: cannot read $file" >&2; exit 1; }
done
if [ "$stage" = power ] || [ "$stage" = cts_power ]; then
  [ -r "${FIGURES_ACTIVITY:-}" ] || { echo "clock_figures: cannot read the activity '${FIGURES_ACTIVITY:-}'" >&2; exit 1; }
  sections="TREE CELLS BY ROLE|CLOCK NETWORK POWER|LEAF NET SWITCHING BY LOAD"
else
  sections="TREE CELLS BY ROLE|LATENCY PER SUBTREE|WORST SETUP PATHS|REPAIR BUFFERS|HOLD BUFFERS BY PATH"
fi
mkdir -p "$out"
report=$out/clock_figures_$stage.txt
log=$out/clock_figures_$stage.log
rm -f "$report"

FIGURES_STAGE=$stage FIGURES_RUN=$run FIGURES_ODB=$odb FIGURES_SPEF=$spef FIGURES_GUIDES=$guides \
  FIGURES_REPORT=$report openroad -no_init -threads 4 -exit "$root/scripts/clock_figures.tcl" > "$log" 2>&1 || {
  grep -E '^clock_figures:|^\[ERROR|^Error' "$log" >&2 || tail -5 "$log" >&2
  echo "clock_figures: the $stage session failed, see $log" >&2
  exit 1
}

# Every section must be in the report.
IFS='|' read -ra headers <<< "$sections"
for header in "${headers[@]}"; do
  grep -q "^$header" "$report" || { echo "clock_figures: no section '$header' in $report" >&2; exit 1; }
done
cat "$report"
