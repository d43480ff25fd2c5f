# CLOCK SLEW BY LOAD SPLIT
# A clock net that still sees more than the target slew behind a driver with
# no faster twin gets a second driver of the same master, placed among the
# half of its loads farther from the first. Both drivers hang on the first
# one's input net, so the tree keeps its depth. Only the split nets and the
# cells that the legaliser moves are routed again.
source $::env(PROJECT_ROOT)/flow/eco_procs.tcl

set before [net_signatures $block]
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set power [$block findNet VDD]
set ground [$block findNet VSS]

set split 0
foreach net [concat [clock_tree_nets clk_core] [clock_tree_nets clk_cfg]] {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst <= $target} continue
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {$driver eq ""} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [$inst getMaster]
  if {![regexp {^BUF} [$master getName]]} {
    utl::warn FLW 1010 [format "Clock net %s sees %.1f ps from %s, which is not a buffer." \
      [get_full_name $net] $worst [$master getName]]
    continue
  }

  # LOADS BY DISTANCE FROM THE DRIVER
  set db_net [sta::sta_to_db_net $net]
  lassign [$inst getLocation] driver_x driver_y
  set loads {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
  }
  if {[llength $loads] < 2} continue
  set loads [lsort -integer -index 0 $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]

  # SECOND DRIVER
  set sum_x 0
  set sum_y 0
  foreach load $far {
    incr sum_x [lindex $load 2]
    incr sum_y [lindex $load 3]
  }
  set name clock_split_$split
  set copy [odb::dbInst_create $block $master $name]
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set twin [$copy findITerm [$mterm getName]]
    switch [$mterm getSigType] {
      POWER { $twin connect $power }
      GROUND { $twin connect $ground }
      default {
        if {[$iterm isInputSignal]} {
          $twin connect [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
          $twin connect $copy_net
        }
      }
    }
  }
  foreach load $far {
    set iterm [lindex $load 1]
    $iterm disconnect
    $iterm connect $copy_net
  }
  utl::info FLW 1011 [format "Clock net %s: %.1f ps, %d of %d loads moved to %s." \
    [get_full_name $net] $worst [llength $far] [llength $loads] $name]
  incr split
}
utl::info FLW 1012 "Split $split clock nets."

# PLACEMENT AND ROUTING OF THE SPLIT NETS
if {$split > 0} {
  legalise_changed $block $start_insts
  set rerouted [llength [clear_changed_wires $block $before]]
  utl::info FLW 1013 "Wires removed from $rerouted changed nets."
  source $::env(PLATFORM_DIR)/fastroute.tcl
  global_route
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  set markers [drt::detailed_route_num_drvs]
  set antennas [check_antennas]
  utl::info FLW 1014 "ECO routing ends with $markers router markers and $antennas antenna violations."
  if {$markers > 0 || $antennas > 0} {
    utl::error FLW 1015 "The ECO's routing is not clean."
  }
}
