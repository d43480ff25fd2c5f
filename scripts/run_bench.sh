#!/usr/bin/env bash
# Usage: run_bench.sh SOURCE_DIR WORK_DIR
set -euo pipefail

source_dir=$(cd "$1" && pwd)
mkdir -p "$2"
work=$(cd "$2" && pwd)
jobs=${BENCH_BUILD_JOBS:-2}
design=$source_dir/design.json
[ -r "$design" ] || { echo "run_bench: cannot read $design" >&2; exit 1; }

# FILES, TIMESCALE AND RUNS
# The memory macro's model is the only file of sim/ and is not listed in the design's files.
mapfile -t files < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"] + ["sim/fakeregfile_128x64.sv"] + design["bench"]["files"]:
    print(name)
' "$design")
timescale=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["timescale"])' "$design")
period=$(python3 -c '
import json, sys
clocks = json.load(open(sys.argv[1]))["clocks"]
print([clock["period_ns"] for clock in clocks if clock["port"] == "clk_core"][0])
' "$design")
mapfile -t runs < <(python3 -c '
import json, sys
for plusargs in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(plusargs)
' "$design")
[ "${#runs[@]}" -gt 0 ] || { echo "run_bench: no runs in $design" >&2; exit 1; }

# BUILD
# The bench is rebuilt only when a source file or the command changes, since
# the copy under build/ is made afresh on every call.
command=(verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style
  --build-jobs "$jobs" --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module ab_tb --Mdir "$work/obj" -o bench "${files[@]}")
digest=$(cd "$source_dir" && { echo "${command[*]}"; sha256sum "${files[@]}"; } | sha256sum | cut -d' ' -f1)
if [ ! -x "$work/obj/bench" ] || [ "$(cat "$work/sources.sha256" 2>/dev/null)" != "$digest" ]; then
  rm -rf "$work/obj" "$work/sources.sha256"
  (cd "$source_dir" && "${command[@]}") > "$work/build.log" 2>&1 ||
    { tail -20 "$work/build.log" >&2; echo "run_bench: build failed" >&2; exit 1; }
  echo "$digest" > "$work/sources.sha256"
fi

# RUNS
status=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed -n 's/.*+test=\([a-z_]*\).*/\1/p')
  [ -n "$name" ] || { echo "run_bench: no test in '$plusargs'" >&2; status=1; continue; }
  log=$work/$name.log
  # shellcheck disable=SC2086
  (cd "$work" && ./obj/bench $plusargs +period_ns="$period") > "$log" 2>&1 || true
  if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS $plusargs"
  else
    echo "FAIL $plusargs ($log)"
    grep -m 5 -i "error" "$log" >&2 || tail -5 "$log" >&2
    status=1
  fi
done
exit $status
