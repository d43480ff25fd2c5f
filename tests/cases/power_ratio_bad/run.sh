#!/bin/sh
# Usage: run.sh FINAL_ODB SPEF POWER_WORK_DIR SCRATCH_DIR
# The workload's own activity stands in for the idle one, which gives a
# ratio of 100 % and must fail. Needs SS_LIB_FILES.
set -u
odb=$1
spef=$2
power=$3
scratch=$4
root=$(cd "$(dirname "$0")/../../.." && pwd)
mkdir -p "$scratch"

POWER_ODB=$odb POWER_SPEF=$spef POWER_SDC=$root/constraints/admission_bank_func.sdc \
POWER_SCOPE=${POWER_SCOPE:-ab_tb/dut} POWER_DIR=$scratch/same \
POWER_IDLE_VCD=$power/workload.vcd POWER_WORKLOAD_VCD=$power/workload.vcd \
  openroad -no_init -exit "$root/scripts/power_ratio.tcl" > "$scratch/same.log" 2>&1
same=$?
POWER_ODB=$odb POWER_SPEF=$spef POWER_SDC=$root/constraints/admission_bank_func.sdc \
POWER_SCOPE=${POWER_SCOPE:-ab_tb/dut} POWER_DIR=$scratch/missing \
POWER_IDLE_VCD=$scratch/missing.vcd POWER_WORKLOAD_VCD=$power/workload.vcd \
  openroad -no_init -exit "$root/scripts/power_ratio.tcl" > "$scratch/missing.log" 2>&1
missing=$?
grep -E '^(PASS|FAIL)' "$scratch/same.log"

if [ "$same" -ne 1 ] || ! grep -q '^FAIL idle' "$scratch/same.log"; then
  echo "power_ratio_bad: the ratio did not fail on equal activity (exit $same)"
  exit 1
fi
if [ "$missing" -eq 0 ]; then
  echo "power_ratio_bad: the ratio passed without an idle activity file"
  exit 1
fi
echo "power_ratio_bad: the ratio fails on equal activity and without activity, as it must"
