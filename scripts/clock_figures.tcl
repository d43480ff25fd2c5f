set script_name clock_figures
source [file join [file dirname [info script]] tree_procs.tcl]

set stage [setting FIGURES_STAGE]
if {$stage ni {cts grt final power cts_power}} {
  fail "unknown stage $stage, expected cts, grt, final, power or cts_power"
}
set report [open [setting FIGURES_REPORT] w]
set clock_name clk_core
set delay_master [regsub {_ASAP7_75t_.*} [setting CLOCK_DELAY_BUFFER] {}]

# LIBRARIES, DATABASE AND CONSTRAINTS
# Power is judged at the typical corner, as the idle power ratio is; every
# other figure at the slow corner.
set corner [expr {$stage in {power cts_power} ? "TT" : "SS"}]
foreach lib [setting ${corner}_LIB_FILES] {
  read_liberty [need_file $lib]
}
read_db [need_file [setting FIGURES_ODB]]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source [need_file [setting FIGURES_SDC]]
set_propagated_clock [all_clocks]

# PARASITICS OF THE STAGE
switch $stage {
  cts - cts_power {
    source [need_file [setting SET_RC_TCL]]
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate, clock wires at M5 values as in the clock tree stage"
  }
  grt {
    source [need_file [setting SET_RC_TCL]]
    if {[grt::have_routes]} {
      set parasitics "global routing estimate on the routes stored in the database"
    } else {
      read_guides [need_file [setting FIGURES_GUIDES]]
      if {![grt::have_routes]} {
        fail "no global routes in the database nor in $::env(FIGURES_GUIDES)"
      }
      set parasitics "global routing estimate on the guides of $::env(FIGURES_GUIDES)"
    }
    estimate_parasitics -global_routing
  }
  default {
    read_spef [need_file [setting FIGURES_SPEF]]
    set parasitics "extracted, $::env(FIGURES_SPEF)"
  }
}

say "clock figures of [setting FIGURES_RUN], stage $stage"
say "database [setting FIGURES_ODB]"
say "corner $corner, mode func (scan_en at 0), parasitics: $parasitics"

# TREE WALK AND ROLES
set block [ord::get_db_block]
walk_clock_tree $clock_name
assign_tree_roles

# TREE CELLS BY ROLE
proc histogram {items} {
  set counts [dict create]
  foreach item $items {
    dict incr counts $item
  }
  set text {}
  foreach item [lsort [dict keys $counts]] {
    lappend text "$item [dict get $counts $item]"
  }
  return [join $text {, }]
}

say ""
say "TREE CELLS BY ROLE ($clock_name)"
say [format "%-22s %6s  %s" role cells masters]
foreach role $roles {
  set masters {}
  set prefixes {}
  dict for {name role_name} $role_of {
    if {$role_name eq $role} {
      lappend masters [dict get $cells $name master]
      lappend prefixes [regsub {_?[0-9]+(_[0-9]+)*(_.*)?$} $name {}]
    }
  }
  say [format "%-22s %6d  %s" [dict get $role_names $role] [llength $masters] [histogram $masters]]
  if {$role ne "gate" && [llength $prefixes]} {
    say [format "%-22s %6s  names %s" "" "" [histogram $prefixes]]
  }
}
say [format "%-22s %6d" "all tree cells" [dict size $cells]]

set flop_sinks 0
set memory_sinks 0
set levels 0
foreach sink $sinks {
  lassign $sink pin driver owner depth
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    incr memory_sinks
  } else {
    incr flop_sinks
  }
  set levels [expr {max($levels, $depth)}]
}
say "sinks [llength $sinks] ($flop_sinks flip-flop and $memory_sinks memory clock pins)"
say "other loads of tree nets [llength $other_loads][expr {[llength $other_loads] ? ": [join [lmap load [lrange $other_loads 0 4] {lindex $load 0}] {, }]" : ""}]"
say "tree levels from the port to a sink, most $levels"

# CLOCK NETWORK POWER
# The Clock group of report_power holds every cell whose outputs all lie in
# a clock network, which takes in the clk_cfg tree and cells without
# outputs too. The split adds up each role's instance power and then every
# other cell of the group, and the sum must match the group. A cell's
# switching power is that of the net it drives, wire and pins.
proc microwatts {value} {
  return [format %.3f [expr {$value * 1e6}]]
}

proc in_clock_group {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {![llength [get_property [sta_pin $iterm] clocks]]} {
      return 0
    }
  }
  return 1
}

