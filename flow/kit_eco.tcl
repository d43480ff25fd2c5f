# DESIGN AT THE NEW CAPACITANCE
# The signed-off database is read with the kit update's layer RC at the slow
# and fast corners. The kit's bans join the flow's own don't-use list.
define_corners SS FF
foreach corner {SS FF} {
  foreach file $::env(${corner}_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(KIT_IN)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(KIT_SET_RC)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_DONT_USE)
set_dont_use $::env(KIT_FLOW_DONT_USE)
source $::env(PROJECT_ROOT)/flow/eco_procs.tcl
source $::env(PROJECT_ROOT)/flow/kit_eco_procs.tcl

remove_fillers

# BASELINE FOR THE WIRE CHECK
# Every net whose pins change master, place or membership loses its wires
# before the routing.
set before [net_signatures $block]
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# BANNED CELLS
# Each banned instance takes the smallest legal drive of its own family and
# flavour. A family with no legal drive stops the ECO, since the swap would
# need a new structure.
set swapped [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![is_banned $name]} continue
  set twin [legal_twin $name]
  if {$twin eq ""} {
    utl::error FLW 1101 "Banned cell $name of [$inst getName] has no legal twin."
  }
  $inst swapMaster [$db findMaster $twin]
  dict incr swapped "$name -> $twin"
}
dict for {change count} $swapped {
  utl::info FLW 1102 "Swapped $count instances: $change."
}
legalise_changed $block $start_insts

# PORT BUFFERS
# An input port whose net reaches logic with no buffer between gets one
# beside the port. In the frozen design of run freeze6, scan_in[5] fed its
# chain's first flip-flop directly, because no hold buffer stood there, and
# the sign-off's port_buffers item failed on it.
estimate_parasitics -placement
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} continue
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(KIT_PORT_BUFFER) \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name port_buffer -net_name port_buffer_net
  utl::info FLW 1108 "Port [$bterm getName] reached logic directly and now has a buffer."
  incr port_buffers
}
legalise_changed $block $start_insts

# REPAIR AT THE NEW CAPACITANCE
# The repair times every net on placement estimates with the new layer RC.
# On the routed layout the resizer's global-route estimates failed on nets
# that keep their wires (RSZ-0074), and with extracted parasitics it left
# the nets that it makes without any (EST-0027). Each repair keeps its own
# parasitics in step, and the legalisation of its cells comes last, since an
# edit between the estimate and a repair stops the resizer (EST-0104).
estimate_parasitics -placement
report_figures "after the swap"
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(KIT_SETUP_MARGIN) -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(KIT_HOLD_MARGIN) -skip_gate_cloning -verbose
legalise_changed $block $start_insts

# Legalising the resized cells moved some of them up to 31 um on kit6,
# which took hold from the margin back to +4.7 ps, so hold is repaired once
# more on the legal placement.
estimate_parasitics -placement
report_figures "after the first repair"
repair_timing -hold -hold_margin $::env(KIT_HOLD_MARGIN) -skip_gate_cloning -verbose
legalise_changed $block $start_insts
estimate_parasitics -placement
report_figures "after repair"

# WIRES OF CHANGED NETS
# Changed nets lose their wires and take new guides from a global route of
# the whole layout, in which the nets that keep their wires stand as they
# are.
set rerouted [llength [clear_changed_wires $block $before]]
utl::info FLW 1103 "Wires removed from $rerouted changed nets."
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route

# FIGURES OF THE ECO
set resized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_insts $name]} {
    incr added
  } elseif {[lindex [dict get $start_insts $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed [expr {[dict size $start_insts] - ([llength [$block getInsts]] - $added)}]
set handle [open $::env(KIT_FIGURES) w]
puts $handle "cells_resized $resized"
puts $handle "cells_added $added"
puts $handle "cells_removed $removed"
puts $handle "nets_rerouted $rerouted"
close $handle
utl::info FLW 1104 "ECO edits: $resized cells resized, $added added, $removed removed, $rerouted nets to reroute."

write_db $::env(KIT_PLACED)

# INCREMENTAL DETAILED ROUTING
# The router keeps every net that still has its wires, and routes the rest
# on the guides of the global route. Rerouted long nets can
# break the antenna rule again, so each repair is routed once more.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_kit_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3} {incr round} {
  if {![check_antennas]} break
  repair_antennas
  detailed_route {*}$route_args
}
set antennas [check_antennas]
set markers [drt::detailed_route_num_drvs]
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    if {$open < 10} {
      utl::warn FLW 1107 "Net [$net getName] has no wire."
    }
    incr open
  }
}
utl::info FLW 1105 "ECO routing ends with $markers router markers, $antennas antenna violations and $open nets without wires."
if {$markers > 0 || $antennas > 0 || $open > 0} {
  utl::error FLW 1106 "The ECO's routing is not clean."
}

write_db $::env(KIT_OUT)
