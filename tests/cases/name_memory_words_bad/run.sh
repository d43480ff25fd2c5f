#!/bin/sh
# Usage: run.sh RESULTS_DIR SCRATCH_DIR
set -u
results=$1
scratch=$2
root=$(cd "$(dirname "$0")/../../.." && pwd)
mkdir -p "$scratch"

# A joined memory whose array is missing from the RTL, and a netlist that
# lost the registers of another, must each stop the renaming.
sed 's/ \\pend_occ$/ \\pend_occupancy/' "$results/1_1_yosys_canonicalize.rtlil" > "$scratch/no_array.rtlil"
cp "$results/1_2_yosys.v" "$scratch/no_array.v"
python3 "$root/flow/name_memory_words.py" "$scratch/no_array.rtlil" "$results/mem.json" "$scratch/no_array.v" \
  > "$scratch/no_array.log" 2>&1
first=$?

grep -v 'u_scan\.cursor\[' "$results/1_2_yosys.v" > "$scratch/no_registers.v"
python3 "$root/flow/name_memory_words.py" "$results/1_1_yosys_canonicalize.rtlil" "$results/mem.json" \
  "$scratch/no_registers.v" > "$scratch/no_registers.log" 2>&1
second=$?

cat "$scratch/no_array.log" "$scratch/no_registers.log" | grep '^name_memory_words: .*\(no array\|no register\)'
if [ "$first" -ne 1 ] || [ "$second" -ne 1 ]; then
  echo "name_memory_words_bad: the renaming did not stop as it must (exit $first and $second)"
  exit 1
fi
echo "name_memory_words_bad: the renaming stops on both damaged inputs, as it must"