if {$stage in {power cts_power}} {
  sta::redirect_string_begin
  read_vcd -scope [setting FIGURES_SCOPE] [need_file [setting FIGURES_ACTIVITY]]
  set annotation [string trim [sta::redirect_string_end]]
  if {![regexp {Annotated ([0-9]+) pin activities} $annotation -> annotated] || !$annotated} {
    fail "no activity annotated from $::env(FIGURES_ACTIVITY)"
  }
  sta::redirect_string_begin
  report_power -digits 6
  set text [sta::redirect_string_end]
  set group ""
  foreach line [split $text \n] {
    if {[regexp {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$} $line -> internal switching leakage total]} {
      set group [list $internal $switching $leakage $total]
    }
  }
  if {$group eq "" || ![string is double -strict [lindex $group 3]]} {
    fail "no Clock group in the power report"
  }

  set scene [sta::cmd_scene]
  set sums [dict create]
  set counts [dict create]
  dict for {name cell} $cells {
    set role [dict get $role_of $name]
    if {![in_clock_group [dict get $cell inst]]} {
      set role "$role outside"
    }
    dict incr counts $role
    set sum [expr {[dict exists $sums $role] ? [dict get $sums $role] : {0 0 0 0}}]
    dict set sums $role [lmap old $sum new [sta::instance_power [get_cells $name] $scene] {expr {$old + $new}}]
  }
  set other_masters {}
  set other_power {0 0 0 0}
  foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]] || ![in_clock_group $inst]} continue
    set sta_inst [get_cells [$inst getName]]
    if {[get_property $sta_inst liberty_cell] eq ""} continue
    lappend other_masters [regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] {}]
    set other_power [lmap old $other_power new [sta::instance_power $sta_inst $scene] {expr {$old + $new}}]
  }

  say ""
  say "CLOCK NETWORK POWER (workload activity, $corner, uW)"
  say "activity [setting FIGURES_ACTIVITY], scope $::env(FIGURES_SCOPE), $annotated pins annotated"
  say [format "%-36s %6s %10s %10s %10s %10s %7s" part cells internal switching leakage total share]
  set split_total 0.0
  foreach role [concat $roles [lmap role $roles {string cat $role " outside"}]] {
    if {![dict exists $sums $role]} continue
    lassign [dict get $sums $role] internal switching leakage total
    set label [dict get $role_names [lindex $role 0]]
    if {[llength $role] > 1} {
      set label "$label, not in the group"
    } else {
      set split_total [expr {$split_total + $total}]
    }
    say [format "%-36s %6d %10s %10s %10s %10s %6.1f%%" $label [dict get $counts $role] [microwatts $internal] \
      [microwatts $switching] [microwatts $leakage] [microwatts $total] [expr {100.0 * $total / [lindex $group 3]}]]
  }
  lassign $other_power internal switching leakage total
  set split_total [expr {$split_total + $total}]
  say [format "%-36s %6d %10s %10s %10s %10s %6.1f%%" "other cells of the Clock group" [llength $other_masters] \
    [microwatts $internal] [microwatts $switching] [microwatts $leakage] [microwatts $total] \
    [expr {100.0 * $total / [lindex $group 3]}]]
  say "  [histogram $other_masters]"
  lassign $group internal switching leakage total
  say [format "%-36s %6s %10s %10s %10s %10s" "Clock group of report_power" "" [microwatts $internal] \
    [microwatts $switching] [microwatts $leakage] [microwatts $total]]
  if {abs($split_total - $total) > 1e-4 * $total} {
    fail [format "the split adds up to %s uW against the Clock group's %s uW" [microwatts $split_total] [microwatts $total]]
  }

  # The leaf drivers' switching power is shared out over their nets in
  # proportion to capacitance: sink clock pins, other pins and wire.
  set shares [dict create flop 0.0 memory 0.0 pins 0.0 wire 0.0]
  set leaf_switching 0.0
  dict for {name role} $role_of {
    if {$role ne "leaf"} continue
    set switching [lindex [sta::instance_power [get_cells $name] $scene] 1]
    set leaf_switching [expr {$leaf_switching + $switching}]
    set net [get_nets [[dict get $cells $name out] getName]]
    set total_cap [sta::Net_capacitance $net $scene max]
    set pin_cap [sta::Net_pin_capacitance $net $scene max]
    set flop_cap 0.0
    set memory_cap 0.0
    foreach sink $sinks {
      lassign $sink pin driver
      if {$driver ne $name} continue
      set cap [get_property [$pin liberty_port] capacitance]
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        set memory_cap [expr {$memory_cap + $cap}]
      } else {
        set flop_cap [expr {$flop_cap + $cap}]
      }
    }
    set pin_scale [expr {[sta::capacitance_ui_sta 1.0]}]
    set flop_cap [expr {$flop_cap * $pin_scale}]
    set memory_cap [expr {$memory_cap * $pin_scale}]
    if {$total_cap <= 0.0} {
      fail "leaf net [get_full_name $net] has no capacitance"
    }
    dict set shares flop [expr {[dict get $shares flop] + $switching * $flop_cap / $total_cap}]
    dict set shares memory [expr {[dict get $shares memory] + $switching * $memory_cap / $total_cap}]
    dict set shares pins [expr {[dict get $shares pins] + $switching * ($pin_cap - $flop_cap - $memory_cap) / $total_cap}]
    dict set shares wire [expr {[dict get $shares wire] + $switching * ($total_cap - $pin_cap) / $total_cap}]
  }
  if {$leaf_switching <= 0.0} {
    fail "the leaf drivers carry no switching power"
  }
  say ""
  say "LEAF NET SWITCHING BY LOAD (uW, switching power of the leaf drivers)"
  foreach {key label} {flop "flip-flop clock pins" memory "memory clock pins" pins "other pins" wire "wire"} {
    say [format "%-36s %10s %6.1f%%" $label [microwatts [dict get $shares $key]] \
      [expr {100.0 * [dict get $shares $key] / $leaf_switching}]]
  }
  say [format "%-36s %10s" "leaf drivers' switching" [microwatts $leaf_switching]]
  say "The flip-flops' own internal clock pin power is in the Sequential group and not counted here."
  close $report
  exit 0
}

