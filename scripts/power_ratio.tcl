set limit 15.0                          ;# percent, idle over full load

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "power_ratio: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "power_ratio: cannot read $path"
    exit 1
  }
  return $path
}

# DRIVER
# Without POWER_VCD the script runs itself on the idle and on the workload
# activity, a session each, so that no annotation of one is left in the other.
if {![info exists ::env(POWER_VCD)]} {
  set out [setting POWER_DIR]
  file mkdir $out
  set power [dict create]
  foreach run {idle workload} {
    set ::env(POWER_VCD) [need_file [setting POWER_[string toupper $run]_VCD]]
    set ::env(POWER_OUT) $out/$run.power
    file delete $out/$run.power
    set status [catch {
      exec [info nameofexecutable] -no_init -no_splash -threads 1 -exit [info script] >& $out/$run.log
    } message]
    if {$status || ![file readable $out/$run.power]} {
      puts "FAIL power of the $run activity could not be measured, see $out/$run.log"
      exit 1
    }
    set handle [open $out/$run.power]
    dict set power $run [string trim [read $handle]]
    close $handle
  }
  unset ::env(POWER_VCD)
  set idle [dict get $power idle]
  set full [dict get $power workload]
  if {![string is double -strict $full] || $full <= 0.0} {
    puts "FAIL workload power is '$full' mW"
    exit 1
  }
  set ratio [expr {100.0 * $idle / $full}]
  set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
  puts [format "%s idle %.4f mW, workload %.4f mW of standard cells at SS, ratio %.1f %% (limit %.0f %%)" \
    $verdict $idle $full $ratio $limit]
  exit [expr {$verdict eq "FAIL"}]
}

# ONE ACTIVITY FILE
# The ratio is judged at SS, 0.63 V, 100 C, where leakage is highest.
foreach lib [setting SS_LIB_FILES] {
  read_liberty [need_file $lib]
}
read_db [need_file [setting POWER_ODB]]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source [need_file [setting POWER_SDC]]
set_propagated_clock [all_clocks]
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef [need_file $::env(POWER_SPEF)]
}
read_vcd -scope [setting POWER_SCOPE] [need_file $::env(POWER_VCD)]
report_activity_annotation

# POWER BY GROUP
# The memories are left out, so the figure is the standard cells' alone.
set report $::env(POWER_OUT).rpt
report_power -digits 6 > $report
set handle [open $report]
set total ""
set macro 0.0
foreach line [split [read $handle] \n] {
  if {[regexp {^(Total|Macro)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group sum]} {
    if {$group eq "Total"} {
      set total $sum
    } else {
      set macro $sum
    }
  }
}
close $handle
if {![string is double -strict $total]} {
  puts "power_ratio: no total in $report"
  exit 1
}
set cells [expr {($total - $macro) * 1000.0}]
puts [format "standard cells %.4f mW, memories %.4f mW" $cells [expr {$macro * 1000.0}]]
set handle [open $::env(POWER_OUT) w]
puts $handle $cells
close $handle
exit 0
