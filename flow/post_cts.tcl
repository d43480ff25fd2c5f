set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_buffer $::env(CLOCK_TREE_BUFFER)
set delay_buffer $::env(CLOCK_DELAY_BUFFER)
set delay_cell $::env(CLOCK_DELAY_CELL)
set leaf_tolerance $::env(CLOCK_LEAF_TOLERANCE)       ;# ps either side of the target
set slew_target $::env(CLOCK_SLEW_TARGET)             ;# ps at the slow corner, on estimates
set leaf_slew_target $::env(CLOCK_LEAF_SLEW_TARGET)   ;# ps, nets that reach sinks
set inner_tolerance $::env(CLOCK_INNER_DELAY_TOLERANCE) ;# ps the latest sink may move when an inner buffer shrinks
set wire_limit $::env(CLOCK_WIRE_LIMIT)               ;# um from a tree driver to its farthest load
set keepout $::env(MEMORY_KEEPOUT)
estimate_parasitics -placement

# TREE QUERIES
proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc number {pin property} {
  set value [get_property $pin $property]
  if {![regexp {^-?[0-9][0-9.eE+-]*$} $value]} {
    return ""
  }
  return $value
}

# The late rising arrival at a pin in ps, worst over the corners, which is
# the slow corner. Empty for a pin that no clock edge reaches.
proc arrival {iterm} {
  return [number [sta_pin $iterm] arrival_max_rise]
}

proc mean {values} {
  if {![llength $values]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Sinks below a net, each with the buffer that drives it, as a list of
# {sink_iterm leaf_buffer}. The walk stops at clock gates.
proc sinks_below {net} {
  set found {}
  set nets [list $net NULL]
  while {[llength $nets]} {
    set nets [lassign $nets net driver]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_tree_cell $inst]} {
        lappend found [list $iterm $driver]
      } elseif {![string match ICG* [[$inst getMaster] getName]]} {
        set next [driven_net $inst]
        if {$next ne "NULL"} {
          lappend nets $next $inst
        }
      }
    }
  }
  return $found
}

proc tree_nets {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_cell $inst] && ![string match ICG* [[$inst getMaster] getName]]} {
        set next [driven_net $inst]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return $found
}

proc leaf_buffers {net} {
  set leaves {}
  foreach entry [sinks_below $net] {
    set leaf [lindex $entry 1]
    if {$leaf ne "NULL"} {
      dict set leaves [$leaf getName] $leaf
    }
  }
  return [dict values $leaves]
}

proc sink_mean {net} {
  set times {}
  foreach entry [sinks_below $net] {
    set time [arrival [lindex $entry 0]]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return [mean $times]
}

proc leaf_mean {leaf} {
  return [sink_mean [driven_net $leaf]]
}

proc leaf_slew {leaf} {
  set worst 0.0
  foreach iterm [[driven_net $leaf] getITerms] {
    set slew [number [sta_pin $iterm] slew_max]
    if {$slew ne ""} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc microns {point} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value $point {expr {$value / double($dbu)}}]
}

# A master swap drops the placement estimate of the cell's input net until
# the next estimate_parasitics, which made a swapped buffer and its parent
# look faster than they are. Both nets are estimated again at once.
proc swap_master {inst master} {
  $inst swapMaster $master
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    est::estimate_parasitic_net [get_nets [$net getName]]
  }
}

# The smallest size whose sinks' mean latency falls within the tolerance of
# the target, else the one nearest it, among those that keep the sinks' slew
# within the slew target. The largest if none does.
proc best_size {leaf sizes target slew_target tolerance} {
  set best_master [lindex $sizes end]
  set best_error ""
  foreach master $sizes {
    swap_master $leaf $master
    set trial [leaf_mean $leaf]
    if {$trial eq "" || [leaf_slew $leaf] > $slew_target} continue
    set error [expr {abs($trial - $target)}]
    if {$error <= $tolerance} {
      return
    }
    if {$best_error eq "" || $error < $best_error} {
      set best_error $error
      set best_master $master
    }
  }
  swap_master $leaf $best_master
}