# LATENCY PER SUBTREE
# Late rising arrival at every sink clock pin, grouped by the nearest clock
# gate above the sink.
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

set arrivals [dict create]
foreach sink $sinks {
  lassign $sink pin driver owner depth
  dict lappend arrivals $owner [arrival $pin]
}
say ""
say "LATENCY PER SUBTREE ($clock_name, late rise at the sink clock pins, ps)"
say [format "%-40s %8s %6s %8s %8s %8s" subtree "gate CLK" sinks min mean max]
set owners [lsort [dict keys $arrivals]]
if {"free" in $owners} {
  set owners [linsert [lsearch -all -inline -not -exact $owners free] 0 free]
}
set every {}
foreach owner $owners {
  set times [dict get $arrivals $owner]
  lappend every {*}$times
  if {$owner eq "free"} {
    set label "free-running"
    set gate_time "-"
  } else {
    set label [string map {\\ {}} $owner]
    set gate_time [ps [arrival [get_pins $owner/CLK]]]
  }
  say [format "%-40s %8s %6d %8s %8s %8s" $label $gate_time [llength $times] \
    [ps [tcl::mathfunc::min {*}$times]] [ps [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] \
    [ps [tcl::mathfunc::max {*}$times]]]
}
foreach owner [dict keys $cells] {
  if {[is_gate_master [dict get $cells $owner master]] && ![dict exists $arrivals $owner]} {
    say "clock gate $owner drives no sink"
  }
}
set early [tcl::mathfunc::min {*}$every]
set late [tcl::mathfunc::max {*}$every]
say [format "all sinks: %d, min %s, max %s, skew %s ps" [llength $every] [ps $early] [ps $late] [ps [expr {$late - $early}]]]

# The project's clock report counts register clock pins alone, which leaves
# out the memory write clocks, so its skew is given as well.
set registers {}
foreach sink $sinks {
  set pin [lindex $sink 0]
  if {[get_property $pin is_register_clock]} {
    lappend registers [arrival $pin]
  }
}
set early [tcl::mathfunc::min {*}$registers]
set late [tcl::mathfunc::max {*}$registers]
say [format "register clock pins only: %d, min %s, max %s, skew %s ps" [llength $registers] [ps $early] [ps $late] \
  [ps [expr {$late - $early}]]]

# WORST SETUP PATHS
# Slack, capture latency and data arrival come from the path objects. The
# launch latency and the clock reconvergence pessimism, which the path
# objects do not give, are read from the path's full_clock_expanded report,
# whose every line must match one of the forms below. Where both give a
# figure, they must agree.
proc seconds_to_ps {value} {
  return [sta::time_sta_ui $value]
}

proc parse_path_report {text} {
  set number {(-?[0-9]+\.[0-9]+)}
  set figures [dict create]
  set section launch
  set point_line 0
  foreach line [split $text \n] {
    # A start or end point's kind follows its name on a line of its own.
    if {$point_line && [regexp {^\s+\([^()]+\)$} $line]} {
      set point_line 0
      continue
    }
    set point_line [regexp {^(Startpoint|Endpoint): } $line]
    if {$point_line} continue
    if {[string trim $line] eq "" || [regexp {^-+$} $line] || [regexp {^\s+Delay\s+Time\s+Description$} $line]} continue
    if {[regexp {^(Path Group|Path Type|Scene|Corner): } $line]} continue
    if {[regexp "^\\s*$number\\s+$number\\s+clock (\\S+) \\((rise|fall) edge\\)\$" $line -> delay time clock edge]} {
      dict set figures ${section}_edge $time
      continue
    }
    if {[regexp "^\\s*$number\\s+$number\\s+(clock source latency|clock network delay \\((propagated|ideal)\\))\$" $line]} continue
    if {[regexp "^\\s*$number\\s+$number\\s+(input|output) external delay\$" $line -> delay time side]} {
      dict set figures ${section}_external $delay
      continue
    }
    if {[regexp "^\\s*$number\\s+$number (\\^|v) (\\S+) \\((\\S+)\\)\$" $line -> delay time edge pin cell]} {
      dict lappend figures ${section}_pins [list $pin $time]
      continue
    }
    if {[regexp "^\\s*$number\\s+$number\\s+(max|min)_delay\$" $line -> delay time]} {
      dict set figures path_delay $delay
      continue
    }
    if {[regexp "^\\s*$number\\s+$number\\s+clock uncertainty\$" $line -> delay time]} {
      dict set figures uncertainty $delay
      continue
    }
    if {[regexp "^\\s*$number\\s+$number\\s+clock reconvergence pessimism\$" $line -> delay time]} {
      dict set figures crpr $delay
      continue
    }
    if {[regexp "^\\s*$number\\s+$number\\s+library setup time\$" $line -> delay time]} {
      dict set figures setup $delay
      continue
    }
    if {[regexp "^\\s*$number\\s+data arrival time\$" $line -> time]} {
      if {$section eq "launch"} {
        dict set figures arrival $time
        set section capture
      }
      continue
    }
    if {[regexp "^\\s*$number\\s+data required time\$" $line -> time]} {
      if {$section eq "capture"} {
        dict set figures required $time
        set section summary
      }
      continue
    }
    if {[regexp "^\\s*$number\\s+slack \\((MET|VIOLATED)\\)\$" $line -> time]} {
      dict set figures slack $time
      continue
    }
    fail "unparsed line in a path report: '$line'"
  }
  foreach key {launch_edge capture_edge arrival required slack crpr uncertainty launch_pins} {
    if {![dict exists $figures $key]} {
      fail "path report without its $key"
    }
  }
  return $figures
}

proc agree {what object report} {
  if {abs($object - $report) > 0.02} {
    fail "path objects and report disagree on $what ($object against $report ps)"
  }
}

proc instance_of {pin_name} {
  return [get_name [get_cells -of_objects [get_pins $pin_name]]]
}

set path_count 20
set ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack -path_group $clock_name]
if {[llength $ends] != $path_count} {
  fail "[llength $ends] setup paths in group $clock_name, $path_count expected"
}
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 3

