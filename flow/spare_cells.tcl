set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# GROUP CONTENTS
set vt $::env(SPARE_VT)
set kinds {}
foreach name $::env(SPARE_CELLS) {
  set master [$db findMaster ${name}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    utl::error FLW 1201 "Spare cell ${name}_ASAP7_75t_$vt is not loaded."
  }
  lappend kinds $master
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$vt]
if {$tie_master eq "NULL"} {
  utl::error FLW 1202 "Tie cell TIELOx1_ASAP7_75t_$vt is not loaded."
}
set group_width [$tie_master getWidth]
foreach master $kinds {
  incr group_width [$master getWidth]
}

# FREE SPANS BY ROW
# Rows already stop short of the memories, their halos and the pin
# channels. What a group must still clear are the taps and end caps, any
# cell placed before, and the blocked rows at the channel ends.
set rows_at [dict create]
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken [dict create]
proc take {box} {
  global rows_at taken row_height
  if {[$box yMax] - [$box yMin] == $row_height && [dict exists $rows_at [$box yMin]]} {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    return
  }
  dict for {y rows} $rows_at {
    if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    take [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  take [$blockage getBBox]
}

# The site-aligned start nearest to x of a free span of the given width in
# one row, or nothing.
proc best_start {row spans width x} {
  set box [$row getBBox]
  set pitch [$row getSpacing]
  set origin [$box xMin]
  set best ""
  set best_distance ""
  set gap_start $origin
  foreach span [concat [lsort -integer -index 0 $spans] [list [list [$box xMax] [$box xMax]]]] {
    lassign $span span_start span_end
    set gap_end [expr {min($span_start, [$box xMax])}]
    set start [expr {max($gap_start, min($x - $width / 2, $gap_end - $width))}]
    set start [expr {$origin + (($start - $origin + $pitch - 1) / $pitch) * $pitch}]
    if {$start + $width <= $gap_end} {
      set distance [expr {abs($start + $width / 2 - $x)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $start
        set best_distance $distance
      }
    }
    set gap_start [expr {max($gap_start, $span_end)}]
  }
  return $best
}

# A grid point over a memory, its halo or a pin channel gets no group, so
# that no group is pushed into the mouth of a channel.
proc inside {box x y} {
  return [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
}
proc on_row {block x y} {
  foreach blockage [$block getBlockages] {
    if {[inside [$blockage getBBox] $x $y]} {
      return 0
    }
  }
  foreach row [$block getRows] {
    if {[inside [$row getBBox] $x $y]} {
      return 1
    }
  }
  return 0
}

# SUPPLY NETS
# The power grid stage makes VDD and VSS later, but the spare cells must be
# joined now, before they are marked dont_touch.
foreach {name type} {VDD POWER VSS GROUND} {
  if {[$block findNet $name] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    $net setSpecial
  }
}

# GROUPS ON THE GRID
set core [$block getCoreArea]
set grid [expr {round($::env(SPARE_GRID) * $dbu)}]
set columns [expr {max(1, round([$core dx] / double($grid)))}]
set lines [expr {max(1, round([$core dy] / double($grid)))}]
set pitch_x [expr {[$core dx] / double($columns)}]
set pitch_y [expr {[$core dy] / double($lines)}]
set groups 0
set skipped 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($line + 0.5) * $pitch_y)}]

    if {![on_row $block $x $y]} {
      incr skipped
      continue
    }

    set place ""
    set place_distance ""
    dict for {row_y rows} $rows_at {
      set row_centre [expr {$row_y + $row_height / 2}]
      set y_distance [expr {abs($row_centre - $y)}]
      if {2 * $y_distance > $pitch_y} continue
      set spans [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
      foreach row $rows {
        set start [best_start $row $spans $group_width $x]
        if {$start eq ""} continue
        set x_distance [expr {abs($start + $group_width / 2 - $x)}]
        if {2 * $x_distance > $pitch_x} continue
        set distance [expr {$x_distance + $y_distance}]
        if {$place eq "" || $distance < $place_distance} {
          set place [list $row $start]
          set place_distance $distance
        }
      }
    }
    if {$place eq ""} {
      incr skipped
      continue
    }

    lassign $place row start
    set row_y [[$row getBBox] yMin]
    set prefix spare_$groups
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $tie_net
      }
    }
    set cells [list $tie]
    set index 0
    foreach master $kinds {
      lappend cells [odb::dbInst_create $block $master ${prefix}_$index]
      incr index
    }
    set cell_x $start
    foreach cell $cells {
      $cell setOrient [$row getOrient]
      $cell setLocation $cell_x $row_y
      $cell setPlacementStatus FIRM
      incr cell_x [[$cell getMaster] getWidth]
      foreach iterm [$cell getITerms] {
        switch [[$iterm getMTerm] getSigType] {
          POWER { $iterm connect [$block findNet VDD] }
          GROUND { $iterm connect [$block findNet VSS] }
          default {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie_net
            }
          }
        }
      }
    }
    dict lappend taken $row_y [list $start $cell_x]

    # Marked last, because odb refuses to connect a dont_touch cell.
    foreach cell $cells {
      $cell setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
    incr groups
  }
}
utl::info FLW 1203 "Placed $groups spare groups of [llength $kinds] cells and a tie cell ([expr {$groups * [llength $kinds]}] spare cells) on a $columns by $lines grid. $skipped grid points lie over memories or channels or have no free span within reach."
