set script_name tree_driver_figures
source [file join [file dirname [info script]] tree_procs.tcl]

set stage [setting FIGURES_STAGE]
if {$stage ni {cts final}} {
  fail "unknown stage $stage, expected cts or final"
}
set corner [setting FIGURES_CORNER]
if {$corner ni {SS TT}} {
  fail "unknown corner $corner, expected SS or TT"
}
set report [open [setting FIGURES_REPORT] w]
set clock_name clk_core
set delay_master [regsub {_ASAP7_75t_.*} [setting CLOCK_DELAY_BUFFER] {}]
set slew_target [setting CLOCK_LEAF_SLEW_TARGET]
if {![string is double -strict $slew_target]} {
  fail "CLOCK_LEAF_SLEW_TARGET is '$slew_target', not a number"
}
set ladder {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f}

# LIBRARIES, DATABASE AND CONSTRAINTS
foreach lib [setting ${corner}_LIB_FILES] {
  read_liberty [need_file $lib]
}
read_db [need_file [setting FIGURES_ODB]]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source [need_file [setting FIGURES_SDC]]
set_propagated_clock [all_clocks]

# PARASITICS OF THE STAGE
if {$stage eq "cts"} {
  source [need_file [setting SET_RC_TCL]]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires at M5 values as in the clock tree stage"
} else {
  read_spef [need_file [setting FIGURES_SPEF]]
  set parasitics "extracted, $::env(FIGURES_SPEF)"
}

say "tree driver figures of [setting FIGURES_RUN], stage $stage, corner $corner"
say "database [setting FIGURES_ODB]"
say "mode func (scan_en at 0), parasitics: $parasitics"

# TREE WALK AND ROLES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
walk_clock_tree $clock_name
assign_tree_roles

set drivers {}
foreach role {leaf builder repeater} {
  set names {}
  dict for {name role_name} $role_of {
    if {$role_name eq $role} {
      lappend names $name
    }
  }
  lappend drivers {*}[lsort -dictionary $names]
}
if {![llength $drivers]} {
  fail "no leaf driver or inner buffer on $clock_name"
}

# FIGURES OF ONE DRIVER
proc signal_iterm {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm is${direction}Signal]} {
      return $iterm
    }
  }
  fail "[$inst getName] has no [string tolower $direction] pin"
}

proc number {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    fail "no $property at [get_full_name $pin]"
  }
  return $value
}

proc load_slew {net} {
  set worst ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [number [sta_pin $iterm] slew_max]
    if {$worst eq "" || $slew > $worst} {
      set worst $slew
    }
  }
  if {$worst eq ""} {
    fail "net [$net getName] has no load"
  }
  return $worst
}

proc cell_delay {inst} {
  set name [$inst getName]
  set from [sta_pin [signal_iterm $inst Input]]
  set to [sta_pin [signal_iterm $inst Output]]
  set worst ""
  foreach edge [get_timing_edges -from $from -to $to] {
    foreach property {delay_max_rise delay_max_fall} {
      set delay [get_property $edge $property]
      if {![string is double -strict $delay]} {
        fail "no $property on the arc of $name"
      }
      if {$worst eq "" || $delay > $worst} {
        set worst $delay
      }
    }
  }
  if {$worst eq ""} {
    fail "no timing arc through $name"
  }
  return $worst
}

proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    fail "net [$net getName] has fewer than two placed pins"
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {$span / double($::dbu)}]
}

proc vt_of {master} {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    fail "no threshold voltage in the master name $master"
  }
  return $vt
}

proc drive_of {master} {
  if {![regexp {(x[0-9p]+f?)_ASAP7_75t_} $master -> drive]} {
    fail "no drive strength in the master name $master"
  }
  return $drive
}

set scene [sta::cmd_scene]

# POWER AT TT
# The TT session gives each driver's slew and its instance power on the
# workload activity, and ends there.
if {$corner eq "TT"} {
  sta::redirect_string_begin
  read_vcd -scope [setting FIGURES_SCOPE] [need_file [setting FIGURES_ACTIVITY]]
  set annotation [string trim [sta::redirect_string_end]]
  if {![regexp {Annotated ([0-9]+) pin activities} $annotation -> annotated] || !$annotated} {
    fail "no activity annotated from $::env(FIGURES_ACTIVITY)"
  }
  say "activity [setting FIGURES_ACTIVITY], scope $::env(FIGURES_SCOPE), $annotated pins annotated"
  say ""
  say "DRIVERS AT TT ($clock_name, power in uW)"
  say [format "%-50s %-8s %-20s %8s %12s %12s %12s" instance role master out_ps internal switching leakage]
  foreach name $drivers {
    set cell [dict get $cells $name]
    lassign [sta::instance_power [get_cells $name] $scene] internal switching leakage
    say [format "%-50s %-8s %-20s %8.1f %12.6f %12.6f %12.6f" $name [dict get $role_of $name] \
      [dict get $cell master] [load_slew [dict get $cell out]] [expr {$internal * 1e6}] \
      [expr {$switching * 1e6}] [expr {$leakage * 1e6}]]
  }
  say "end of drivers [llength $drivers]"
  close $report
  exit 0
}

# DRIVERS AT SS
# Loads are counted by kind: register and memory clock pins, tree cells and
# any other pin. Slews are the worst over rise and fall, the output slew the
# worst at the driven net's loads, and the delay the worse edge of the arc.
set sink_kinds [dict create]
foreach sink $sinks {
  lassign $sink pin driver
  set kind [expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] ? "memory" : "flop"}]
  dict lappend sink_kinds $driver $kind
}