say ""
say "WORST SETUP PATHS ($clock_name, func, $corner, one per endpoint, ps)"
say "clock loss = launch latency - capture latency - CRPR, data = arrival - launch edge - launch latency"
say [format "%3s %8s %8s %8s %6s %8s %8s  %s" "" slack launch capture CRPR loss data "start -> end"]
set losses {}
set index 0
foreach end $ends {
  incr index
  sta::redirect_string_begin
  sta::report_path_end $end
  set figures [parse_path_report [sta::redirect_string_end]]

  set slack [seconds_to_ps [$end slack]]
  set arrival [seconds_to_ps [$end data_arrival_time]]
  agree slack $slack [dict get $figures slack]
  agree "data arrival" $arrival [dict get $figures arrival]
  agree "data required time" [seconds_to_ps [$end data_required_time]] [dict get $figures required]
  set start_pin [get_property $end startpoint]
  set start [get_full_name $start_pin]
  set finish [get_full_name [get_property $end endpoint]]
  set launch_edge [dict get $figures launch_edge]
  set crpr [dict get $figures crpr]

  # The launch register's clock pin is the report line before the start
  # point. A port start has no launch latency of the tree.
  set launch ""
  if {![get_property $start_pin is_port]} {
    set pins [dict get $figures launch_pins]
    set at [lsearch -exact -index 0 $pins $start]
    if {$at < 1} {
      fail "no clock pin ahead of start point $start in its report"
    }
    lassign [lindex $pins [expr {$at - 1}]] clock_pin clock_time
    if {[instance_of $clock_pin] ne [instance_of $start] || ![get_property [get_pins $clock_pin] is_register_clock]} {
      fail "$clock_pin ahead of $start is not its register clock pin"
    }
    set launch [expr {$clock_time - $launch_edge}]
  }

  set capture ""
  if {[$end is_check]} {
    set capture [seconds_to_ps [$end target_clk_delay]]
    agree "capture latency" $capture \
      [expr {[lindex [lindex [dict get $figures capture_pins] end] 1] - [dict get $figures capture_edge]}]
  }

  if {$launch ne "" && $capture ne ""} {
    set loss [expr {$launch - $capture - $crpr}]
    lappend losses $loss
    set data [expr {$arrival - $launch_edge - $launch}]
    say [format "%3d %8s %8s %8s %6s %8s %8s  %s -> %s" $index [ps $slack] [ps $launch] [ps $capture] \
      [ps $crpr] [ps $loss] [ps $data] $start $finish]
  } else {
    set data [expr {$arrival - $launch_edge - ($launch eq "" ? 0.0 : $launch)}]
    say [format "%3d %8s %8s %8s %6s %8s %8s  %s -> %s" $index [ps $slack] \
      [expr {$launch eq "" ? "port" : [ps $launch]}] [expr {$capture eq "" ? "port" : [ps $capture]}] \
      [ps $crpr] - [ps $data] $start $finish]
  }
}
if {[llength $losses]} {
  say [format "clock loss over %d register paths: mean %s ps, worst %s ps" [llength $losses] \
    [ps [expr {[tcl::mathop::+ {*}$losses] / [llength $losses]}]] [ps [tcl::mathfunc::max {*}$losses]]]
} else {
  say "clock loss: no register-to-register path among the $path_count"
}

