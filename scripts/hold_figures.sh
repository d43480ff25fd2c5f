#!/usr/bin/env bash
# Usage: hold_figures.sh RUN RESULTS_DIR OUT_DIR [FROZEN_RESULTS_DIR FROZEN_OUT_DIR]
# With the last two, RUN is the kit-update ECO of that frozen run, whose
# figures must be in FROZEN_OUT_DIR already.
set -euo pipefail

run=$1
results=$2
out=$3
frozen_results=${4:-}
frozen_out=${5:-}
root=$(cd "$(dirname "$0")/.." && pwd)
sdc=$root/constraints/admission_bank_func.sdc

fail() {
  echo "hold_figures: $*" >&2
  exit 1
}

need() {
  local file
  for file in "$@"; do
    [ -r "$file" ] || fail "cannot read $file"
  done
}

for name in FF_LIB_FILES SET_RC_TCL HOLD_SLACK_MARGIN; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
need "$sdc" "$SET_RC_TCL" "$results/4_cts.odb" "$results/5_1_grt.odb" "$results/route.guide" \
  "$results/6_final.odb" "$results/6_final.spef"

# ECO RUN
# The ECO run's tree and global route databases are copies of the frozen
# run's, so their figures are taken from the frozen run.
stages="cts grt final"
if [ -n "$frozen_results" ]; then
  for name in HOLD_FROZEN_SET_RC HOLD_KIT_BANNED HOLD_KIT_MARGIN; do
    [ -n "${!name:-}" ] || fail "$name is not set"
  done
  need "$results/5_1_kit.odb" "$frozen_results/6_final.odb" "$HOLD_FROZEN_SET_RC" "$HOLD_KIT_BANNED"
  for file in cts.dat grt.dat final_flow.dat buffers.dat; do
    need "$frozen_out/$file"
    [ "$frozen_out/$file" -nt "$frozen_results/6_final.odb" ] || fail "$frozen_out/$file is older than the frozen run's database"
  done
  for file in 4_cts.odb 5_1_grt.odb; do
    cmp -s "$results/$file" "$frozen_results/$file" || fail "$results/$file is not the frozen run's $file"
  done
  stages="cts grt eco final"
fi

mkdir -p "$out"
rm -f "$out"/*.dat "$out"/*.log "$out/hold_figures.txt" "$out/hold_falls.txt" "$out/eco_hold_buffers.txt"

# SESSIONS
# One database a session, two sessions at a time.
declare -A pids
start() {
  local name=$1
  shift
  env "$@" HOLD_OUT="$out" HOLD_SDC="$sdc" \
    openroad -no_init -threads 4 -exit "$root/scripts/hold_figures.tcl" > "$out/$name.log" 2>&1 &
  pids[$name]=$!
}

finish() {
  local name status=0
  for name in "$@"; do
    if ! wait "${pids[$name]}"; then
      grep -E '^hold_figures:|^\[ERROR|^Error' "$out/$name.log" >&2 || tail -5 "$out/$name.log" >&2
      echo "hold_figures: the $name session failed, see $out/$name.log" >&2
      status=1
    fi
  done
  [ "$status" -eq 0 ] || exit 1
}

if [ -z "$frozen_results" ]; then
  start cts HOLD_STEP=stage HOLD_STAGE=cts HOLD_ODB="$results/4_cts.odb"
  start grt HOLD_STEP=stage HOLD_STAGE=grt HOLD_ODB="$results/5_1_grt.odb" HOLD_GUIDES="$results/route.guide"
  finish cts grt
  start final HOLD_STEP=stage HOLD_STAGE=final HOLD_ODB="$results/6_final.odb" HOLD_SPEF="$results/6_final.spef"
  start buffers HOLD_STEP=buffers HOLD_ODB="$results/6_final.odb"
  finish final buffers
else
  cp "$frozen_out/cts.dat" "$frozen_out/grt.dat" "$out/"
  start eco HOLD_STEP=stage HOLD_STAGE=eco HOLD_ODB="$results/5_1_kit.odb"
  start final HOLD_STEP=stage HOLD_STAGE=final HOLD_ODB="$results/6_final.odb" HOLD_SPEF="$results/6_final.spef"
  finish eco final
  start buffers HOLD_STEP=buffers HOLD_ODB="$results/6_final.odb"
  start kit_start HOLD_STEP=kit_start HOLD_ODB="$frozen_results/6_final.odb"
  finish buffers kit_start
fi

# REPORT
report=$out/hold_figures.txt
HOLD_STEP=summary HOLD_OUT="$out" HOLD_RUN="$run" HOLD_STAGES="$stages" HOLD_REPORT="$report" \
  HOLD_FROZEN_OUT="$frozen_out" openroad -no_init -exit "$root/scripts/hold_figures.tcl" > "$out/summary.log" 2>&1 || {
  grep -E '^hold_figures:|^Error' "$out/summary.log" >&2 || tail -5 "$out/summary.log" >&2
  fail "the summary failed, see $out/summary.log"
}
sections=("HOLD FALL BY ENDPOINT" "LARGEST HOLD FALLS" "FUNCTIONAL HOLD BUFFERS BY COMMON POINT"
  "ENDPOINTS BEHIND FUNCTIONAL HOLD BUFFERS")
[ -z "$frozen_results" ] || sections+=("HOLD BUFFERS ADDED BY THE ECO")
for section in "${sections[@]}"; do
  grep -q "^$section" "$report" || fail "no section '$section' in $report"
done
cat "$report"
