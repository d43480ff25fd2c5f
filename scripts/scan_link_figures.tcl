set script_name scan_link_figures
source [file join [file dirname [info script]] tree_procs.tcl]

set mode [setting LINK_MODE]
if {$mode ni {shift func}} {
  fail "unknown mode $mode, expected shift or func"
}
set corner [setting LINK_CORNER]
set margin [setting HOLD_SLACK_MARGIN]
if {![string is double -strict $margin]} {
  fail "HOLD_SLACK_MARGIN is '$margin', not a number"
}
set report [open [setting LINK_REPORT] w]

# LIBRARIES AND DATABASE
foreach lib [setting ${corner}_LIB_FILES] {
  read_liberty [need_file $lib]
}
read_db [need_file [setting LINK_ODB]]
set block [ord::get_db_block]

# CLOCK TREES
trace_clock_ports {clk_core clk_cfg} 0
if {![dict size $sink_driver]} {
  fail "the clock trees reach no sink"
}

set class_order [clock_class_order]

# HOLD BUFFERS
# Repair names its hold buffers hold followed by a number, buffers or delay
# cells. Each is followed through further buffers to the pins it feeds: an SI pin of an SDFH flop
# makes it a shift buffer, any other pin a functional one.
proc is_hold_buffer {inst} {
  return [expr {[regexp {^hold[0-9]+$} [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}]
}

set hold_buffers {}
set hold_kinds [dict create shift 0 functional 0 both 0 open 0]
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  lappend hold_buffers $inst
  dict incr hold_kinds [fanout_kind [end_pins $inst]]
}
if {![llength $hold_buffers]} {
  fail "no hold buffers in [setting LINK_ODB]"
}

# Buffers between a load pin and the cell that drives it, hold buffers and
# others.
proc buffers_behind {iterm} {
  set holds 0
  set others 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list NULL $holds $others]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return [list NULL $holds $others]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [list $driver $holds $others]
    }
    if {[is_hold_buffer $inst]} {
      incr holds
    } else {
      incr others
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return [list NULL $holds $others]
    }
  }
}

# SCAN CHAINS
# Every line names a chain and a flop, in chain order. A link runs from a
# flop's QN to the next flop's SI, through buffers only.
set chain_file [need_file [setting LINK_CHAINS]]
set stream [open $chain_file]
set chains [dict create]
set line_number 0
while {[gets $stream line] >= 0} {
  incr line_number
  if {[string trim $line] eq ""} continue
  if {![regexp {^([0-9]+) (\S+)$} $line -> chain flop]} {
    fail "$chain_file line $line_number cannot be parsed: '$line'"
  }
  dict lappend chains $chain $flop
}
close $stream
if {![dict size $chains]} {
  fail "no chain in $chain_file"
}

set links {}
dict for {chain flops} $chains {
  set previous ""
  foreach flop $flops {
    set inst [$block findInst $flop]
    if {$inst eq "NULL"} {
      fail "chain $chain names flop $flop, which is not in the database"
    }
    foreach pin {CLK SI QN} {
      if {[$inst findITerm $pin] eq "NULL"} {
        fail "chain $chain flop $flop has no $pin pin"
      }
    }
    if {$previous ne ""} {
      lassign [buffers_behind [$inst findITerm SI]] driver holds others
      if {$driver eq "NULL" || [$driver getInst] ne $previous || [[$driver getMTerm] getName] ne "QN"} {
        fail "chain $chain: $flop/SI is not driven from [$previous getName]/QN"
      }
      lappend links [dict create chain $chain launch [get_full_name [get_cells [$previous getName]]] \
        launch_clock [get_full_name [sta_pin [$previous findITerm CLK]]] \
        capture_clock [get_full_name [sta_pin [$inst findITerm CLK]]] \
        scan_in [get_full_name [sta_pin [$inst findITerm SI]]] capture_inst $flop holds $holds others $others]
    }
    set previous $inst
  }
}
if {![llength $links]} {
  fail "the chains hold no link"
}

