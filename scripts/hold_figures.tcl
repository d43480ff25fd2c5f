set script_name hold_figures
source [file join [file dirname [info script]] tree_procs.tcl]

set step [setting HOLD_STEP]
if {$step ni {stage buffers kit_start summary}} {
  fail "unknown step $step, expected stage, buffers, kit_start or summary"
}
set out [setting HOLD_OUT]

# Endpoints under this hold slack (ps) at any stage get a fall figure.
set selection_limit 30

# DATA FILES
# Every line is a Tcl dict. A file opens with a header and closes with an
# end line that counts the rows, so a cut file is caught.
proc write_data {name header rows} {
  set handle [open [file join $::out $name.dat] w]
  puts $handle [dict replace $header type header]
  foreach row $rows {
    puts $handle [dict replace $row type row]
  }
  puts $handle [dict create type end rows [llength $rows]]
  close $handle
}

proc read_data {path keys} {
  set stream [open [need_file $path]]
  set header ""
  set rows {}
  set ended 0
  set line_number 0
  while {[gets $stream line] >= 0} {
    incr line_number
    if {$ended || [catch {dict size $line}] || ![dict exists $line type]} {
      fail "$path line $line_number cannot be parsed: '[string range $line 0 80]'"
    }
    switch [dict get $line type] {
      header {
        set header $line
      }
      row {
        foreach key $keys {
          if {![dict exists $line $key]} {
            fail "$path line $line_number has no $key"
          }
        }
        lappend rows $line
      }
      end {
        if {[dict get $line rows] != [llength $rows]} {
          fail "$path ends after [llength $rows] rows, [dict get $line rows] written"
        }
        set ended 1
      }
      default {
        fail "$path line $line_number cannot be parsed: '[string range $line 0 80]'"
      }
    }
  }
  close $stream
  if {$header eq "" || !$ended} {
    fail "$path has no header or no end line"
  }
  return [list $header $rows]
}