# The worst slew over the loads of a net, in ps at the slow corner.
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [number [sta_pin $iterm] slew_max]
    if {$slew ne ""} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

proc drives_sinks {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_tree_cell [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

# Tree buffers whose loads see more slew than the target are sized up, the
# smallest size that meets it first.
proc repair_tree_slew {nets sizes slew_target} {
  set resized 0
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
    if {[drives_sinks $net]} continue
    if {[net_slew $net] <= $slew_target} continue
    set start [$driver getMaster]
    set index [lsearch -exact [lmap master $sizes {$master getName}] [$start getName]]
    if {$index < 0} continue
    foreach master [lrange $sizes [expr {$index + 1}] end] {
      swap_master $driver $master
      if {[net_slew $net] <= $slew_target} break
    }
    set slew [net_slew $net]
    if {$slew > $slew_target} {
      utl::warn FLW 972 [format "Tree buffer %s at its largest size still gives %.1f ps of slew on %s." \
        [$driver getName] $slew [$net getName]]
    }
    incr resized
  }
  return $resized
}

# LONG WIRES
# A tree net whose loads are all tree cells and lie farther than the limit
# from its driver gets repeaters along the way to their centre.
proc repeat_long_wires {nets cell limit} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {![llength $loads]} continue
    set leaf 0
    set far 0
    set sum_x 0
    set sum_y 0
    set from [$driver getLocation]
    foreach iterm $loads {
      if {![is_tree_cell [$iterm getInst]]} {
        set leaf 1
      }
      set at [[$iterm getInst] getLocation]
      set far [expr {max($far, [distance $from $at])}]
      incr sum_x [lindex $at 0]
      incr sum_y [lindex $at 1]
    }
    set to [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
    if {$leaf || $far <= $limit * $dbu} continue
    if {[distance $from $to] <= $limit * $dbu} {
      # The loads' centre is near but some loads are not: those beyond the
      # limit get a repeater of their own, one limit's length toward their
      # centre, and more repeaters on the way if they are still far. On the
      # first full run a repeater drove leaf buffers up to 78 um away, whose
      # inputs saw 86 ps of slew at TT once routed.
      set outer {}
      set sum_x 0
      set sum_y 0
      foreach iterm $loads {
        set at [[$iterm getInst] getLocation]
        if {[distance $from $at] <= $limit * $dbu} continue
        lappend outer [sta_pin $iterm]
        incr sum_x [lindex $at 0]
        incr sum_y [lindex $at 1]
      }
      if {[llength $outer] == [llength $loads]} continue
      set centre [list [expr {$sum_x / [llength $outer]}] [expr {$sum_y / [llength $outer]}]]
      set step [expr {min(1.0, $limit * $dbu / double(max(1, [distance $from $centre])))}]
      set at [list [expr {[lindex $from 0] + $step * ([lindex $centre 0] - [lindex $from 0])}] \
        [expr {[lindex $from 1] + $step * ([lindex $centre 1] - [lindex $from 1])}]]
      set buffer [insert_buffer -load_pins $outer -buffer_cell $cell \
        -location [microns $at] -buffer_name clk_repeater -net_name clk_repeater_net]
      lappend nets [driven_net [sta::sta_to_db_inst $buffer]]
      incr added
      continue
    }
    set step [expr {$limit * $dbu / double([distance $from $to])}]
    set at [list [expr {[lindex $from 0] + $step * ([lindex $to 0] - [lindex $from 0])}] \
      [expr {[lindex $from 1] + $step * ([lindex $to 1] - [lindex $from 1])}]]
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell \
      -location [microns $at] -buffer_name clk_repeater -net_name clk_repeater_net]
    lappend nets [driven_net [sta::sta_to_db_inst $buffer]]
    incr added
  }
  return $added
}