# Hold buffers behind every other load pin, for the functional split
set pin_holds [dict create]
if {$mode eq "func"} {
  foreach inst $hold_buffers {
    foreach iterm [[output_net $inst] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} continue
      set pin [get_full_name [sta_pin $iterm]]
      if {![dict exists $pin_holds $pin]} {
        dict set pin_holds $pin [lindex [buffers_behind $iterm] 1]
      }
    }
  }
}

# REMOVE THE HOLD BUFFERS
remove_hold_buffers $hold_buffers
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst]} {
    fail "hold buffer [$inst getName] is still in the database"
  }
}

# PARASITICS AND CONSTRAINTS
# Placement estimate with the clock wires at M5 values, as at the clock
# tree stage.
source [need_file [setting SET_RC_TCL]]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set ::clock_tree_built 1
if {$mode eq "func"} {
  set ::env(SIGNOFF_MODE) func
}
source [need_file [setting LINK_SDC]]
set_propagated_clock [all_clocks]

# SCAN ENABLE AT THE FLOPS
# With scan_en held at 1 on the port, the tool loses the rising edge
# through every clock gate (their test enable is scan_en), and the sinks
# below the gates carry no clock arrival. Shift is therefore timed with
# the constant on the flops' SE pins instead, and the gates' test enable
# left free, as the flow's own repair sees it.
set gate_enables 0
if {$mode eq "shift"} {
  set scan_enables {}
  set queue [list [port_net scan_en]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [output_net $inst]
      } elseif {[is_gate_master $master]} {
        incr gate_enables
      } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SE"} {
        lappend scan_enables [sta_pin $iterm]
      } else {
        fail "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName] ($master)"
      }
    }
  }
  if {![llength $scan_enables]} {
    fail "scan_en reaches no flop"
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_enables
}

say "scan link figures of [setting LINK_RUN], mode $mode, corner $corner"
say "database [setting LINK_ODB], chains $chain_file"
say "parasitics: placement estimate, clock wires at M5 values"
if {$mode eq "shift"} {
  say "scan enable: 1 on the SE pins of [llength $scan_enables] flops, free at the test enable of $gate_enables clock gates"
} else {
  say "scan enable: 0 on the port"
}
say [format "hold buffers removed %d: shift %d, functional %d, both %d, feeding no pin %d" [llength $hold_buffers] \
  [dict get $hold_kinds shift] [dict get $hold_kinds functional] [dict get $hold_kinds both] [dict get $hold_kinds open]]

proc seconds_to_ps {value} {
  return [sta::time_sta_ui $value]
}

proc instance_of {pin} {
  return [get_name [get_cells -of_objects $pin]]
}

# One hold path per endpoint, with its latencies. The skew is capture
# latency minus launch latency; the data delay runs from the launch clock
# pin to the endpoint. The launch pin's arrival is read only once every
# path has been taken, because a pin query can update the search and drop
# the path objects.
proc hold_figures {end} {
  return [dict create slack [seconds_to_ps [$end slack]] capture [seconds_to_ps [$end target_clk_delay]] \
    arrival [seconds_to_ps [$end data_arrival_time]] launch_pin [launch_clock_pin [get_property $end startpoint]]]
}

# The start point of a register path is its output pin, so the launch
# clock pin is the start instance's own clock pin.
proc launch_clock_pin {start} {
  if {[get_property $start is_port]} {
    return [get_full_name $start]
  }
  set clocks [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock==1"]
  if {[llength $clocks] != 1} {
    fail "[llength $clocks] clock pins on the instance of start point [get_full_name $start]"
  }
  return [get_full_name [lindex $clocks 0]]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e9}]
}

