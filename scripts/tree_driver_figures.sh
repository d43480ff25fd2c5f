#!/usr/bin/env bash
# Usage: tree_driver_figures.sh STAGE RUN RESULTS_DIR OUT_DIR
set -euo pipefail

stage=$1
run=$2
results=$3
out=$4
root=$(cd "$(dirname "$0")/.." && pwd)
spef=
case $stage in
  cts) odb=$results/4_cts.odb ;;
  final) odb=$results/6_final.odb; spef=$results/6_final.spef ;;
  *) echo "tree_driver_figures: STAGE must be cts or final, not '$stage'" >&2; exit 1 ;;
esac
for file in "$odb" $spef; do
  [ -r "$file" ] || { echo "tree_driver_figures: cannot read $file" >&2; exit 1; }
done
[ -r "${FIGURES_ACTIVITY:-}" ] || { echo "tree_driver_figures: cannot read the activity '${FIGURES_ACTIVITY:-}'" >&2; exit 1; }
: "${CLOCK_LEAF_SLEW_TARGET:?tree_driver_figures: CLOCK_LEAF_SLEW_TARGET is not set}"
mkdir -p "$out"
report=$out/tree_driver_figures_$stage.txt
rm -f "$report" "$report.new"

# ONE SESSION A CORNER
# Slews and delays need the corner's own libraries, so each corner is timed
# in a session of its own: SS for the load, slew, delay and headroom
# figures, TT for the slew and the power.
for corner in SS TT; do
  part=$out/tree_driver_figures_${stage}_$corner.txt
  log=$out/tree_driver_figures_${stage}_$corner.log
  rm -f "$part"
  FIGURES_STAGE=$stage FIGURES_CORNER=$corner FIGURES_RUN=$run FIGURES_ODB=$odb FIGURES_SPEF=$spef \
    FIGURES_REPORT=$part openroad -no_init -threads 4 -exit "$root/scripts/tree_driver_figures.tcl" > "$log" 2>&1 || {
    grep -E '^tree_driver_figures:|^\[ERROR|^Error' "$log" >&2 || tail -5 "$log" >&2
    echo "tree_driver_figures: the $corner session failed, see $log" >&2
    exit 1
  }
  case $corner in
    SS) sections="DRIVERS AT SS|LEAF HEADROOM AT SS" ;;
    TT) sections="DRIVERS AT TT" ;;
  esac
  IFS='|' read -ra headers <<< "$sections"
  for header in "${headers[@]}"; do
    grep -q "^$header" "$part" || { echo "tree_driver_figures: no section '$header' in $part" >&2; exit 1; }
  done
done

