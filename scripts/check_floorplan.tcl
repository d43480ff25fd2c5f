set failures 0
proc pass {item text} {
  puts [format "ok    %-22s %s" $item $text]
}
proc fail {item text} {
  global failures
  puts [format "FAIL  %-22s %s" $item $text]
  incr failures
}

foreach name {CHECK_SYNTH CHECK_PLACED CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL  inputs                 $name is not set or its file is missing"
    exit 1
  }
}

proc open_db {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return $db
}

# Flow settings, as written in config.mk.
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    fail settings "$name is not set in the flow configuration"
    return ""
  }
  return [dict get $settings $name]
}

set placed_db [open_db $::env(CHECK_PLACED)]
set block [[$placed_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
set core [$block getCoreArea]
set die [$block getDieArea]

# OUTLINE AND UTILISATION
# The outline is sized for 52% of the synthesised cells and macros.
set ratio [expr {[$core dx] / double([$core dy])}]
if {abs($ratio - 1.4) <= 0.02} {
  pass outline [format "core %.3f x %.3f um, %.3f:1" [um [$core dx]] [um [$core dy]] $ratio]
} else {
  fail outline [format "core is %.3f:1 wide to tall, not 1.4:1" $ratio]
}
set die_ratio [expr {[$die dx] / double([$die dy])}]
if {abs($die_ratio - 1.4) <= 0.005} {
  pass "die outline" [format "die %.3f x %.3f um, %.4f:1, %.0f um2" [um [$die dx]] [um [$die dy]] $die_ratio [expr {[um [$die dx]] * [um [$die dy]]}]]
} else {
  fail "die outline" [format "die is %.4f:1 wide to tall, not 1.4:1" $die_ratio]
}

set synth_db [open_db $::env(CHECK_SYNTH)]
set synth_area 0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilisation [expr {100.0 * $synth_area / $core_area}]
if {abs($utilisation - 52.0) <= 1.5} {
  pass utilisation [format "%.1f%% at floorplan (%.0f um2 of %.0f um2)" $utilisation $synth_area $core_area]
} else {
  fail utilisation [format "%.1f%% at floorplan, target 52%% (%.0f um2 of %.0f um2)" $utilisation $synth_area $core_area]
}

set placed_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "info  %-22s %.1f%% of the database read, with scan, taps and repair, without fill" utilisation [expr {100.0 * $placed_area / $core_area}]]

# MACROS
set memories [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  if {[regexp {lane\\?\[?([01])} [$inst getName] -> lane] &&
      [regexp {(set_a_even|set_b_even|set_a_odd|set_b_odd|log)} [$inst getName] -> use]} {
    dict set memories $lane $use $inst
  } else {
    fail macros "[$inst getName] has no lane or use in its name"
  }
}

set keepout [setting MEMORY_KEEPOUT]
set channel [setting MEMORY_CHANNEL]
set offset [setting MEMORY_ROW_OFFSET]
foreach lane {0 1} {
  if {![dict exists $memories $lane] || [dict size [dict get $memories $lane]] != 5} {
    fail macros "lane $lane has [expr {[dict exists $memories $lane] ? [dict size [dict get $memories $lane]] : 0}] memories, not 5"
    continue
  }
  set row [dict get $memories $lane]
  set edge [expr {$lane == 0 ? "north" : "south"}]

  set order [lmap use {set_a_even set_b_even set_a_odd set_b_odd log} {[[dict get $row $use] getBBox] xMin}]
  if {$order eq [lsort -integer $order]} {
    pass "row $lane order" "set A even, set B even, set A odd, set B odd, log from west to east"
  } else {
    fail "row $lane order" "memories are not in the order set A even, set B even, set A odd, set B odd, log"
  }

  set start [um [expr {[lindex $order 0] - [$core xMin]}]]
  if {abs($start - $offset) <= 2.0} {
    pass "row $lane start" [format "%.2f um from the west core edge" $start]
  } else {
    fail "row $lane start" [format "%.2f um from the west core edge, not %s" $start $offset]
  }

  dict for {use inst} $row {
    set box [$inst getBBox]
    set flush [expr {$lane == 0 ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
    if {!$flush} {
      fail "row $lane edge" "[$inst getName] is not flush with the $edge core edge"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "row $lane status" "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
  }

  foreach {west east} {set_a_even set_b_even set_a_odd set_b_odd} {
    set west_inst [dict get $row $west]
    set east_inst [dict get $row $east]
    set item "row $lane $west"
    if {[$west_inst getOrient] ne "MY" || [$east_inst getOrient] ne "R0"} {
      fail $item "orientations are [$west_inst getOrient] and [$east_inst getOrient], not MY and R0"
      continue
    }
    set gap [um [expr {[[$east_inst getBBox] xMin] - [[$west_inst getBBox] xMax]}]]
    if {$gap + 0.001 < $channel} {
      fail $item [format "pin channel is %.2f um, narrower than %s um" $gap $channel]
    } else {
      pass $item [format "MY and R0, pins face across %.2f um" $gap]
    }
  }
}

# Legal macros: inside the core, on the manufacturing grid, apart.
set grid [[$placed_db getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "[$inst getName] extends beyond the core"
    incr illegal
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail macros "[$inst getName] is off the manufacturing grid"
    incr illegal
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      fail macros "[$inst getName] overlaps [$other getName]"
      incr illegal
    }
  }
}
if {!$illegal} {
  pass macros "[llength $macros] macros inside the core, on grid, apart"
}

# Memory pins on M4 tracks
# An off-track pin of a memory stops the detailed router (DRT-0255).
set m4 [[$placed_db getTech] findLayer M4]
set m4_grid [$block findTrackGrid $m4]
set off_track 0
if {$m4_grid eq "NULL"} {
  fail "memory pins" "no M4 track grid"
  incr off_track
} else {
  set track_origin [lindex [$m4_grid getGridPatternY 0] 0]
  set track_pitch [lindex [$m4_grid getGridPatternY 0] 2]
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} continue
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] ne "M4"} continue
          set local [expr {([$shape yMin] + [$shape yMax]) / 2}]
          if {[$inst getOrient] in {MX R180}} {
            set local [expr {[[$inst getMaster] getHeight] - $local}]
          }
          set centre [expr {[[$inst getBBox] yMin] + $local}]
          if {($centre - $track_origin) % $track_pitch} {
            incr off_track
          }
        }
      }
    }
  }
  if {$off_track} {
    fail "memory pins" "$off_track memory pin shapes lie off the M4 tracks"
  } else {
    pass "memory pins" "every memory pin is centred on an M4 track"
  }
}