# ROOT AND TRUNK
# A root buffer beside the clk_core pin drives the trunk out to the clock
# gates, which stand at the centres of their sinks, and the head of the
# free-running registers' tree.
set port_net [[$block findBTerm clk_core] getNet]
set pin_box [[$block findBTerm clk_core] getBBox]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set root_x [expr {[[$block getCoreArea] xMin] / double($dbu) + 1.0}]
set root [insert_buffer -net [get_nets [$port_net getName]] -buffer_cell $tree_buffer \
  -location [list $root_x $root_y] -buffer_name clk_core_root -net_name clk_core_port]
set trunk [driven_net [sta::sta_to_db_inst $root]]

# Connections made in odb leave the parasitics stale, and the next buffer
# insertion refuses to start on them, so they are estimated again first.
foreach entry $::clock_gate_pins {
  [[$block findInst [lindex $entry 0]] findITerm CLK] connect $trunk
}
estimate_parasitics -placement

set branches [dict create]
foreach entry $::clock_gate_pins {
  set gate [$block findInst [lindex $entry 0]]
  dict set branches [$gate getName] [driven_net $gate]
}

foreach iterm [$trunk getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
  set free [insert_buffer -load_pins [sta_pin $iterm] -buffer_cell $tree_buffer \
    -location [list [expr {$root_x + 2.0}] $root_y] -buffer_name clk_core_free -net_name clk_core_free_net]
  dict set branches free [driven_net [sta::sta_to_db_inst $free]]
  break
}

# TAPS AND TRUNK
# The gates of each region hang on a tap buffer at their centre. A spine
# runs east from the root along the pin's row with a repeater every hop,
# and each tap's line leaves the spine at the last repeater short of its
# column, with repeaters of its own every hop. The root then drives only
# the spine and the lines of the western taps. Lines of their own from the
# root loaded it with about 270 um of wire, which gave the first repeaters
# 52 ps of slew at SS.
set core [$block getCoreArea]
set columns $::env(CLOCK_REGIONS_X)
set region_rows $::env(CLOCK_REGIONS_Y)
set hop [expr {$::env(CLOCK_TRUNK_HOP) * $dbu}]
set trunk_buffer $::env(CLOCK_TRUNK_BUFFER)
set regions [dict create]
foreach entry $::clock_gate_pins {
  set gate [$block findInst [lindex $entry 0]]
  lassign [$gate getLocation] x y
  set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) * $columns / [$core dx]))}]
  set row [expr {min($region_rows - 1, max(0, ($y - [$core yMin]) * $region_rows / [$core dy]))}]
  dict lappend regions [expr {$row * $columns + $column}] $gate
}
set root_px [expr {round($root_x * $dbu)}]
set root_py [expr {round($root_y * $dbu)}]

# A line of repeaters from a point on the spine to a buffer, along an L
# with the horizontal leg first. It returns the line's first input pin.
proc trunk_line {from to first cell hop} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set length [distance $from $to]
  set steps [expr {max(1, int(ceil($length / double($hop))))}]
  set run_x [expr {abs($to_x - $from_x)}]
  set pin $first
  set added 0
  for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
    set along [expr {$length * $step / double($steps)}]
    if {$along <= $run_x} {
      set point [list [expr {$from_x + ($to_x >= $from_x ? 1 : -1) * $along}] $from_y]
    } else {
      set point [list $to_x [expr {$from_y + ($to_y >= $from_y ? 1 : -1) * ($along - $run_x)}]]
    }
    set buffer [insert_buffer -load_pins $pin -buffer_cell $cell -location [microns $point] \
      -buffer_name clk_trunk -net_name clk_trunk_net]
    set pin [get_pins [get_full_name $buffer]/A]
    incr added
  }
  return [list $pin $added]
}