proc add_launch {rows} {
  dict for {class entries} $rows {
    set done {}
    foreach entry $entries {
      foreach key {launch skew data} {
        dict set entry $key ""
      }
      set pin [dict get $entry launch_pin]
      set object [get_pins -quiet $pin]
      if {$object ne ""} {
        set launch [get_property $object arrival_min_rise]
        if {![finite $launch]} {
          fail "no early clock arrival at $pin"
        }
        set capture [dict get $entry capture]
        dict set entry launch $launch
        dict set entry skew [expr {[finite $capture] ? $capture - $launch : ""}]
        dict set entry data [expr {[dict get $entry arrival] - $launch}]
      }
      lappend done $entry
    }
    dict set rows $class $done
  }
  return $rows
}

# Port paths have no launch clock pin, so their clock columns stay empty.
proc column_mean {entries key} {
  set values [lmap entry $entries {
    set value [dict get $entry $key]
    if {$value eq ""} continue
    set value
  }]
  return [expr {[llength $values] ? [ps [mean $values]] : "-"}]
}

proc class_table {title rows count_label buffer_label} {
  global margin class_order
  say ""
  say $title
  say [format "%-34s %6s %6s %6s %8s %8s %8s %8s %8s %8s" class $count_label "<0" "<$margin" \
    "mean" "worst" "launch" "skew" "data" $buffer_label]
  set total 0
  set others [lmap class [lsort [dict keys $rows]] {if {$class in $class_order} continue; set class}]
  foreach class [concat $class_order $others] {
    if {![dict exists $rows $class]} continue
    set entries [dict get $rows $class]
    set slacks [lmap entry $entries {dict get $entry slack}]
    set negative [llength [lmap slack $slacks {if {$slack >= 0.0} continue; set slack}]]
    set below [llength [lmap slack $slacks {if {$slack >= $margin} continue; set slack}]]
    say [format "%-34s %6d %6d %6d %8s %8s %8s %8s %8s %8d" [class_label $class] [llength $entries] $negative $below \
      [ps [mean $slacks]] [ps [tcl::mathfunc::min {*}$slacks]] \
      [column_mean $entries launch] [column_mean $entries skew] [column_mean $entries data] \
      [tcl::mathop::+ 0 {*}[lmap entry $entries {dict get $entry holds}]]]
    incr total [llength $entries]
  }
  if {!$total} {
    fail "no rows in '$title'"
  }
}

proc path_report {end} {
  sta::redirect_string_begin
  sta::report_path_end $end
  return [lmap line [split [sta::redirect_string_end] \n] {
    if {[string trim $line] eq ""} continue
    set line
  }]
}

sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 3