# Keep-outs: no cell within the keep-out of a memory.
set boxes {}
dict for {lane row} $memories {
  dict for {use inst} $row {
    set box [$inst getBBox]
    set grow [expr {round($keepout * $dbu) - 1}]
    lappend boxes [list [$inst getName] [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keep $boxes {
    lassign $keep name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {$intruders < 5} {
        puts "      [$inst getName] lies within the keep-out of $name"
      }
      incr intruders
    }
  }
}
if {$intruders} {
  fail keep-outs "$intruders cells within $keepout um of a memory"
} else {
  pass keep-outs "no cell within $keepout um of a memory"
}

# Pin channels stay free of cells, but for the rows at their ends beside
# the memory clock pins.
set opening [expr {round([setting MEMORY_CLOCK_OPENING] * $dbu)}]
set channel_cells 0
dict for {lane row} $memories {
  foreach {west east} {set_a_even set_b_even set_a_odd set_b_odd} {
    if {![dict exists $row $west] || ![dict exists $row $east]} continue
    set west_box [[dict get $row $west] getBBox]
    set east_box [[dict get $row $east] getBBox]
    set clock_y [$west_box yMax]
    foreach use [list $west $east] {
      foreach pin_name {rclk wclk} {
        set clock_y [expr {min($clock_y, [[[[dict get $row $use] findITerm $pin_name] getBBox] yMin])}]
      }
    }
    set split [expr {$clock_y - $opening}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] < [$east_box xMin] && [$box xMax] > [$west_box xMax] &&
          [$box yMin] < [$west_box yMax] && [$box yMax] > [$west_box yMin]} {
        if {[$box yMin] >= $split} continue
        if {$channel_cells < 5} {
          puts "      [$inst getName] lies in the pin channel of lane $lane $west"
        }
        incr channel_cells
      }
    }
  }
}
if {$channel_cells} {
  fail channels "$channel_cells cells in the memory pin channels"
} else {
  pass channels "memory pin channels are free of cells up to the rows by the clock pins"
}