set spine [dict create]
set lines 0
set repeaters 0
dict for {region gates} $regions {
  set sum_x 0
  set sum_y 0
  set pins {}
  foreach gate $gates {
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
    lappend pins [get_pins [$gate getName]/CLK]
  }
  set tap_point [list [expr {$sum_x / [llength $gates]}] [expr {$sum_y / [llength $gates]}]]
  set tap [insert_buffer -load_pins $pins -buffer_cell $trunk_buffer -location [microns $tap_point] \
    -buffer_name clk_tap -net_name clk_tap_net]
  set node [expr {max(0, int(([lindex $tap_point 0] - $root_px) / $hop))}]
  set from [list [expr {$root_px + $node * $hop}] $root_py]
  lassign [trunk_line $from $tap_point [get_pins [get_full_name $tap]/A] $trunk_buffer $hop] pin added
  dict lappend spine $node $pin
  incr repeaters $added
  incr lines
}
set last [lindex [lsort -integer [dict keys $spine]] end]
set next {}
for {set node $last} {$node >= 1} {incr node -1} {
  set loads $next
  if {[dict exists $spine $node]} {
    lappend loads {*}[dict get $spine $node]
  }
  set buffer [insert_buffer -load_pins $loads -buffer_cell $trunk_buffer \
    -location [microns [list [expr {$root_px + $node * $hop}] $root_py]] -buffer_name clk_spine -net_name clk_spine_net]
  set next [list [get_pins [get_full_name $buffer]/A]]
  incr repeaters
}
estimate_parasitics -placement

set nets {}
dict for {name net} $branches {
  lappend nets {*}[tree_nets $net]
}
incr repeaters [repeat_long_wires $nets $tree_buffer $wire_limit]
estimate_parasitics -placement
utl::info FLW 960 "Root, spine, $lines tap lines and $repeaters repeaters built."

# LEAVES OF THEIR OWN
# The builder hangs a few sinks straight on inner tree nets, where they see
# the clock a level early. They get a leaf buffer of their own, so that every
# sink sits below a leaf that the trim can tune.
set split 0
foreach net $nets {
  set sinks {}
  set buffers 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_tree_cell $inst]} {
      incr buffers
    } else {
      lappend sinks [sta_pin $iterm]
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {!$buffers || ![llength $sinks]} continue
  set at [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
  insert_buffer -load_pins $sinks -buffer_cell $tree_buffer -location [microns $at] \
    -buffer_name clk_leaf -net_name clk_leaf_net
  incr split
}
estimate_parasitics -placement
utl::info FLW 968 "Gave $split groups of sinks on inner tree nets a leaf buffer."

# OUTLYING SINKS
# The builder's clusters can take in a sink far from the rest, whose long
# leaf wire gives it a late clock and a slow edge. Such a sink moves to the
# nearest leaf of its own branch.
set reach [expr {$::env(CLOCK_SINK_REACH) * $dbu}]
set reclustered 0
dict for {name net} $branches {
  set leaves [leaf_buffers $net]
  foreach leaf $leaves {
    foreach iterm [[driven_net $leaf] getITerms] {
      if {![$iterm isInputSignal] || [is_tree_cell [$iterm getInst]]} continue
      set at [[$iterm getInst] getLocation]
      if {[distance $at [$leaf getLocation]] <= $reach} continue
      set nearest $leaf
      foreach other $leaves {
        if {[distance $at [$other getLocation]] < [distance $at [$nearest getLocation]]} {
          set nearest $other
        }
      }
      if {$nearest eq $leaf} continue
      $iterm disconnect
      $iterm connect [driven_net $nearest]
      incr reclustered
    }
  }
}

# A leaf that gave all its sinks away is removed, since it would still be
# clocked with no load.
set emptied 0
dict for {name net} $branches {
  foreach net [tree_nets $net] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr emptied
  }
}
estimate_parasitics -placement
utl::info FLW 971 "Moved $reclustered outlying sinks to nearer leaves, removed $emptied emptied leaves."