# SUMMARY
# Reads the data files of one run, and of the frozen run for an ECO, and
# writes the report.
if {$step eq "summary"} {
  set margin [setting HOLD_SLACK_MARGIN]
  if {![string is double -strict $margin]} {
    fail "HOLD_SLACK_MARGIN is '$margin', not a number"
  }
  set thresholds [list 0 10 $margin]
  set stages [setting HOLD_STAGES]
  set final [lindex $stages end]
  set earlier [lrange $stages 0 end-1]
  if {$final ne "final" || ![llength $earlier]} {
    fail "HOLD_STAGES is '$stages', expected earlier stages and then final"
  }
  set report [open [setting HOLD_REPORT] w]

  set class_order [clock_class_order]
  lappend class_order "input port" "output port" "no common clock point"

  proc short_class {class} {
    return [string map {" " _} $class]
  }

  proc ordered_classes {classes} {
    set known [lmap class $::class_order {if {$class ni $classes} continue; set class}]
    return [concat $known [lsort [lmap class $classes {if {$class in $::class_order} continue; set class}]]]
  }

  proc percentile {sorted fraction} {
    set index [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
    return [lindex $sorted $index]
  }

  proc below {values limit} {
    return [llength [lmap value $values {if {$value >= $limit} continue; set value}]]
  }

  proc column_mean {rows key} {
    set values [lmap row $rows {
      set value [dict get $row $key]
      if {$value eq ""} continue
      set value
    }]
    return [expr {[llength $values] ? [ps [mean $values]] : "-"}]
  }

  # STAGE VIEWS
  set row_keys {endpoint slack start launch_pin capture_pin class launch capture arrival skew data cells}
  set views [dict create]
  foreach stage $stages {
    lassign [read_data [file join $out $stage.dat] $row_keys] header rows
    dict set headers $stage $header
    set table [dict create]
    foreach row $rows {
      dict set table [dict get $row endpoint] $row
    }
    dict set views $stage $table
  }

  say "hold figures of [setting HOLD_RUN], mode func, corner FF, scan inputs (SI) left out"
  foreach stage $stages {
    set header [dict get $headers $stage]
    say [format "%-6s %s, %s, worst hold of any endpoint %s ps" $stage [dict get $header odb] \
      [dict get $header parasitics] [dict get $header worst]]
  }

  # Every endpoint of any view must be in every other.
  set endpoints [dict create]
  foreach stage $stages {
    foreach endpoint [dict keys [dict get $views $stage]] {
      dict set endpoints $endpoint 1
    }
  }
  foreach stage $stages {
    set missing [lmap endpoint [dict keys $endpoints] {
      if {[dict exists $views $stage $endpoint]} continue
      set endpoint
    }]
    if {[llength $missing]} {
      fail "[llength $missing] functional endpoints have no hold path at stage $stage, such as [lindex $missing 0]"
    }
  }

  # A data path changes when a cell is added or removed on it; a path with
  # the same cells and other masters is counted as resized.
  proc path_change {from to} {
    set from_cells [lmap cell $from {lindex $cell 0}]
    set to_cells [lmap cell $to {lindex $cell 0}]
    if {$from_cells ne $to_cells} {
      return changed
    }
    return [expr {$from eq $to ? "same" : "resized"}]
  }

  set selected {}
  foreach endpoint [dict keys $endpoints] {
    set low 0
    foreach stage $stages {
      if {[dict get $views $stage $endpoint slack] < $selection_limit} {
        set low 1
      }
    }
    if {!$low} continue
    set final_row [dict get $views $final $endpoint]
    set entry [dict create endpoint $endpoint class [dict get $final_row class] start [dict get $final_row start] \
      final [dict get $final_row slack]]
    foreach stage $earlier {
      set row [dict get $views $stage $endpoint]
      dict set entry slack_$stage [dict get $row slack]
      dict set entry fall_$stage [expr {[dict get $row slack] - [dict get $final_row slack]}]
      dict set entry change_$stage [path_change [dict get $row cells] [dict get $final_row cells]]
    }
    lappend selected $entry
  }
  if {![llength $selected]} {
    fail "no functional endpoint under $selection_limit ps at any stage"
  }

  # HOLD FALL BY ENDPOINT
  say ""
  say "HOLD FALL BY ENDPOINT (func, FF, ps, fall = stage slack - final slack)"
  say "[llength $selected] of [dict size $endpoints] functional endpoints are under $selection_limit ps at one stage at least."
  foreach stage $earlier {
    set counts [dict create same 0 resized 0 changed 0]
    foreach entry $selected {
      dict incr counts [dict get $entry change_$stage]
    }
    say [format "data path from %s to %s: %d unchanged, %d resized only, %d with a cell added or removed" \
      $stage $final [dict get $counts same] [dict get $counts resized] [dict get $counts changed]]
  }
  say "unchanged counts the resized paths as well; the class is that of the worst path on the final layout."
  say [format "%-34s %-5s %-9s %6s %7s %7s %7s %7s %7s" class from paths count mean p50 p90 p99 max]
  set classes [ordered_classes [lsort -unique [lmap entry $selected {dict get $entry class}]]]
  foreach class [concat [list all] $classes] {
    foreach stage $earlier {
      foreach subset {all unchanged} {
        set falls [lmap entry $selected {
          if {$class ne "all" && [dict get $entry class] ne $class} continue
          if {$subset eq "unchanged" && [dict get $entry change_$stage] eq "changed"} continue
          dict get $entry fall_$stage
        }]
        if {![llength $falls]} {
          say [format "%-34s %-5s %-9s %6d" [class_label $class] $stage $subset 0]
          continue
        }
        set sorted [lsort -real $falls]
        say [format "%-34s %-5s %-9s %6d %7s %7s %7s %7s %7s" [class_label $class] $stage $subset [llength $falls] \
          [ps [mean $falls]] [ps [percentile $sorted 0.5]] [ps [percentile $sorted 0.9]] \
          [ps [percentile $sorted 0.99]] [ps [lindex $sorted end]]]
      }
    }
  }

  say ""
  say "LARGEST HOLD FALLS (20, by the larger fall of the earlier stages, ps)"
  say "path: one letter a stage, c for a cell added or removed since it, r for resized only, - unchanged"
  say [format "%s %7s %s %6s %-14s %s" [join [lmap stage $earlier {format %7s $stage}] " "] final \
    [join [lmap stage $earlier {format %7s "fall_$stage"}] " "] path class "start -> end"]
  set ranked [lsort -real -decreasing -index 1 [lmap entry $selected {
    list $entry [tcl::mathfunc::max {*}[lmap stage $earlier {dict get $entry fall_$stage}]]
  }]]
  foreach item [lrange $ranked 0 19] {
    set entry [lindex $item 0]
    set flags [join [lmap stage $earlier {
      string map {changed c resized r same -} [dict get $entry change_$stage]
    }] ""]
    say [format "%s %7s %s %6s %-14s %s -> %s" \
      [join [lmap stage $earlier {format %7s [ps [dict get $entry slack_$stage]]}] " "] [ps [dict get $entry final]] \
      [join [lmap stage $earlier {format %7s [ps [dict get $entry fall_$stage]]}] " "] $flags \
      [short_class [dict get $entry class]] \
      [dict get $entry start] [dict get $entry endpoint]]
  }

  set handle [open [file join $out hold_falls.txt] w]
  puts $handle [join [concat endpoint start class final [lmap stage $earlier {list slack_$stage fall_$stage change_$stage}]] "\t"]
  foreach entry [lsort -real -decreasing -index 1 [lmap entry $selected {list $entry [dict get $entry final]}]] {
    set entry [lindex $entry 0]
    puts $handle [join [concat [list [dict get $entry endpoint] [dict get $entry start] [dict get $entry class] \
      [ps [dict get $entry final]]] [concat {*}[lmap stage $earlier {list [ps [dict get $entry slack_$stage]] \
      [ps [dict get $entry fall_$stage]] [dict get $entry change_$stage]}]]] "\t"]
  }
  close $handle

  # FUNCTIONAL HOLD BUFFERS BY COMMON POINT
  proc read_buffers {path} {
    lassign [read_data $path {item}] header rows
    set buffers {}
    set ends {}
    foreach row $rows {
      switch [dict get $row item] {
        buffer {
          foreach key {name master kind} {
            if {![dict exists $row $key]} {
              fail "$path has a buffer row without its $key"
            }
          }
          if {[dict get $row kind] in {functional both}} {
            foreach key {endpoints slack class start endpoint} {
              if {![dict exists $row $key]} {
                fail "$path has a functional buffer row without its $key"
              }
            }
          }
          lappend buffers $row
        }
        endpoint {
          foreach key [concat $::row_keys with] {
            if {![dict exists $row $key]} {
              fail "$path has an endpoint row without its $key"
            }
          }
          lappend ends $row
        }
        default {
          fail "$path has a row of unknown item [dict get $row item]"
        }
      }
    }
    return [list $header $buffers $ends]
  }

  lassign [read_buffers [file join $out buffers.dat]] header buffers ends
  set kinds [dict create shift 0 functional 0 both 0 open 0]
  foreach row $buffers {
    dict incr kinds [dict get $row kind]
  }
  set functional [lmap row $buffers {if {[dict get $row kind] ni {functional both}} continue; set row}]
  say ""
  say "FUNCTIONAL HOLD BUFFERS BY COMMON POINT (func, FF, ps)"
  say "database [dict get $header odb], [dict get $header parasitics]"
  say [format "hold buffers %d: shift %d, functional %d, both %d, feeding no pin %d" [llength $buffers] \
    [dict get $kinds shift] [dict get $kinds functional] [dict get $kinds both] [dict get $kinds open]]
  say "A buffer's class is that of the worst hold path through it to a functional endpoint in its fanout."
  say [format "%-34s %8s %8s %8s %8s" class buffers endpoints mean worst]
  set buffer_classes [ordered_classes [lsort -unique [lmap row $functional {dict get $row class}]]]
  foreach class $buffer_classes {
    set rows [lmap row $functional {if {[dict get $row class] ne $class} continue; set row}]
    set slacks [lmap row $rows {if {[dict get $row slack] eq ""} continue; dict get $row slack}]
    say [format "%-34s %8d %8d %8s %8s" [class_label $class] [llength $rows] \
      [tcl::mathop::+ 0 {*}[lmap row $rows {llength [dict get $row endpoints]}]] \
      [expr {[llength $slacks] ? [ps [mean $slacks]] : "-"}] \
      [expr {[llength $slacks] ? [ps [tcl::mathfunc::min {*}$slacks]] : "-"}]]
  }
  say "mean and worst are the slack of that path with every hold buffer in place. An endpoint behind several"
  say "buffers counts once for each. A scan enable buffer reaches flip-flop SE pins alone, which are constant"
  say "in func mode, so it has no path there."

  say ""
  say "ENDPOINTS BEHIND FUNCTIONAL HOLD BUFFERS, EVERY HOLD BUFFER TAKEN OUT (func, FF, ps)"
  say [format "hold buffers removed %d, worst hold of any endpoint then %s ps" [dict get $header removed] \
    [dict get $header worst_without]]
  say [format "%-34s %6s %6s %6s %6s %8s %8s %8s %8s %8s" class ends "<[lindex $thresholds 0]" \
    "<[lindex $thresholds 1]" "<[lindex $thresholds 2]" mean worst skew data with]
  foreach class [ordered_classes [lsort -unique [lmap row $ends {dict get $row class}]]] {
    set rows [lmap row $ends {if {[dict get $row class] ne $class} continue; set row}]
    set slacks [lmap row $rows {dict get $row slack}]
    say [format "%-34s %6d %6d %6d %6d %8s %8s %8s %8s %8s" [class_label $class] [llength $rows] \
      [below $slacks [lindex $thresholds 0]] [below $slacks [lindex $thresholds 1]] [below $slacks [lindex $thresholds 2]] \
      [ps [mean $slacks]] [ps [tcl::mathfunc::min {*}$slacks]] [column_mean $rows skew] [column_mean $rows data] \
      [column_mean $rows with]]
  }
  set slacks [lmap row $ends {dict get $row slack}]
  say [format "%-34s %6d %6d %6d %6d %8s %8s %8s %8s %8s" all [llength $ends] [below $slacks [lindex $thresholds 0]] \
    [below $slacks [lindex $thresholds 1]] [below $slacks [lindex $thresholds 2]] [ps [mean $slacks]] \
    [ps [tcl::mathfunc::min {*}$slacks]] [column_mean $ends skew] [column_mean $ends data] [column_mean $ends with]]
  say "The class is that of each endpoint's worst path without the buffers. skew is the capture latency minus"
  say "the launch latency, data the delay from the launch clock pin to the endpoint, with the slack with every"
  say "hold buffer in place."

  # HOLD BUFFERS ADDED BY THE ECO
  # The ECO's buffers are those that the frozen run's database does not
  # have by name. Each one's worst path in the flow view (scan_en free, as
  # the ECO's repair times it) ends at an endpoint, which is followed from
  # the frozen run's extracted layout through the ECO's starting views. The
  # first view that takes it under the ECO's margin is named as the cause.
  if {[info exists ::env(HOLD_FROZEN_OUT)] && $::env(HOLD_FROZEN_OUT) ne ""} {
    set frozen_out $::env(HOLD_FROZEN_OUT)
    set kit_margin [setting HOLD_KIT_MARGIN]
    if {![string is double -strict $kit_margin]} {
      fail "HOLD_KIT_MARGIN is '$kit_margin', not a number"
    }
    lassign [read_buffers [file join $frozen_out buffers.dat]] frozen_header frozen_buffers frozen_ends
    set frozen_names [dict create]
    foreach row $frozen_buffers {
      dict set frozen_names [dict get $row name] 1
    }
    set kit_names [dict create]
    foreach row $buffers {
      dict set kit_names [dict get $row name] 1
      foreach key {flow_slack flow_class flow_endpoint} {
        if {![dict exists $row $key]} {
          fail "buffer [dict get $row name] has no $key"
        }
      }
    }
    set gone [lmap name [dict keys $frozen_names] {if {[dict exists $kit_names $name]} continue; set name}]
    set added [lmap row $buffers {if {[dict exists $frozen_names [dict get $row name]]} continue; set row}]

    set checks [list frozen_final [file join $frozen_out final_flow.dat] \
      frozen_estimate [file join $out frozen_estimate.dat] kit_start [file join $out kit_start.dat] \
      kit_swap [file join $out kit_swap.dat] eco_final [file join $out final_flow.dat]]
    set labels [dict create frozen_final "frozen run, extracted" \
      frozen_estimate "frozen run, placement estimate at the old layer RC" \
      kit_start "frozen run, placement estimate at the new layer RC" \
      kit_swap "the same with the banned flip-flops swapped and legalised" \
      eco_final "this run, extracted"]
    set check_views [dict create]
    say ""
    say "HOLD BUFFERS ADDED BY THE ECO (in this run's database and not in the frozen run's, by name)"
    say "views at FF with scan_en free and the scan inputs in:"
    foreach {check path} $checks {
      lassign [read_data $path $row_keys] check_header rows
      set table [dict create]
      foreach row $rows {
        dict set table [dict get $row endpoint] $row
      }
      dict set check_views $check $table
      say [format "%-16s %s, worst hold of any endpoint %s ps%s" $check [dict get $labels $check] \
        [dict get $check_header worst] \
        [expr {[dict exists $check_header swapped] ? ", [dict get $check_header swapped] cells swapped" : ""}]]
    }
    set added_kinds [dict create shift 0 functional 0 both 0 open 0]
    foreach row $added {
      dict incr added_kinds [dict get $row kind]
    }
    say [format "%d added (shift %d, functional %d, both %d) and %d gone. The cause is the first view that puts" \
      [llength $added] [dict get $added_kinds shift] [dict get $added_kinds functional] [dict get $added_kinds both] \
      [llength $gone]]
    say "the endpoint of the buffer's worst path under the ECO's hold margin of $kit_margin ps, none where no view does."

    set order {frozen_final frozen_estimate kit_start kit_swap}
    set causes [dict create frozen_final "under on the frozen layout" frozen_estimate "estimate at the old RC" \
      kit_start "new capacitance" kit_swap "flip-flop swap" none "none of these"]
    set tally [dict create]
    set lines {}
    foreach row $added {
      set endpoint [dict get $row flow_endpoint]
      set slacks {}
      set cause none
      foreach check [concat $order eco_final] {
        if {![dict exists $check_views $check $endpoint]} {
          fail "endpoint $endpoint of [dict get $row name] has no hold path in view $check"
        }
        set slack [dict get $check_views $check $endpoint slack]
        lappend slacks $slack
        if {$check in $order && $cause eq "none" && $slack < $kit_margin} {
          set cause $check
        }
      }
      set class [expr {[dict exists $row class] ? [dict get $row class] : "shift"}]
      dict incr tally [list $class $cause]
      lappend lines [format "%-12s %-10s %-20s %-20s %s  %s" [dict get $row name] [dict get $row kind] \
        [short_class $class] [short_class [dict get $row flow_class]] \
        [join [lmap slack $slacks {format %6s [ps $slack]}] " "] $endpoint]
    }
    say [format "%-34s %-28s %6s" class cause buffers]
    foreach key [lsort [dict keys $tally]] {
      lassign $key class cause
      say [format "%-34s %-28s %6d" [class_label $class] [dict get $causes $cause] [dict get $tally $key]]
    }
    set handle [open [file join $out eco_hold_buffers.txt] w]
    puts $handle "Slack (ps, FF, scan_en free) of the endpoint of each added buffer's worst path in the flow view."
    puts $handle [format "%-12s %-10s %-20s %-20s %s  %s" buffer kind class "class (flow view)" \
      [join [lmap check [concat $order eco_final] {format %6s [string range $check 0 5]}] " "] endpoint]
    foreach line $lines {
      puts $handle $line
    }
    close $handle
    say "Every added buffer with its endpoint's slack in each view is in [file join $out eco_hold_buffers.txt]."
  }

  close $report
  exit 0
}

# LIBRARIES AND DATABASE
foreach lib [setting FF_LIB_FILES] {
  read_liberty [need_file $lib]
}
read_db [need_file [setting HOLD_ODB]]
set block [ord::get_db_block]

# CLOCK TREES
# Each clock port's tree is walked through buffers, inverters and clock
# gates. Every input pin on a tree net records its driver, the clock pins
# of the gates as well, so that a clock gating check has a common point too.
trace_clock_ports {clk_core clk_cfg} 1
if {![dict size $parent]} {
  fail "the clock trees hold no cell"
}

# HOLD PATHS
# One worst hold path per functional endpoint; scan inputs (SI) are left
# out. The data path is kept as its cells and masters from the launching
# cell to the endpoint. The launch clock pin's arrival is read only once
# every path has been taken, because a pin query can update the search and
# drop the path objects.
proc seconds_to_ps {value} {
  return [sta::time_sta_ui $value]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e9}]
}