# PINS
proc bits {block names} {
  set pins {}
  foreach name $names {
    if {[$block findBTerm $name] ne "NULL"} {
      lappend pins $name
      continue
    }
    set indexed {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
        lappend indexed [list $index [$bterm getName]]
      }
    }
    foreach entry [lsort -integer -decreasing -index 0 $indexed] {
      lappend pins [lindex $entry 1]
    }
  }
  return $pins
}
set expected_west [bits $block {
  ev0_valid ev0_refund ev0_queue ev0_cells vd0_valid vd0_admit clk_core rst_core_n
  ev1_valid ev1_refund ev1_queue ev1_cells vd1_valid vd1_admit
}]
set expected_south [bits $block {
  cfg_req cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata mig_busy mig_done mig_abort
  clk_cfg rst_cfg_n scan_en scan_in scan_out
}]

set west {}
set south {}
set row_end 0
if {[dict exists $memories 1 log]} {
  set row_end [[[dict get $memories 1 log] getBBox] xMax]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layers ne "M9"} {
      fail "supply pins" "$name has pins on [join $layers {, }], not only M9"
    }
    continue
  }
  if {[$box xMin] == [$die xMin]} {
    lappend west [list [$box yMin] $name]
    set want M4
  } elseif {[$box yMin] == [$die yMin]} {
    lappend south [list [$box xMin] $name]
    set want M5
    if {[$box xMin] <= $row_end} {
      fail "south pins" "$name lies west of the east end of lane 1's memory row"
    }
  } else {
    fail pins "$name is not on the west or south edge"
    continue
  }
  if {$layers ne $want} {
    fail pins "$name is on $layers, not $want"
  }
}
set west [lmap entry [lsort -integer -decreasing -index 0 $west] {lindex $entry 1}]
set south [lmap entry [lsort -integer -index 0 $south] {lindex $entry 1}]
if {$west eq $expected_west} {
  pass "west pins" "[llength $west] pins in order, north to south, on M4"
} else {
  fail "west pins" "order from north is [lrange $west 0 5] ..., expected [lrange $expected_west 0 5] ..."
}
if {$south eq $expected_south} {
  pass "south pins" "[llength $south] pins in order, west to east, on M5, east of the memory row"
} else {
  fail "south pins" "order from west is [lrange $south 0 5] ..., expected [lrange $expected_south 0 5] ..."
}

# SCAN CHAINS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The port that drives a net, through repeaters and clock gates.
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan inputs and scan output ports that a net reaches through repeaters.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[is_repeater $inst]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
  }
  return $found
}

# Spare cells stay off the chains and out of these counts.
set flops {}
set plain 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} continue
  if {[string match SDFH* $cell]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $cell]} {
    incr plain
  }
}
if {$plain} {
  fail "scan flops" "$plain flops or latches are not scan flops"
} else {
  pass "scan flops" "[llength $flops] flops, every one an SDFH"
}

set enable_ok 1
foreach inst $flops {
  if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    fail "scan enable" "SE of [$inst getName] does not come from scan_en"
    set enable_ok 0
    break
  }
}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![string match ICG* $cell]} continue
  if {[string match ICGx1_* $cell]} {
    fail "clock gates" "[$inst getName] is an $cell"
  }
  if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    fail "clock gates" "SE of clock gate [$inst getName] does not come from scan_en"
    set enable_ok 0
  }
}
if {$enable_ok} {
  pass "scan enable" "every scan flop and clock gate takes SE from scan_en"
}

set chained [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set item "chain $chain"
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail $item "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set members {}
  set clocks {}
  set loads [scan_loads [$port getNet]]
  set ends ""
  while {1} {
    if {[llength $loads] != 1} {
      fail $item "after [llength $members] flops the chain reaches [llength $loads] scan inputs or outputs"
      break
    }
    set load [lindex $loads 0]
    if {[string match scan_out* $load]} {
      set ends $load
      break
    }
    if {[dict exists $chained $load] || $load in $members} {
      fail $item "[$load getName] is stitched twice"
      break
    }
    lappend members $load
    lappend clocks [source_port [[$load findITerm CLK] getNet]]
    set loads [scan_loads [[$load findITerm QN] getNet]]
  }
  foreach member $members {
    dict set chained $member $chain
  }
  if {$ends ne "scan_out\[$chain\]"} {
    fail $item "ends at '$ends', not scan_out\[$chain\]"
    continue
  }
  set clocks [lsort -unique $clocks]
  set want [expr {$chain == 7 ? "clk_cfg" : "clk_core"}]
  if {$clocks ne $want} {
    fail $item "holds flops of [join $clocks { and }], not only $want"
    continue
  }
  if {[string match *sync_stage1* [[lindex $members end] getName]]} {
    fail $item "ends on the synchroniser first stage [[lindex $members end] getName]"
    continue
  }
  pass $item "[llength $members] $want flops, scan_in\[$chain\] to scan_out\[$chain\]"
}
set unchained [expr {[llength $flops] - [dict size $chained]}]
if {$unchained} {
  fail chains "$unchained scan flops are on no chain"
} else {
  pass chains "every scan flop is on exactly one of eight chains"
}

