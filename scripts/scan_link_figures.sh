#!/usr/bin/env bash
# Usage: scan_link_figures.sh RUN CTS_ODB CHAIN_LIST OUT_DIR [SESSIONS]
# SESSIONS is a list of MODE:CORNER, by default "shift:FF shift:SS func:FF".
set -euo pipefail

run=$1
odb=$2
chains=$3
out=$4
sessions=${5:-shift:FF shift:SS func:FF}
root=$(cd "$(dirname "$0")/.." && pwd)
for file in "$odb" "$chains" "$root/constraints/admission_bank_shift.sdc" "$root/constraints/admission_bank_func.sdc"; do
  [ -r "$file" ] || { echo "scan_link_figures: cannot read $file" >&2; exit 1; }
done
: "${HOLD_SLACK_MARGIN:?scan_link_figures: HOLD_SLACK_MARGIN is not set}"
mkdir -p "$out"
report=$out/scan_link_figures.txt
rm -f "$report"

parts=()
for session in $sessions; do
  mode=${session%%:*}
  corner=${session#*:}
  case $mode in
    shift) sdc=$root/constraints/admission_bank_shift.sdc; section="SCAN LINKS BY COMMON CLOCK POINT" ;;
    func) sdc=$root/constraints/admission_bank_func.sdc; section="FUNCTIONAL HOLD ENDPOINTS BELOW THE MARGIN" ;;
    *) echo "scan_link_figures: mode must be shift or func, not '$mode'" >&2; exit 1 ;;
  esac
  part=$out/scan_link_figures_${mode}_$corner.txt
  log=$out/scan_link_figures_${mode}_$corner.log
  rm -f "$part"
  LINK_RUN=$run LINK_ODB=$odb LINK_CHAINS=$chains LINK_SDC=$sdc LINK_MODE=$mode LINK_CORNER=$corner \
    LINK_REPORT=$part openroad -no_init -threads 4 -exit "$root/scripts/scan_link_figures.tcl" > "$log" 2>&1 || {
    grep -E '^scan_link_figures:|^\[ERROR|^Error' "$log" >&2 || tail -5 "$log" >&2
    echo "scan_link_figures: the $mode $corner session failed, see $log" >&2
    exit 1
  }
  grep -q "^$section" "$part" || { echo "scan_link_figures: no section '$section' in $part" >&2; exit 1; }
  parts+=("$part")
done

for part in "${parts[@]}"; do
  cat "$part"
  echo
done > "$report"
cat "$report"