# REPAIR BUFFERS
# Cells that repair inserted carry a name of a lowercase word and a number
# (hold12, rebuffer3). A hold buffer's output is followed through further
# buffers and inverters to the pins that it feeds: a scan input (SI) of an
# SDFH flip-flop makes it a shift path buffer, any other pin a functional
# one.
set repair [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $cells [$inst getName]]} continue
  if {![regexp {^([a-z]+(?:_[a-z]+)*?)_?[0-9]+$} [$inst getName] -> prefix]} continue
  dict lappend repair $prefix $inst
}
say ""
say "REPAIR BUFFERS (cells named by repair or the flow, clock tree cells left out, by name prefix)"
say [format "%-14s %6s  %s" prefix cells masters]
foreach prefix [lsort [dict keys $repair]] {
  set insts [dict get $repair $prefix]
  say [format "%-14s %6d  %s" $prefix [llength $insts] [histogram [lmap inst $insts {[$inst getMaster] getName}]]]
}

set kinds [dict create shift {} functional {} both {} open {}]
set ends [dict create shift {} functional {} both {} open {}]
foreach inst [expr {[dict exists $repair hold] ? [dict get $repair hold] : {}}] {
  set fanout [end_pins $inst]
  set pins {}
  foreach pin $fanout {
    lassign $pin master name
    if {$master eq "port"} {
      lappend pins port
    } else {
      lappend pins [regsub {x[0-9a-z]*_ASAP7_75t_.*} $master {}]/[regsub {\[[0-9]+\]$} $name {}]
    }
  }
  set kind [fanout_kind $fanout]
  dict lappend kinds $kind [[$inst getMaster] getName]
  dict set ends $kind [concat [dict get $ends $kind] [lsort -unique $pins]]
}
say ""
say "HOLD BUFFERS BY PATH"
say [format "%-14s %6s  %s" path cells masters]
foreach kind {shift functional both open} {
  set masters [dict get $kinds $kind]
  say [format "%-14s %6d  %s" $kind [llength $masters] [histogram $masters]]
  if {[llength $masters]} {
    say [format "%-14s %6s  ends at %s" "" "" [histogram [dict get $ends $kind]]]
  }
}
if {[llength [dict get $kinds open]]} {
  fail "[llength [dict get $kinds open]] hold buffers feed no pin"
}

close $report