proc path_row {end} {
  set endpoint [get_full_name [$end pin]]
  set start [get_full_name [get_property $end startpoint]]
  set pins [lreverse [[$end path] pins]]
  set names [lmap pin $pins {get_full_name $pin}]
  set at [lsearch -exact $names $start]
  if {$at < 0} {
    fail "start point $start is not on the hold path to $endpoint"
  }
  set cells {}
  foreach pin [lrange $pins $at end] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    set entry [list [$inst getName] [[$inst getMaster] getName]]
    if {[lindex $cells end] ne $entry} {
      lappend cells $entry
    }
  }

  set launch_pin ""
  set start_iterm [sta::sta_to_db_pin [lindex $pins $at]]
  if {$start_iterm ne "NULL"} {
    if {$at < 1} {
      fail "no clock pin ahead of start point $start"
    }
    set clock_iterm [sta::sta_to_db_pin [lindex $pins [expr {$at - 1}]]]
    if {$clock_iterm eq "NULL" || [$clock_iterm getInst] ne [$start_iterm getInst]} {
      fail "[lindex $names [expr {$at - 1}]] ahead of $start is not a pin of its cell"
    }
    set launch_pin [lindex $names [expr {$at - 1}]]
  }

  set capture_pin ""
  set capture ""
  if {[$end is_check]} {
    set target [$end target_clk_path]
    if {$target eq "NULL" || $target eq ""} {
      fail "no capture clock path for $endpoint"
    }
    set capture_pin [get_full_name [$target pin]]
    set capture [seconds_to_ps [$end target_clk_delay]]
  }

  if {$launch_pin eq ""} {
    set class "input port"
  } elseif {$capture_pin eq ""} {
    set class "output port"
  } else {
    set class [common_class $launch_pin $capture_pin]
  }
  return [dict create endpoint $endpoint slack [seconds_to_ps [$end slack]] start $start \
    launch_pin $launch_pin capture_pin $capture_pin class $class capture $capture \
    arrival [seconds_to_ps [$end data_arrival_time]] cells $cells]
}

