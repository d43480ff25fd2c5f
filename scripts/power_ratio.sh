#!/usr/bin/env bash
# Usage: power_ratio.sh NETLIST.v DATABASE.odb SPEF WORK_DIR
set -euo pipefail

netlist=$1
database=$2
spef=$3
work=$4
root=$(cd "$(dirname "$0")/.." && pwd)
for file in "$netlist" "$database" "$spef"; do
  [ -r "$file" ] || { echo "power_ratio: cannot read $file" >&2; exit 1; }
done
[ -n "${SS_LIB_FILES:-}" ] || { echo "power_ratio: SS_LIB_FILES is not set" >&2; exit 1; }
mkdir -p "$work"

# BENCH ON THE NETLIST
"$root/scripts/cell_models.sh" "$work/cells.v"
verilator --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style --build-jobs "${SIM_JOBS:-6}" \
  --top-module ab_tb --Mdir "$work/obj" -o bench \
  "$work/cells.v" "$netlist" "$root/sim/fakeregfile_128x64.sv" \
  "$root/tb/ab_reference.sv" "$root/tb/ab_tb.sv" "$root/scripts/power_dump.sv" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log" >&2; echo "power_ratio: build failed" >&2; exit 1; }

# ACTIVITY OF EACH WINDOW
# The first run checks the test and gives its window, the second dumps it.
figure() {
  sed -n "s/^FIGURE $1 //p" "$2" | tail -1
}
for test in idle workload; do
  case $test in
    idle) start=idle_start_ns; end=idle_end_ns ;;
    workload) start=load_start_ns; end=load_end_ns ;;
  esac
  (cd "$work" && ./obj/bench +test=$test +seed=1 > $test.log 2>&1) || true
  if ! grep -q "^BENCH PASS" "$work/$test.log" || grep -q "BENCH FAIL" "$work/$test.log"; then
    echo "power_ratio: the $test test does not pass on $netlist" >&2
    exit 1
  fi
  from=$(figure $start "$work/$test.log")
  to=$(figure $end "$work/$test.log")
  if [ -z "$from" ] || [ -z "$to" ]; then
    echo "power_ratio: the $test test prints no $start and $end" >&2
    exit 1
  fi
  (cd "$work" && ./obj/bench +test=$test +seed=1 +dump_from_ns=$from +dump_to_ns=$to +dump_file=$test.vcd \
    > $test.dump.log 2>&1) || true
  grep -q "^POWER DUMP" "$work/$test.dump.log" || { echo "power_ratio: no activity dump for $test" >&2; exit 1; }
done

# POWER OF EACH WINDOW
POWER_ODB=$database POWER_SPEF=$spef POWER_SDC=${POWER_SDC:-$root/constraints/admission_bank_func.sdc} \
  POWER_SCOPE=${POWER_SCOPE:-ab_tb/dut} POWER_DIR=$work/power \
  POWER_IDLE_VCD=$work/idle.vcd POWER_WORKLOAD_VCD=$work/workload.vcd \
  openroad -no_init -exit "$root/scripts/power_ratio.tcl"
