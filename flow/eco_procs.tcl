# Each signal net as the list of its pins with their masters and places.
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Only new and resized cells move: every other cell is locked while the
# detailed placer runs, and gets its own status back after.
proc legalise_changed {block start_insts} {
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_insts $name]} continue
    if {[lindex [dict get $start_insts $name] 0] ne [[$inst getMaster] getName]} continue
    set status [$inst getPlacementStatus]
    if {$status in {LOCKED FIRM COVER}} continue
    lappend held [list $inst $status]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement
}

# Nets whose pins differ from the start lose their wires, so that the
# routers take them up again. Returns their names.
proc clear_changed_wires {block before} {
  set cleared {}
  dict for {net_name signature} [net_signatures $block] {
    if {[dict exists $before $net_name] && [dict get $before $net_name] eq $signature} continue
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend cleared $net_name
  }
  return $cleared
}
