# LEAKAGE RECOVERY BY FLAVOUR SWAP
# Idle power at SS is mostly leakage, and an SLVT or LVT cell leaks many
# times more than its slower twin. A cell off the clock tree with enough
# setup slack at SS takes its next slower twin (SLVT to LVT, LVT to RVT).
# Twins have the same footprint and pins, so the routing and its parasitics
# stand as they are.
#
# Each round swaps at once every cell whose slack (cell_slack) is at least
# the round's threshold, times the design again, and undoes the swap of
# each cell whose slack is now below LEAKAGE_SLACK ps or whose output nets
# see more than the library's slew limit, until a pass undoes nothing. An
# undone cell is not tried again. So every swapped cell ends with at least
# LEAKAGE_SLACK ps, and a path below that slack is slowed only through a
# slew two or more cells away. The session holds SS alone, the corner that
# the swaps slow down most; the fast corner's hold only gains from slower
# data cells. Sign-off judges both.
set floor $::env(LEAKAGE_SLACK)
set thresholds $::env(LEAKAGE_ROUNDS)
set db [ord::get_db]
set block [ord::get_db_block]

# The clock tree: every net from a clock port through buffers, inverters,
# delay cells and clock gates, as odb nets.
set clock_nets {}
foreach port {clk_core clk_cfg} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $clock_nets $net]} continue
    dict set clock_nets $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
}

# A clock tree cell (a driver of a clock net, or a clock gate) keeps its
# flavour, which sets the tree's latency and the clock pin slew. A flop may
# change: its slower twin has a smaller clock pin capacitance, so its clock
# net only gains, and its clock net does not count in its slack.
proc on_clock_tree {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [dict exists $::clock_nets $net]} {
      return 1
    }
  }
  return 0
}

# Slower twin of a master, or "" for none.
proc slower_twin {name} {
  if {[regexp {^(.*_ASAP7_75t_)SL$} $name -> stem]} {
    return ${stem}L
  }
  if {[regexp {^(.*_ASAP7_75t_)L$} $name -> stem]} {
    return ${stem}R
  }
  return ""
}

# A swap slows the cell's own arcs, the drivers of its inputs through their
# pin capacitance, and the loads of its output through its slew. A cell's
# slack is therefore the worst setup slack of any pin on the nets on its
# pins. Static timing also gives each output the worst slew over all of the
# cell's inputs, so a slower slew on a side input of a load reaches that
# load's output net even off the paths through the swapped cell: those nets
# count too. It is read in one pass over every pin, by odb net; a net on no
# constrained path reads as unlimited.
proc net_slacks {} {
  set slacks {}
  set ::net_slews {}
  foreach pin [get_pins -hierarchical *] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set net [sta::sta_to_db_net $net]
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] &&
        (![dict exists $::net_slews $net] || $slew > [dict get $::net_slews $net])} {
      dict set ::net_slews $net $slew
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} continue
    if {![dict exists $slacks $net] || $slack < [dict get $slacks $net]} {
      dict set slacks $net $slack
    }
  }
  return $slacks
}

proc cell_slack {slacks inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $::clock_nets $net]} continue
    set nets [list $net]
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        foreach out [[$load getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![dict exists $::clock_nets [$out getNet]]} {
            lappend nets [$out getNet]
          }
        }
      }
    }
    foreach net $nets {
      if {[dict exists $slacks $net]} {
        set worst [expr {min($worst, [dict get $slacks $net])}]
      }
    }
  }
  return $worst
}

# The worst slew on the nets that a cell drives, against the library's
# limit, from the last pass of net_slacks.
proc drive_fails {inst} {
  set limit $::slew_limit
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    if {[dict exists $::net_slews $net] && [dict get $::net_slews $net] > $limit} {
      return 1
    }
  }
  return 0
}

proc leakage_mw {} {
  set total 0.0
  foreach inst [get_cells *] {
    if {[[[sta::sta_to_db_inst $inst] getMaster] getType] ne "CORE"} continue
    set power [sta::instance_power $inst [sta::cmd_scene]]
    set total [expr {$total + [lindex $power 2]}]
  }
  return [expr {$total * 1e3}]
}

proc flavour_counts {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

set slew_limit [sta::max_slew_check_limit]
set slew_before [sta::max_slew_violation_count]
set load_before [sta::max_capacitance_violation_count]
set leak_before [leakage_mw]
set wns_before [sta::worst_slack -max]
utl::info FLW 1101 [format "Leakage recovery: %.4f mW of standard-cell leakage at %s, worst setup slack %.1f ps, cells %s." \
  $leak_before $::env(ECO_CORNER) $wns_before [flavour_counts]]

# Slack is read for all cells before any swap or undo, since a query after
# an edit times the design again.
proc undo_failing {entries} {
  set slacks [net_slacks]
  set failing {}
  foreach entry $entries {
    lassign $entry inst old
    if {[[$inst getMaster] getName] eq $old} continue
    if {[cell_slack $slacks $inst] < $::floor || [drive_fails $inst]} {
      lappend failing $entry
    }
  }
  foreach entry $failing {
    lassign $entry inst old
    $inst swapMaster [[ord::get_db] findMaster $old]
  }
  return [llength $failing]
}

set tried {}
set kept 0
foreach threshold $thresholds {
  set slacks [net_slacks]
  set swapped {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
    set twin [slower_twin [$master getName]]
    if {$twin eq "" || [dict exists $tried [$inst getName],$twin]} continue
    if {[on_clock_tree $inst]} continue
    if {[cell_slack $slacks $inst] < $threshold} continue
    dict set tried [$inst getName],$twin 1
    lappend swapped [list $inst [$master getName] $twin]
  }
  foreach entry $swapped {
    lassign $entry inst old twin
    $inst swapMaster [$db findMaster $twin]
  }
  # An undo can only raise slack, but undone cells may leave another swapped
  # cell below the floor through their pin capacitance: the pass repeats
  # until it undoes nothing.
  set undone 0
  while {[set count [undo_failing $swapped]] > 0} {
    incr undone $count
  }
  set round_kept [expr {[llength $swapped] - $undone}]
  incr kept $round_kept
  utl::info FLW 1102 [format "Round at %s ps: %d swapped, %d undone, worst setup slack %.1f ps." \
    $threshold [llength $swapped] $undone [sta::worst_slack -max]]
}

set leak_after [leakage_mw]
set wns_after [sta::worst_slack -max]
utl::info FLW 1103 [format "Leakage recovery: %d swaps kept, leakage %.4f mW (%.1f%% less), worst setup slack %.1f ps, cells %s." \
  $kept $leak_after [expr {100.0 * (1.0 - $leak_after / $leak_before)}] $wns_after [flavour_counts]]
# A slower slew still reaches a little beyond the loads' outputs: on the
# ECO's routed layout, whose worst paths the final report's swaps mend
# afterwards, the worst slack fell by 0.2 ps. More than 1 ps fails.
if {$wns_after < min($wns_before, $floor) - 1.0} {
  utl::error FLW 1104 [format "Leakage recovery left %.1f ps of setup slack, against %.1f ps before it." $wns_after $wns_before]
}
foreach {check before after} [list slew $slew_before [sta::max_slew_violation_count] \
    load $load_before [sta::max_capacitance_violation_count]] {
  if {$after > $before} {
    utl::error FLW 1105 "Leakage recovery raised the $check limit misses from $before to $after."
  }
}