# JOIN OF THE CORNERS
# Every driver must be in both sessions with the same role and master, and
# every leaf must have its headroom line. A line of a section that does not
# parse stops the join.
join_program=$(cat <<'AWK'
function fail(text) {
  print "tree_driver_figures: " text > "/dev/stderr"
  failed = 1
  exit 1
}

# Drive strength as a number (x6f is 6.5), and the drive of a master or a
# size such as BUFx8_SL.
function drive_value(size,    value) {
  value = substr(size, 2) + 0
  return size ~ /f$/ ? value + 0.5 : value
}

function drive_of(name) {
  return match(name, /x[0-9]+f?_/) ? substr(name, RSTART, RLENGTH - 1) : ""
}

# Rows go by threshold voltage, then by drive.
function row_of(name,    parts) {
  if (split(name, parts, "_ASAP7_75t_") == 2) {
    return drive_of(name) "_" parts[2]
  }
  return name
}

function row_before(a, b,    pa, pb) {
  split(row_of(a), pa, "_")
  split(row_of(b), pb, "_")
  if (pa[2] != pb[2]) {
    return (pa[2] == "L" ? 1 : pa[2] == "R" ? 2 : 3) < (pb[2] == "L" ? 1 : pb[2] == "R" ? 2 : 3)
  }
  return drive_value(pa[1]) < drive_value(pb[1])
}

function sort_rows(rows, count,    i, j, swap) {
  for (i = 2; i <= count; i++) {
    for (j = i; j > 1 && row_before(rows[j], rows[j - 1]); j--) {
      swap = rows[j]
      rows[j] = rows[j - 1]
      rows[j - 1] = swap
    }
  }
}

function sort_numbers(values, count,    i, j, swap) {
  for (i = 2; i <= count; i++) {
    for (j = i; j > 1 && values[j - 1] > values[j]; j--) {
      swap = values[j]
      values[j] = values[j - 1]
      values[j - 1] = swap
    }
  }
}

function spread(values, count, label,    i, middle, total) {
  if (count == 0) {
    printf "%s: no leaf\n", label
    return
  }
  sort_numbers(values, count)
  middle = count % 2 ? values[(count + 1) / 2] : (values[count / 2] + values[count / 2 + 1]) / 2
  total = 0
  for (i = 1; i <= count; i++) {
    total += values[i]
  }
  printf "%s: %d leaves, min %+.1f, median %+.1f, mean %+.1f, max %+.1f ps\n", label, count, values[1], middle, \
    total / count, values[count]
}

function power_line(label, name, cells, sinks, tree_loads, load, internal, switching, leakage) {
  printf "%-20s %-20s %6d %10.1f %10.1f %10.2f %10.3f %10.3f %10.3f %10.3f\n", label, name, cells, sinks / cells, \
    tree_loads / cells, load / cells, internal, switching, leakage, internal + switching + leakage
}

FNR == 1 {
  part++
  section = ""
}

/^DRIVERS AT SS / { section = "ss"; next }
/^LEAF HEADROOM AT SS / { section = "room"; next }
/^DRIVERS AT TT / { section = "tt"; next }

/^end of (drivers|leaves) / {
  found = section == "ss" ? ss_count : section == "tt" ? tt_count : room_count
  if (section == "" || $4 != found) {
    fail("'" $0 "' in part " part " after " found " lines")
  }
  ended[section] = 1
  section = ""
  next
}

section != "" && $1 == "instance" { next }

section == "" {
  if ($0 ~ /^(database|mode) /) {
    if (part == 1) {
      heading[++headings] = $0
    }
  } else if ($0 ~ /^activity /) {
    heading[++headings] = $0
  } else if ($0 != "" && $0 !~ /^tree driver figures of /) {
    fail("unparsed line in part " part ": '" $0 "'")
  }
  next
}

section == "ss" {
  if (NF != 15 || $1 in role) {
    fail("unparsed driver line at SS: '" $0 "'")
  }
  order[++ss_count] = $1
  role[$1] = $2
  master[$1] = $3
  vt[$1] = $4
  drive[$1] = $5
  flops[$1] = $6
  memories[$1] = $7
  tree[$1] = $8
  other[$1] = $9
  pin_cap[$1] = $10
  wire_cap[$1] = $11
  wire_length[$1] = $12
  slew_ss[$1] = $13
  input_slew[$1] = $14
  delay[$1] = $15
  next
}

section == "room" {
  if (NF != 10 || !($1 in role) || role[$1] != "leaf" || master[$1] != $2 || $1 in same) {
    fail("unparsed headroom line: '" $0 "'")
  }
  room_count++
  same[$1] = $5
  same_slew[$1] = $6
  same_change[$1] = $7
  lvt[$1] = $8
  lvt_slew[$1] = $9
  lvt_change[$1] = $10
  next
}

section == "tt" {
  if (NF != 7 || !($1 in role) || role[$1] != $2 || master[$1] != $3 || $1 in slew_tt) {
    fail("driver line at TT that does not match the SS session: '" $0 "'")
  }
  tt_count++
  slew_tt[$1] = $4
  internal[$1] = $5
  switching[$1] = $6
  leakage[$1] = $7
  next
}

END {
  if (failed) {
    exit 1
  }
  if (!ended["ss"] || !ended["tt"] || !ended["room"]) {
    fail("a part ends before its last section is complete")
  }
  if (tt_count != ss_count) {
    fail(ss_count " drivers at SS, " tt_count " at TT")
  }
  leaves = 0
  for (d = 1; d <= ss_count; d++) {
    if (role[order[d]] == "leaf") {
      leaves++
    }
  }
  if (room_count != leaves) {
    fail(leaves " leaf drivers, " room_count " headroom lines")
  }
  ladder_count = split("x2 x3 x4 x5 x6f x8 x10 x12 x16f", ladder, " ")

  width = 8
  for (d = 1; d <= ss_count; d++) {
    width = length(order[d]) > width ? length(order[d]) : width
  }
  name_format = "%-" width "s"

  printf "tree driver figures of %s, stage %s, SS and TT sessions\n", run, stage
  for (i = 1; i <= headings; i++) {
    print heading[i]
  }

  # TREE DRIVERS
  print ""
  print "TREE DRIVERS (clk_core, slew and delay in ps, power at TT in uW)"
  printf name_format " %-8s %-20s %3s %5s %5s %5s %5s %5s %7s %7s %7s %7s %7s %7s %7s %9s %9s\n", "instance", "role", \
    "master", "vt", "drive", "flops", "mems", "tree", "other", "pin_fF", "wire_fF", "wire_um", "out_SS", "out_TT", \
    "in_SS", "dly_SS", "internal", "switching"
  for (d = 1; d <= ss_count; d++) {
    name = order[d]
    printf name_format " %-8s %-20s %3s %5s %5d %5d %5d %5d %7.2f %7.2f %7.1f %7.1f %7.1f %7.1f %7.1f %9.3f %9.3f\n", \
      name, role[name], master[name], vt[name], drive[name], flops[name], memories[name], tree[name], other[name], \
      pin_cap[name], wire_cap[name], wire_length[name], slew_ss[name], slew_tt[name], input_slew[name], delay[name], \
      internal[name], switching[name]
  }

  # DRIVERS BY ROLE AND MASTER
  for (d = 1; d <= ss_count; d++) {
    name = order[d]
    key = role[name] SUBSEP master[name]
    if (!(key in group_count)) {
      masters[role[name], ++master_count[role[name]]] = master[name]
    }
    group_count[key]++
    group_sinks[key] += flops[name] + memories[name]
    group_tree[key] += tree[name]
    group_load[key] += pin_cap[name] + wire_cap[name]
    group_internal[key] += internal[name]
    group_switching[key] += switching[name]
    group_leakage[key] += leakage[name]
  }
  role_name["leaf"] = "leaf drivers"
  role_name["builder"] = "other builder cells"
  role_name["repeater"] = "repeaters"
  split("leaf builder repeater", role_order, " ")
  print ""
  print "DRIVERS BY ROLE AND MASTER (sinks are register and memory clock pins, load = pins + wire, power at TT in uW)"
  printf "%-20s %-20s %6s %10s %10s %10s %10s %10s %10s %10s\n", "role", "master", "cells", "mean sinks", \
    "mean tree", "mean fF", "internal", "switching", "leakage", "total"
  for (r = 1; r <= 3; r++) {
    this_role = role_order[r]
    count = master_count[this_role]
    if (!count) {
      continue
    }
    delete names
    for (i = 1; i <= count; i++) {
      names[i] = masters[this_role, i]
    }
    sort_rows(names, count)
    delete sum
    for (i = 1; i <= count; i++) {
      key = this_role SUBSEP names[i]
      power_line(role_name[this_role], names[i], group_count[key], group_sinks[key], group_tree[key], group_load[key], \
        group_internal[key], group_switching[key], group_leakage[key])
      sum["cells"] += group_count[key]
      sum["sinks"] += group_sinks[key]
      sum["tree"] += group_tree[key]
      sum["load"] += group_load[key]
      sum["internal"] += group_internal[key]
      sum["switching"] += group_switching[key]
      sum["leakage"] += group_leakage[key]
    }
    power_line(role_name[this_role], "all", sum["cells"], sum["sinks"], sum["tree"], sum["load"], sum["internal"], \
      sum["switching"], sum["leakage"])
    all_internal += sum["internal"]
    all_switching += sum["switching"]
    all_leakage += sum["leakage"]
  }
  printf "%-41s %6d %43.3f %10.3f %10.3f %10.3f\n", "listed drivers", ss_count, all_internal, all_switching, \
    all_leakage, all_internal + all_switching + all_leakage

  # LEAF LOAD AGAINST DRIVE
  bin = 5
  top = 0
  rows = 0
  for (d = 1; d <= ss_count; d++) {
    name = order[d]
    if (role[name] != "leaf") {
      continue
    }
    load = pin_cap[name] + wire_cap[name]
    column = int(load / bin)
    top = column > top ? column : top
    row = drive[name] "_" vt[name]
    if (!(row in row_count)) {
      row_names[++rows] = row
    }
    histogram[row, column]++
    row_count[row]++
    row_load[row] += load
    row_slew[row] += slew_ss[name]
  }
  sort_rows(row_names, rows)
  print ""
  printf "LEAF LOAD AGAINST DRIVE (leaf drivers by load, pins + wire in bins of %d fF, mean slew at SS in ps)\n", bin
  printf "%-7s", "drive"
  for (column = 0; column <= top; column++) {
    printf " %5s", column * bin "-" (column + 1) * bin
  }
  printf " %6s %7s %7s\n", "leaves", "mean fF", "out_SS"
  for (i = 1; i <= rows; i++) {
    row = row_names[i]
    printf "%-7s", row
    for (column = 0; column <= top; column++) {
      printf " %5s", (row, column) in histogram ? histogram[row, column] : "."
    }
    printf " %6d %7.2f %7.1f\n", row_count[row], row_load[row] / row_count[row], row_slew[row] / row_count[row]
  }

  # LEAF SLEW HEADROOM
  print ""
  print "LEAF SLEW HEADROOM AT SS (smallest size whose worst load slew stays within " target " ps at the leaf's own load"
  print "and input slew, change = cell delay of that size minus the leaf's own, in ps)"
  printf name_format " %-20s %7s %7s %7s %7s %-9s %7s %7s %-9s %7s %7s\n", "instance", "master", "load_fF", "in_SS", \
    "out_SS", "dly_SS", "same Vt", "out_SS", "change", "LVT", "out_SS", "change"
  same_changes = 0
  lvt_changes = 0
  for (d = 1; d <= ss_count; d++) {
    name = order[d]
    if (role[name] != "leaf") {
      continue
    }
    printf name_format " %-20s %7.2f %7.1f %7.1f %7.1f %-9s %7s %7s %-9s %7s %7s\n", name, master[name], \
      pin_cap[name] + wire_cap[name], input_slew[name], slew_ss[name], delay[name], same[name], same_slew[name], \
      same_change[name], lvt[name], lvt_slew[name], lvt_change[name]
    row = drive[name] "_" vt[name]
    same_to[row, same[name]]++
    lvt_to[row, lvt[name]]++
    if (same[name] == "none") {
      no_size++
    } else if (drive_value(drive_of(same[name] "_")) < drive_value(drive[name])) {
      smaller++
      same_values[++same_changes] = same_change[name]
    } else if (drive_value(drive_of(same[name] "_")) == drive_value(drive[name])) {
      unchanged++
    } else {
      larger++
    }
    if (lvt[name] == "none") {
      lvt_none++
    } else {
      lvt_values[++lvt_changes] = lvt_change[name]
      if (drive_value(drive_of(lvt[name] "_")) <= drive_value(drive[name])) {
        lvt_no_larger++
      }
    }
  }
  print ""
  print "Smallest size within " target " ps, leaves by their own drive"
  printf "%-7s %-7s", "drive", "to"
  for (l = 1; l <= ladder_count; l++) {
    printf " %5s", ladder[l]
  }
  printf " %5s\n", "none"
  for (i = 1; i <= rows; i++) {
    row = row_names[i]
    split(row, row_parts, "_")
    for (kind = 1; kind <= 2; kind++) {
      printf "%-7s %-7s", kind == 1 ? row : "", kind == 1 ? "same Vt" : "LVT"
      for (t = 1; t <= ladder_count + 1; t++) {
        size_name = t > ladder_count ? "none" : "BUF" ladder[t] "_" (kind == 1 ? row_parts[2] : "L")
        found = kind == 1 ? same_to[row, size_name] : lvt_to[row, size_name]
        printf " %5s", found ? found : "."
      }
      printf "\n"
    }
  }
  printf "same Vt: %d of %d leaves can take a smaller size, %d keep theirs, %d need a larger one, %d meet %s ps at no size\n", \
    smaller, leaves, unchanged, larger, no_size, target
  printf "LVT: %d of %d leaves meet %s ps in LVT, %d of them at no larger a drive than their own, %d at no size\n", \
    lvt_changes, leaves, target, lvt_no_larger, lvt_none
  spread(same_values, same_changes, "delay change at the smaller size in the same Vt")
  spread(lvt_values, lvt_changes, "delay change at the smallest LVT size")
}
AWK
)
awk -v run="$run" -v stage="$stage" -v target="$CLOCK_LEAF_SLEW_TARGET" "$join_program" "$out/tree_driver_figures_${stage}_SS.txt" \
  "$out/tree_driver_figures_${stage}_TT.txt" > "$report.new" || {
  echo "tree_driver_figures: the corners could not be joined" >&2
  exit 1
}

# Every section must be in the report.
for header in "TREE DRIVERS" "DRIVERS BY ROLE AND MASTER" "LEAF LOAD AGAINST DRIVE" "LEAF SLEW HEADROOM AT SS"; do
  grep -q "^$header" "$report.new" || { echo "tree_driver_figures: no section '$header' in $report.new" >&2; exit 1; }
done
mv "$report.new" "$report"
cat "$report"
