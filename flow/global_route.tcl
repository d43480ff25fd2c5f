source $::env(PROJECT_ROOT)/flow/stage_report.tcl

# SCAN INPUTS
unset_path_exceptions -hold -to [get_pins -hierarchical */SI]
estimate_parasitics -global_routing
set hold_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose
set_dont_use $hold_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# OVERFLOW
# The router prints its usage table in the stage log. The last table's total
# row must show no overflow before detailed routing starts.
set log $::env(LOG_DIR)/5_1_grt.tmp.log
if {![file readable $log]} {
  utl::error FLW 986 "Cannot read the global route log $log."
}
set handle [open $log]
set overflow ""
foreach line [split [read $handle] \n] {
  if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
    set overflow $total
  }
}
close $handle
if {$overflow eq ""} {
  utl::error FLW 987 "No usage table in the global route log."
}
if {$overflow > 0} {
  utl::error FLW 988 "Global route ends with $overflow overflow."
}

stage_figures global_route [dict create overflow $overflow]