# The launch latency, skew (capture latency minus launch latency) and data
# delay (arrival minus launch latency) of each row.
proc add_launch {rows} {
  return [lmap row $rows {
    set launch ""
    set skew ""
    set data ""
    set pin [dict get $row launch_pin]
    if {$pin ne ""} {
      set launch [get_property [get_pins $pin] arrival_min_rise]
      if {![finite $launch]} {
        fail "no early clock arrival at $pin"
      }
      set data [expr {[dict get $row arrival] - $launch}]
      if {[dict get $row capture] ne ""} {
        set skew [expr {[dict get $row capture] - $launch}]
      }
    }
    dict replace $row launch $launch skew $skew data $data
  }]
}

# The func view holds scan_en at 0 and leaves the scan inputs out, as the
# sign-off's func mode and the figures do. The flow view leaves scan_en free
# and keeps every endpoint, as the flow's and the ECO's hold repair see it.
proc hold_rows {view} {
  set ends [find_timing_paths -path_delay min -endpoint_path_count 1 -group_path_count 10000000 \
    -unique_paths_to_endpoint]
  set rows {}
  set seen [dict create]
  foreach end $ends {
    set endpoint [get_full_name [$end pin]]
    if {$view eq "func" && [string match */SI $endpoint]} continue
    if {![finite [seconds_to_ps [$end slack]]]} {
      fail "hold path to $endpoint without a finite slack"
    }
    if {[dict exists $seen $endpoint]} {
      fail "two hold paths to $endpoint"
    }
    dict set seen $endpoint 1
    lappend rows [path_row $end]
  }
  if {![llength $rows]} {
    fail "no hold path in the $view view of [setting HOLD_ODB]"
  }
  return [add_launch $rows]
}