say ""
say "DRIVERS AT SS ($clock_name)"
say [format "%-50s %-8s %-20s %3s %5s %5s %5s %5s %5s %8s %8s %8s %8s %8s %8s" instance role master vt drive \
  flops mems tree other pin_fF wire_fF wire_um out_ps in_ps delay_ps]
foreach name $drivers {
  set cell [dict get $cells $name]
  set inst [dict get $cell inst]
  set master [dict get $cell master]
  set net [dict get $cell out]
  set sta_net [get_nets [$net getName]]
  set flops 0
  set memories 0
  if {[dict exists $sink_kinds $name]} {
    foreach kind [dict get $sink_kinds $name] {
      if {$kind eq "memory"} {
        incr memories
      } else {
        incr flops
      }
    }
  }
  set total [sta::capacitance_sta_ui [sta::Net_capacitance $sta_net $scene max]]
  set pins [sta::capacitance_sta_ui [sta::Net_pin_capacitance $sta_net $scene max]]
  say [format "%-50s %-8s %-20s %3s %5s %5d %5d %5d %5d %8.3f %8.3f %8.1f %8.2f %8.2f %8.2f" $name \
    [dict get $role_of $name] $master [vt_of $master] [drive_of $master] $flops $memories \
    [llength $tree_loads($name)] $foreign_loads($name) $pins [expr {$total - $pins}] [half_perimeter $net] \
    [load_slew $net] [number [sta_pin [signal_iterm $inst Input]] slew_max] [cell_delay $inst]]
}
say "end of drivers [llength $drivers]"

# LEAF HEADROOM
# Each leaf in turn takes every size of the ladder, smallest first, in its
# own threshold voltage and in LVT, until the worst slew at its loads is
# within the target. Its neighbours keep their sizes, so the load and the
# input slew are the leaf's own. A swap drops the placement estimate of
# both nets on the leaf, which would leave the input net without wire, so
# the tree stage estimates the two nets again after every swap. Extracted
# parasitics survive a swap and must stay as read. The leaf's slew must
# come back exactly once it has its own master again.
proc wire_capacitance {net} {
  return [sta::capacitance_sta_ui [sta::Net_wire_capacitance [get_nets [$net getName]] $::scene max]]
}

proc swap {inst master nets} {
  if {![$inst swapMaster $master]} {
    fail "[$inst getName] cannot take [$master getName]"
  }
  foreach {net wire} $nets {
    if {$::stage eq "cts"} {
      est::estimate_parasitic_net [get_nets [$net getName]]
    }
    set now [wire_capacitance $net]
    if {($wire > 0.0 && $now <= 0.0) || ($::stage eq "final" && abs($now - $wire) > 0.01)} {
      fail [format "net %s has %.2f fF of wire with %s on it, against %.2f fF before" [$net getName] $now \
        [$master getName] $wire]
    }
  }
}

proc smallest_size {inst vt base_delay nets} {
  global ladder slew_target
  set out [output_net $inst]
  foreach size $ladder {
    set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      fail "no master ${size}_ASAP7_75t_$vt in the libraries"
    }
    swap $inst $master $nets
    set slew [load_slew $out]
    if {$slew <= $slew_target} {
      return [list ${size}_$vt $slew [expr {[cell_delay $inst] - $base_delay}]]
    }
  }
  return {none - -}
}

proc figure {value format} {
  return [expr {$value eq "-" ? "-" : [format $format $value]}]
}

say ""
say "LEAF HEADROOM AT SS (smallest size with at most $slew_target ps at every load, delay change against the leaf as built)"
say [format "%-50s %-20s %8s %8s %-10s %8s %8s %-10s %8s %8s" instance master out_ps delay_ps same_vt out_ps \
  change_ps lvt out_ps change_ps]
set leaves 0
foreach name $drivers {
  if {[dict get $role_of $name] ne "leaf"} continue
  set cell [dict get $cells $name]
  set inst [dict get $cell inst]
  set original [$inst getMaster]
  set base_slew [load_slew [dict get $cell out]]
  set base_delay [cell_delay $inst]
  set vt [vt_of [$original getName]]
  if {![string match BUF* [$original getName]]} {
    fail "leaf $name is a [$original getName], and the ladder holds buffers only"
  }
  set nets {}
  foreach net [list [dict get $cell in] [dict get $cell out]] {
    lappend nets $net [wire_capacitance $net]
  }
  lassign [smallest_size $inst $vt $base_delay $nets] same same_slew same_change
  lassign [smallest_size $inst L $base_delay $nets] lvt lvt_slew lvt_change
  swap $inst $original $nets
  set slew [load_slew [dict get $cell out]]
  if {abs($slew - $base_slew) > 0.01} {
    fail [format "%s gives %.2f ps with its own master back, against %.2f ps before" $name $slew $base_slew]
  }
  say [format "%-50s %-20s %8.2f %8.2f %-10s %8s %8s %-10s %8s %8s" $name [$original getName] $base_slew $base_delay \
    $same [figure $same_slew %.2f] [figure $same_change %+.2f] $lvt [figure $lvt_slew %.2f] [figure $lvt_change %+.2f]]
  incr leaves
}
say "end of leaves $leaves"
close $report
