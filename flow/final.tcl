source $::env(PROJECT_ROOT)/flow/read_constraints.tcl

# The platform gives M8 and M9 no resistance, which stops the grid analysis
# of the final report. These are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# EXTRACTED PARASITICS AT EACH CORNER
# flow/extract.tcl wrote the SPEF in a session of its own, since extraction
# drops the router's patch shapes from the database that this stage writes.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_routed.spef
}
utl::info FLW 980 [format "Routed setup WNS %.1f ps, hold WNS %.1f ps." \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# SETUP BY FLAVOUR SWAP
# Extraction costs a few paths their last picoseconds. Cells on those paths
# are swapped for their SLVT twin, which has the same footprint and pins, so
# the routing stands as it is.
set db [ord::get_db]
set margin $::env(FINAL_SETUP_MARGIN)
set swapped 0
for {set round 0} {$round < 20} {incr round} {
  set changed 0
  foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set name [[$inst getMaster] getName]
      if {[regexp {^(SDF|ICG|TAP)} $name]} continue
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} continue
      set twin [$db findMaster ${stem}SL]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      incr changed
    }
  }
  incr swapped $changed
  if {!$changed} break
}
utl::info FLW 981 [format "Swapped %d cells to SLVT, setup WNS %.1f ps, hold WNS %.1f ps." $swapped \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# SLEW BY FLAVOUR SWAP
# A net whose loads see slightly more than the slew limit gets an SLVT
# driver, for the same reason.
set report $::env(REPORTS_DIR)/6_routed_slew.rpt
set slew_swapped 0
for {set round 0} {$round < 3} {incr round} {
  report_check_types -max_slew -violators > $report
  set handle [open $report]
  set drivers {}
  foreach line [split [read $handle] \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      dict set drivers [get_full_name $driver] [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    }
  }
  close $handle
  set changed 0
  foreach inst [dict values $drivers] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(SDF|ICG)} $name]} continue
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr changed
    }
  }
  incr slew_swapped $changed
  if {!$changed} break
}
utl::info FLW 982 "Swapped $slew_swapped net drivers to SLVT for slew, [sta::max_slew_violation_count] slew violations left."