if {$mode eq "shift"} {
  # SCAN LINKS
  set si_pins [dict create]
  foreach link $links {
    foreach key {launch_clock capture_clock} {
      if {![string is double -strict [get_property [get_pins [dict get $link $key]] arrival_max_rise]]} {
        fail "no rising clock arrival at [dict get $link $key]"
      }
    }
    dict set si_pins [dict get $link scan_in] $link
  }
  set ends [find_timing_paths -path_delay min -to [lmap link $links {sta_pin [[$block findInst [dict get $link capture_inst]] findITerm SI]}] -endpoint_path_count 1 \
    -group_path_count [expr {2 * [llength $links]}] -unique_paths_to_endpoint]
  set rows [dict create]
  set seen [dict create]
  set worst ""
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    if {![dict exists $si_pins $endpoint]} {
      fail "hold path to $endpoint, which ends no scan link"
    }
    if {[dict exists $seen $endpoint]} {
      fail "two hold paths to $endpoint"
    }
    dict set seen $endpoint 1
    set link [dict get $si_pins $endpoint]
    set start [get_property $end startpoint]
    if {[instance_of $start] ne [dict get $link launch]} {
      fail "the hold path to $endpoint starts at [get_full_name $start], not at [dict get $link launch]"
    }
    set class [common_class [dict get $link launch_clock] [dict get $link capture_clock]]
    if {$class eq "no common clock point"} {
      fail "no common clock point for the link to $endpoint"
    }
    set figures [hold_figures $end]
    dict set figures holds [dict get $link holds]
    dict lappend rows $class $figures
    if {$worst eq "" || [dict get $figures slack] < [lindex $worst 0]} {
      set worst [list [dict get $figures slack] $end]
    }
  }
  if {[dict size $seen] != [llength $links]} {
    fail "hold paths to [dict size $seen] of [llength $links] scan links"
  }
  set worst_report [path_report [lindex $worst 1]]
  set rows [add_launch $rows]
  set rerouted 0
  foreach link $links {
    if {[dict get $link others]} {
      incr rerouted
    }
  }

  class_table "SCAN LINKS BY COMMON CLOCK POINT (shift, $corner, hold, ps)" $rows links "holdbuf"
  say "<0 and <$margin count links whose hold slack is below 0 and below the flow's hold margin. launch is the"
  say "launch clock latency, skew the capture latency minus the launch latency, data the delay from the launch"
  say "clock pin to SI (clock to QN and wire). holdbuf counts the hold buffers that the database had on the links."
  say "[llength $links] links in [dict size $chains] chains; $rerouted links pass through other buffers as well"

  say ""
  say "WORST SCAN LINK"
  foreach line $worst_report {
    say $line
  }
} else {
  # FUNCTIONAL HOLD PATHS BELOW THE MARGIN
  # Every endpoint whose hold slack is under the margin, scan inputs left
  # out. The capture clock pin is the last pin of the target clock path.
  set ends [find_timing_paths -path_delay min -endpoint_path_count 1 -group_path_count 1000000 \
    -unique_paths_to_endpoint -slack_max [expr {$margin - 0.001}]]
  set rows [dict create]
  set worst ""
  set scan_ends 0
  set no_start 0
  foreach end $ends {
    set endpoint_pin [get_property $end endpoint]
    set endpoint [get_full_name $endpoint_pin]
    if {[string match */SI $endpoint]} {
      incr scan_ends
      continue
    }
    set start [get_property $end startpoint]
    set class ""
    if {$start eq "NULL" || $start eq "" || ![finite [seconds_to_ps [$end slack]]]} {
      incr no_start
      continue
    }
    if {[get_property $start is_port]} {
      set class "input port"
    } elseif {![$end is_check]} {
      set class "output port"
    } else {
      set target [$end target_clk_path]
      if {$target eq "NULL" || $target eq ""} {
        fail "no capture clock path for $endpoint"
      }
      set class [common_class [launch_clock_pin $start] [get_full_name [$target pin]]]
    }
    set figures [hold_figures $end]
    dict set figures holds [expr {[dict exists $pin_holds $endpoint] ? [dict get $pin_holds $endpoint] : 0}]
    dict set pin_holds $endpoint 0
    dict lappend rows $class $figures
    if {$worst eq "" || [dict get $figures slack] < [lindex $worst 0]} {
      set worst [list [dict get $figures slack] $end]
    }
  }
  if {![llength $ends]} {
    fail "no hold path below the margin of $margin ps"
  }
  set worst_report [path_report [lindex $worst 1]]
  set rows [add_launch $rows]
  set elsewhere 0
  foreach {pin count} $pin_holds {
    incr elsewhere $count
  }

  class_table "FUNCTIONAL HOLD ENDPOINTS BELOW THE MARGIN BY COMMON CLOCK POINT (func, $corner, ps)" \
    $rows ends "holdbuf"
  say "One path per endpoint with hold slack under $margin ps, scan inputs ($scan_ends endpoints) left out,"
  say "and $no_start paths without a start point or a finite slack left out."
  say "holdbuf counts the hold buffers that the database had behind those endpoints, a shared buffer once for"
  say "every endpoint behind it; $elsewhere more stand behind endpoints that meet the margin without them."

  say ""
  say "WORST FUNCTIONAL HOLD PATH"
  foreach line $worst_report {
    say $line
  }
}

close $report
