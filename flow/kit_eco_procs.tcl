# BANNED LIST
set ::banned [dict create]
set handle [open $::env(KIT_BANNED)]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*#} $line] || ![regexp {^\s*(\S+_ASAP7_75t_\S+)} $line -> cell]} continue
  dict set ::banned $cell 1
}
close $handle
if {![dict size $::banned]} {
  utl::error FLW 1110 "No banned cell listed in $::env(KIT_BANNED)."
}

proc is_banned {name} {
  return [dict exists $::banned $name]
}

# The smallest legal drive above the banned one, in the same family and
# flavour. The platform's own bans (*xp*, *x1p*) stay in force.
proc legal_twin {name} {
  if {![regexp {^([A-Za-z0-9]+?)x([0-9]+)([A-Za-z]*)(_ASAP7_75t_[A-Z]+)$} $name -> stem drive tail flavour]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set candidate [$master getName]
      if {![regexp "^${stem}x(\[0-9\]+)${tail}${flavour}\$" $candidate -> other]} continue
      if {$other <= $drive || [is_banned $candidate]} continue
      if {[string match *xp* $candidate] || [string match *x1p* $candidate]} continue
      if {$best eq "" || $other < $best_drive} {
        set best $candidate
        set best_drive $other
      }
    }
  }
  return $best
}

proc report_figures {label} {
  utl::info FLW 1120 [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance violations." \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