# SPARE CELLS
# Every group holds the configured kinds and one tie cell. Each spare is
# fixed and dont_touch, every input is on its group's tie net, no output
# has a load, and no spare flop is on a chain.
set spare_kinds [lsort [lmap name [setting SPARE_CELLS] {string cat $name _ASAP7_75t_ [setting SPARE_VT]}]]
set group_cells [dict create]
set group_ties [dict create]
set spare_faults {}
proc spare_fault {text} {
  global spare_faults
  if {$text in $spare_faults} return
  if {[llength $spare_faults] < 5} {
    puts "      $text"
  }
  lappend spare_faults $text
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set cell [[$inst getMaster] getName]
  if {![regexp {^spare_(\d+)_(tie|\d+)$} $name -> group role]} {
    spare_fault "$name is not named as a member of a spare group"
    continue
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    spare_fault "$name is [$inst getPlacementStatus], not fixed"
  }
  if {![$inst isDoNotTouch]} {
    spare_fault "$name is not dont_touch"
  }
  if {$role eq "tie"} {
    if {![regexp {^TIE(LO|HI)} $cell]} {
      spare_fault "$name is a $cell, not a tie cell"
    }
    dict set group_ties $group $inst
    continue
  }
  dict lappend group_cells $group $cell
  if {[dict exists $chained $inst]} {
    spare_fault "$name is on chain [dict get $chained $inst]"
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
      if {$driver eq "" || [[$driver getInst] getName] ne "spare_${group}_tie"} {
        spare_fault "$name/$pin is not tied by its group's tie cell"
      } elseif {![$net isDoNotTouch]} {
        spare_fault "tie net [$net getName] is not dont_touch"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        spare_fault "$name/$pin drives [$net getName], which has loads"
      }
    }
  }
}
set spare_count 0
foreach group [lsort -unique [concat [dict keys $group_cells] [dict keys $group_ties]]] {
  if {![dict exists $group_ties $group]} {
    spare_fault "spare group $group has no tie cell"
  }
  set cells [expr {[dict exists $group_cells $group] ? [dict get $group_cells $group] : {}}]
  incr spare_count [llength $cells]
  if {[lsort $cells] ne $spare_kinds} {
    spare_fault "spare group $group holds [lsort $cells], not the configured kinds"
  }
}
set groups [dict size $group_ties]
set others [expr {[llength [$block getInsts]] - $spare_count - $groups}]
if {!$spare_count} {
  fail "spare cells" "no spare groups"
} elseif {[llength $spare_faults]} {
  fail "spare cells" "[llength $spare_faults] faults in $groups spare groups"
} else {
  pass "spare cells" [format "%d in %d groups, %.2f a hundred other instances, fixed, tied, unloaded, off the chains" \
    $spare_count $groups [expr {100.0 * $spare_count / $others}]]
}

# ROUTING AND POWER LAYERS
if {[setting MAX_ROUTING_LAYER] eq "M7" && [setting MIN_ROUTING_LAYER] in {M1 M2}} {
  pass "signal layers" "signals are routed from [setting MIN_ROUTING_LAYER] to M7"
} else {
  fail "signal layers" "signal routing is set to [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], not up to M7"
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "power grid" "$name has no net"
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  set missing {}
  foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    if {$layer ni $layers} {
      lappend missing $layer
    }
  }
  if {[llength $missing]} {
    fail "power grid" "$name has no straps on [join $missing {, }]"
  } else {
    pass "power grid" "$name on [join $layers { }]"
  }
}

# Every supply pin on its net, the memories' too.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      if {$loose < 5} {
        puts "      [$inst getName]/[[$iterm getMTerm] getName] is not on $want"
      }
      incr loose
    }
  }
}
if {$loose} {
  fail supplies "$loose supply pins are not on their net"
} else {
  pass supplies "every supply pin is on VDD or VSS"
}

puts ""
if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all checks pass"
exit 0