# MEMORY CLOCK PINS
# Each memory clock pin gets its own leaf buffer, beside the pin where the
# keep-out ends, in the open rows at the channel's end where the pin faces
# a channel. The buffer is driven from the net of the nearest register
# leaf of the same gate, so the memory sits at the depth of its registers,
# and the trim below takes out what is left.
proc in_blockage {block point} {
  lassign $point x y
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

set hung {}
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set gated [$block findNet $net_name]
  if {$gated eq "NULL"} {
    utl::error FLW 961 "Gated clock net $net_name of $inst_name/$pin_name is gone."
  }

  lassign [$iterm getAvgXY] ok pin_x pin_y
  set box [$inst getBBox]
  set core [$block getCoreArea]
  set clear [expr {round(($keepout + 0.5) * $dbu)}]
  set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -1 : 1}]
  set location [list [expr {$pin_x + $side * $clear}] $pin_y]
  if {[in_blockage $block $location]} {
    if {[$box yMin] + [$box yMax] > [$core yMin] + [$core yMax]} {
      set location [list $pin_x [expr {[$box yMin] - $clear}]]
    } else {
      set location [list $pin_x [expr {[$box yMax] + $clear}]]
    }
  }

  set parent $gated
  set cell $tree_buffer
  set best ""
  foreach leaf [leaf_buffers $gated] {
    set gap [distance [$leaf getLocation] $location]
    if {$best eq "" || $gap < $best} {
      set best $gap
      set parent [[input_iterm $leaf] getNet]
      set cell [[$leaf getMaster] getName]
    }
  }
  $iterm connect $parent
  lappend hung [list $iterm $cell $location]
}
estimate_parasitics -placement
foreach entry $hung {
  lassign $entry iterm cell location
  insert_buffer -load_pins [sta_pin $iterm] -buffer_cell $cell -location [microns $location] \
    -buffer_name clk_memory -net_name clk_memory_net
}
estimate_parasitics -placement
utl::info FLW 962 "Hung [llength $hung] memory clock pins on their register trees."

# LEAF SIZES BY LOAD
# The builder hands every buffer one size, which left most leaves several
# sizes above their load. Each leaf is taken down to the smallest size that
# keeps its sinks within the leaf slew target (plan, Clock tree).
proc buffer_sizes {vt} {
  set sizes {}
  foreach size {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f} {
    set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
    if {$master ne "NULL"} {
      lappend sizes $master
    }
  }
  return $sizes
}

proc smallest_size {driver net sizes slew_target} {
  set start [$driver getMaster]
  foreach master $sizes {
    swap_master $driver $master
    if {[net_slew $net] <= $slew_target} {
      return [expr {$master ne $start}]
    }
    if {[$master getName] eq [$start getName]} break
  }
  swap_master $driver $start
  return 0
}

set sizes [buffer_sizes [regsub {.*_ASAP7_75t_} $tree_buffer {}]]
set levels {}
dict for {name net} $branches {
  lappend levels {*}[tree_nets $net]
}
set shrunk 0
foreach net [lreverse $levels] {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![regexp {^(clkbuf|clk_leaf|clk_memory)} [$driver getName]]} continue
  if {[drives_sinks $net]} {
    incr shrunk [smallest_size $driver $net $sizes $leaf_slew_target]
  }
}
estimate_parasitics -placement
utl::info FLW 974 "Sized $shrunk leaf buffers down to their load."

# INNER SIZES
# The builder's inner buffers now drive smaller leaves. Each is taken down
# to the smallest size that keeps the latest sink below it within the
# tolerance of that sink's arrival with the builder's sizes, so that no
# branch gets later and the latency target stays where the leaves left it.
proc latest_below {net} {
  set latest ""
  foreach entry [sinks_below $net] {
    set time [arrival [lindex $entry 0]]
    if {$time ne "" && ($latest eq "" || $time > $latest)} {
      set latest $time
    }
  }
  return $latest
}