proc read_constraints {} {
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  source [need_file [setting HOLD_SDC]]
  set_propagated_clock [all_clocks]
}

proc set_view {view} {
  if {$view eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
  } else {
    unset_case_analysis [get_ports scan_en]
  }
}

proc view_header {view parasitics mode} {
  return [dict create view $view odb [setting HOLD_ODB] parasitics $parasitics corner FF mode $mode \
    worst [ps [seconds_to_ps [sta::worst_slack_cmd min]]]]
}

# STAGE TIMING
if {$step eq "stage"} {
  set stage [setting HOLD_STAGE]
  switch $stage {
    cts {
      source [need_file [setting SET_RC_TCL]]
      set_wire_rc -clock -layer M5
      estimate_parasitics -placement
      set parasitics "placement estimate, clock wires at M5 values"
    }
    grt {
      source [need_file [setting SET_RC_TCL]]
      if {![grt::have_routes]} {
        read_guides [need_file [setting HOLD_GUIDES]]
        if {![grt::have_routes]} {
          fail "no global routes in the database nor in $::env(HOLD_GUIDES)"
        }
      }
      estimate_parasitics -global_routing
      set parasitics "global routing estimate"
    }
    eco {
      # As the kit-update ECO's repair timed it: placement estimates at the
      # new layer RC, clock wires included.
      source [need_file [setting SET_RC_TCL]]
      estimate_parasitics -placement
      set parasitics "placement estimate, [setting SET_RC_TCL]"
    }
    final {
      read_spef [need_file [setting HOLD_SPEF]]
      set parasitics "extracted, $::env(HOLD_SPEF)"
    }
    default {
      fail "unknown stage $stage, expected cts, grt, eco or final"
    }
  }
  read_constraints
  set rows [hold_rows func]
  write_data $stage [view_header $stage $parasitics func] $rows
  puts "hold_figures: $stage, [llength $rows] functional endpoints, worst [ps [seconds_to_ps [sta::worst_slack_cmd min]]] ps"
  if {$stage eq "final"} {
    set_view flow
    write_data final_flow [view_header final_flow $parasitics "func, scan_en free"] [hold_rows flow]
  }
  exit 0
}

