# The port that a clock pin's net comes from, through buffers, inverters and
# clock gates.
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set inputs [lmap iterm [$driver getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
      }]
      if {[llength $inputs] != 1} break
      set net [[lindex $inputs 0] getNet]
    }
  }
  return ""
}

# global_connect leaves dont_touch cells alone, so their supply pins are
# joined here, before the mark.
proc connect_supplies {block inst} {
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER { $iterm connect [$block findNet VDD] }
      GROUND { $iterm connect [$block findNet VSS] }
    }
  }
}

# The buffer that a scan input port drives alone, or NULL.
proc scan_input_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $loads] != 1} {
    return NULL
  }
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return NULL
  }
  return $inst
}

# A chain never ends on a synchroniser's first stage, whose output must
# reach its second stage and nothing else.
proc end_off_synchroniser {members} {
  set end [expr {[llength $members] - 1}]
  while {$end >= 0 && [string match *sync_stage1* [[lindex $members $end] getName]]} {
    incr end -1
  }
  if {$end < 0} {
    utl::error FLW 944 "A scan chain holds only synchroniser first stages."
  }
  set tail [lindex $members $end]
  return [concat [lreplace $members $end $end] [list $tail]]
}