set inner {}
foreach net [lreverse $levels] {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![regexp {^clkbuf} [$driver getName]] || [drives_sinks $net]} continue
  set before [latest_below $net]
  if {$before ne ""} {
    lappend inner $driver $net $before
  }
}
set thinned 0
foreach {driver net before} $inner {
  set start [$driver getMaster]
  set kept 0
  foreach master $sizes {
    if {[$master getName] eq [$start getName]} break
    swap_master $driver $master
    set after [latest_below $net]
    if {$after ne "" && $after <= $before + $inner_tolerance && [net_slew $net] <= $slew_target} {
      set kept 1
      break
    }
  }
  if {$kept} {
    incr thinned
  } else {
    swap_master $driver $start
  }
}
estimate_parasitics -placement
utl::info FLW 975 "Sized $thinned inner tree buffers down within $inner_tolerance ps of their arrival."

# BRANCH DELAYS
# Every branch is brought to the mean latency of the latest one. An early
# branch gets delay buffers just ahead of its first loads, so that its
# driver keeps the long wire and a stopped branch also stops its delay chain.
# Only the buffer next to the loads needs drive. The rest of the chain is
# delay cells, which give the same delay for about a quarter of the
# internal power.
set target 0.0
dict for {name net} $branches {
  set value [sink_mean $net]
  if {$value eq ""} continue
  utl::info FLW 963 [format "Branch %s: mean latency %.1f ps over %d sinks." $name $value [llength [sinks_below $net]]]
  set target [expr {max($target, $value)}]
}
set added 0
dict for {name head} $branches {
  for {set step 0} {$step < 40} {incr step} {
    set value [sink_mean $head]
    if {$value eq "" || $value >= $target - $leaf_tolerance} break
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$head getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend loads [sta_pin $iterm]
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set at [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
    insert_buffer -load_pins $loads -buffer_cell [expr {$step ? $delay_cell : $delay_buffer}] \
      -location [microns $at] -buffer_name clk_delay -net_name clk_delay_net
    incr added
  }
}
estimate_parasitics -placement
utl::info FLW 964 [format "Latency target %.1f ps, %d delay buffers at the branch heads." $target $added]

# Leaves aim above the branch target by a margin, which lifts the early
# sinks towards the few leaves that no size brings back to the target.
set leaf_target [expr {$target + $::env(CLOCK_LEAF_TARGET_MARGIN)}]

# LEAF TRIM
# Each leaf buffer that misses the target takes the smallest size whose
# sinks' mean latency falls within the tolerance of it, with no size whose
# slew at the sinks is over the leaf slew target. A leaf that stays early
# gets a delay cell ahead of it.
set leaves {}
set nets [tree_nets $trunk]
dict for {name net} $branches {
  lappend leaves {*}[leaf_buffers $net]
  lappend nets {*}[tree_nets $net]
}
set inner [repair_tree_slew $nets $sizes $slew_target]
estimate_parasitics -placement
utl::info FLW 970 "Sized up $inner tree buffers for slew."
set resized 0
set delayed 0
for {set round 0} {$round < 3} {incr round} {
  set early {}
  foreach leaf $leaves {
    set value [leaf_mean $leaf]
    if {$value eq ""} continue
    if {abs($value - $leaf_target) <= $leaf_tolerance && [leaf_slew $leaf] <= $leaf_slew_target} continue
    set start [$leaf getMaster]
    best_size $leaf $sizes $leaf_target $leaf_slew_target $leaf_tolerance
    if {[$leaf getMaster] ne $start} {
      incr resized
    }
    if {[leaf_mean $leaf] < $leaf_target - $leaf_tolerance} {
      lappend early $leaf
    }
  }
  estimate_parasitics -placement
  if {![llength $early] || $round >= $::env(CLOCK_LEAF_DELAY_ROUNDS)} break
  foreach leaf $early {
    insert_buffer -load_pins [sta_pin [input_iterm $leaf]] -buffer_cell $delay_cell \
      -location [microns [$leaf getLocation]] -buffer_name clk_delay -net_name clk_delay_net
    incr delayed
  }
  estimate_parasitics -placement
}
utl::info FLW 966 "Resized $resized leaf buffers and added $delayed leaf delay buffers."

# LATE LEAVES
# A leaf that stays late at its fastest size is moved one level up the
# tree, onto the net that feeds its parent. The moves are made together and
# each is undone if it leaves its leaf farther from the target.
set moves {}
foreach leaf $leaves {
  set value [leaf_mean $leaf]
  if {$value eq "" || $value <= $leaf_target + $leaf_tolerance} continue
  set input [input_iterm $leaf]
  set parent [$input getNet]
  set above [driver_of $parent]
  if {$above eq "NULL" || ![regexp {^BUF} [[$above getMaster] getName]]} continue
  if {[llength [$parent getITerms]] < 3} continue
  set grand [[input_iterm $above] getNet]
  $input disconnect
  $input connect $grand
  lappend moves [list $leaf $parent $value]
}
estimate_parasitics -placement
set moved 0
foreach move $moves {
  lassign $move leaf parent value
  best_size $leaf $sizes $leaf_target $leaf_slew_target $leaf_tolerance
  set trial [leaf_mean $leaf]
  set grand [[input_iterm $leaf] getNet]
  if {$trial ne "" && abs($trial - $leaf_target) < abs($value - $leaf_target) && [net_slew $grand] <= $slew_target} {
    incr moved
    continue
  }
  set input [input_iterm $leaf]
  $input disconnect
  $input connect $parent
}
estimate_parasitics -placement
foreach move $moves {
  best_size [lindex $move 0] $sizes $leaf_target $leaf_slew_target $leaf_tolerance
}
set inner [repair_tree_slew $nets $sizes $slew_target]
estimate_parasitics -placement
utl::info FLW 969 "Moved $moved of [llength $moves] late leaves one level up, sized up $inner tree buffers for slew."

# RESULT
set times {}
dict for {name net} $branches {
  foreach entry [sinks_below $net] {
    set time [arrival [lindex $entry 0]]
    if {$time ne ""} {
      lappend times $time
    }
  }
}
set times [lsort -real $times]
utl::info FLW 967 [format "clk_core latency %.1f to %.1f ps over %d sinks, skew %.1f ps before legalisation." \
  [lindex $times 0] [lindex $times end] [llength $times] [expr {[lindex $times end] - [lindex $times 0]}]]

source $::env(PROJECT_ROOT)/flow/scan_restitch.tcl

# TIMING REPAIR ON THE BUILT TREE
# The port budgets count from the mean clock arrival, which exists only now,
# so the constraints are read again before repair. The gate clones share
# their gate's enable net, which needs buffering before it is timed.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

# Functional paths are repaired first, at the full hold margin, and the
# scan inputs then at a margin of their own (plan, Scan chains). The flops'
# Liberty checks SI whatever SE is, so case analysis on scan_en cannot hold
# the scan inputs out of the first repair: a hold false path to them does,
# for that repair only.
# Hold is repaired with the kit's delay cells, which the platform keeps from
# every other repair. The repair picks HB4xp67, which gives an input port's
# path the hold of three or four BUFx2. Its setup margin keeps the slow cell
# off paths that have little setup slack.
set scan_inputs [get_pins -hierarchical */SI]
set hold_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
set_false_path -hold -to $scan_inputs
repair_timing_helper -setup
unset_dont_use $hold_cells
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew

source $::env(PROJECT_ROOT)/flow/stage_report.tcl
stage_figures cts [dict create clock_latency_target_ps [format %.1f $leaf_target]]