# FROZEN DESIGN AT THE KIT UPDATE
# The frozen final database as the ECO's repair sees it, on placement
# estimates with scan_en free: first at the old and then at the new layer
# RC, and then with the banned flip-flops swapped and legalised as the ECO
# does. Each view shows which step took an endpoint under the ECO's margin.
if {$step eq "kit_start"} {
  read_constraints
  set_view flow
  source [need_file [setting HOLD_FROZEN_SET_RC]]
  estimate_parasitics -placement
  set mode "func, scan_en free"
  write_data frozen_estimate [view_header frozen_estimate "placement estimate, $::env(HOLD_FROZEN_SET_RC)" $mode] \
    [hold_rows flow]

  source [need_file [setting SET_RC_TCL]]
  estimate_parasitics -placement
  write_data kit_start [view_header kit_start "placement estimate, $::env(SET_RC_TCL)" $mode] [hold_rows flow]

  # Fillers go first, as in the ECO, or the legaliser finds no room.
  set ::env(KIT_BANNED) [need_file [setting HOLD_KIT_BANNED]]
  source [file join [file dirname [info script]] .. flow eco_procs.tcl]
  source [file join [file dirname [info script]] .. flow kit_eco_procs.tcl]
  remove_fillers
  set start_insts [dict create]
  foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![is_banned $name]} continue
    set twin [legal_twin $name]
    if {$twin eq ""} {
      fail "banned cell $name of [$inst getName] has no legal twin"
    }
    $inst swapMaster [$db findMaster $twin]
    incr swapped
  }
  if {!$swapped} {
    fail "no banned cell in [setting HOLD_ODB]"
  }
  legalise_changed $block $start_insts
  estimate_parasitics -placement
  write_data kit_swap [dict replace [view_header kit_swap "placement estimate, $::env(SET_RC_TCL)" $mode] \
    swapped $swapped] [hold_rows flow]
  exit 0
}

# HOLD BUFFERS
# Named and split as in the clock figures: a cell outside the clock trees
# named hold and a number, followed through further buffers and inverters
# to the pins it feeds. An SI pin of an SDFH flip-flop makes it a shift
# buffer, any other pin a functional one.
proc worst_through {name endpoints} {
  set ends [find_timing_paths -path_delay min -through [get_pins $name/A] -to $endpoints \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] != 1} {
    fail "no hold path through $name to the endpoints in its fanout"
  }
  return [path_row [lindex $ends 0]]
}

source [need_file [setting SET_RC_TCL]]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_constraints

set hold_buffers {}
foreach inst [$block getInsts] {
  if {[dict exists $parent [$inst getName]]} continue
  if {![regexp {^([a-z]+(?:_[a-z]+)*?)_?[0-9]+$} [$inst getName] -> prefix] || $prefix ne "hold"} continue
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    fail "hold buffer [$inst getName] is a [[$inst getMaster] getName]"
  }
  lappend hold_buffers $inst
}
if {![llength $hold_buffers]} {
  fail "no hold buffers in [setting HOLD_ODB]"
}

# In the func view the endpoints that a functional buffer serves are the
# functional endpoints in its fanout. A buffer that reaches flip-flop SE
# pins alone serves the scan enable, which is constant in func mode, so it
# gets a class of its own and no path.
set buffer_rows {}
set served [dict create]
foreach inst $hold_buffers {
  set name [$inst getName]
  set kind [fanout_kind [end_pins $inst]]
  set row [dict create item buffer name $name master [[$inst getMaster] getName] kind $kind]
  if {$kind in {functional both}} {
    set endpoints [lmap pin [get_fanout -from [get_pins $name/Y] -endpoints_only -flat] {
      if {[string match */SI [get_full_name $pin]]} continue
      set pin
    }]
    if {[llength $endpoints]} {
      set path [worst_through $name $endpoints]
      set names [lsort -unique [lmap pin $endpoints {get_full_name $pin}]]
      foreach pin_name $names {
        dict set served $pin_name 1
      }
      set row [dict replace $row endpoints $names slack [dict get $path slack] class [dict get $path class] \
        start [dict get $path start] endpoint [dict get $path endpoint]]
    } else {
      set constant [get_fanout -from [get_pins $name/Y] -endpoints_only -flat -trace_arcs all]
      set others [lmap pin $constant {if {[regsub {.*/} [get_full_name $pin] {}] eq "SE"} continue; set pin}]
      if {![llength $constant] || [llength $others]} {
        fail "functional hold buffer $name reaches no functional endpoint in func mode"
      }
      set row [dict replace $row endpoints [lsort [lmap pin $constant {get_full_name $pin}]] slack "" \
        class "scan enable" start scan_en endpoint ""]
    }
  }
  lappend buffer_rows $row
}

set with_buffers [dict create]
foreach row [hold_rows func] {
  dict set with_buffers [dict get $row endpoint] [dict get $row slack]
}
set header [view_header buffers "placement estimate, clock wires at M5 values" func]

# In the flow view every buffer, shift buffers and those on the scan
# enable included, gets the worst path through it to any endpoint.
set_view flow
set buffer_rows [lmap row $buffer_rows {
  set name [dict get $row name]
  set path [worst_through $name [get_fanout -from [get_pins $name/Y] -endpoints_only -flat]]
  dict replace $row flow_slack [dict get $path slack] flow_class [dict get $path class] \
    flow_endpoint [dict get $path endpoint]
}]
set_view func

# REMOVE THE HOLD BUFFERS
remove_hold_buffers $hold_buffers
estimate_parasitics -placement

set endpoint_rows {}
foreach row [hold_rows func] {
  set endpoint [dict get $row endpoint]
  if {![dict exists $served $endpoint]} continue
  if {![dict exists $with_buffers $endpoint]} {
    fail "no hold path to $endpoint with the buffers in place"
  }
  lappend endpoint_rows [dict replace $row item endpoint with [dict get $with_buffers $endpoint]]
  dict unset served $endpoint
}
if {[dict size $served]} {
  fail "no hold path to [dict size $served] endpoints behind hold buffers, such as [lindex [dict keys $served] 0]"
}
write_data buffers [dict replace $header removed [llength $hold_buffers] \
  worst_without [ps [seconds_to_ps [sta::worst_slack_cmd min]]]] [concat $buffer_rows $endpoint_rows]
puts "hold_figures: [llength $hold_buffers] hold buffers, [llength $endpoint_rows] functional endpoints behind them"
