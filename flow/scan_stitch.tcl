set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# Move every load of a net that is driven by a tie cell to another net, and
# remove the tie cell once it drives nothing.
proc move_loads {block from to} {
  set driver ""
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    $iterm disconnect
    $iterm connect $to
  }
  foreach bterm [$from getBTerms] {
    $bterm disconnect
    $bterm connect $to
  }
  if {$driver ne ""} {
    set tie [$driver getInst]
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $from
}

# The net that a scan output port is tied low on, behind any port buffer.
proc tied_net {bterm} {
  set net [$bterm getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 941 "[$bterm getName] has no driver to replace."
    }
    set cell [[$driver getMaster] getName]
    if {[string match TIELO* $cell]} {
      return $net
    }
    if {![string match BUF* $cell]} {
      utl::error FLW 942 "[$bterm getName] is driven by [$driver getName], not tied low."
    }
    set net [[$driver findITerm A] getNet]
  }
}

# A scan output port gets a buffer of its own between the chain's last flop,
# whose output also feeds the logic, and the pin: the port buffer that
# placement made, if it drives the port alone, or a new one. It is marked
# dont_touch: on the first full run, timing repair removed the port buffers
# of two chains and left their ports on the flops' functional nets.
proc port_buffer {block bterm flop chain} {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
    set driver [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      connect_supplies $block $driver
      $driver setDoNotTouch 1
      return
    }
  }
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  if {$master eq "NULL"} {
    utl::error FLW 946 "No cell $::env(SCAN_PORT_BUFFER) for the scan port buffers."
  }
  $bterm disconnect
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  lassign [$flop getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  connect_supplies $block $buffer
  $buffer setDoNotTouch 1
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

# FLOPS BY CLOCK
set flops [dict create clk_core {} clk_cfg {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    utl::error FLW 943 "Flop [$inst getName] is clocked from '$clock', which has no scan chain."
  }
  dict lappend flops $clock $inst
}

# ORDER BY LOCATION
# Flops are taken in bands 5.4 um tall, west to east and back in turn, so
# that each chain stitches neighbours and covers one compact area.
set band [expr {round(5.4 * $dbu)}]
proc by_band {a b} {
  set order [expr {[lindex $a 0] - [lindex $b 0]}]
  if {$order != 0} { return $order }
  return [expr {[lindex $a 1] - [lindex $b 1]}]
}
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -command by_band $keyed] {lindex $entry 2}]
}

# CHAINS 0 TO 6 ON CLK_CORE, CHAIN 7 ON CLK_CFG
set core_flops [serpentine [dict get $flops clk_core] $band]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $count / 7}]
  set last [expr {($chain + 1) * $count / 7 - 1}]
  lappend chains [lrange $core_flops $first $last]
}
lappend chains [serpentine [dict get $flops clk_cfg] $band]

# A chain never ends on a synchroniser's first stage, whose output must
# reach its second stage and nothing else.
set chains [lmap members $chains {
  set end [expr {[llength $members] - 1}]
  while {$end >= 0 && [string match *sync_stage1* [[lindex $members $end] getName]]} {
    incr end -1
  }
  if {$end < 0} {
    utl::error FLW 944 "A scan chain holds only synchroniser first stages."
  }
  set tail [lindex $members $end]
  concat [lreplace $members $end $end] [list $tail]
}]

# STITCH
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s %-9s  %s" chain clock flops polarity "first / last"]
set order [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
foreach members $chains {
  set clock [expr {$chain == 7 ? "clk_cfg" : "clk_core"}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $net
  }
  foreach flop $members {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $net
    }
    puts $order "$chain [$flop getName]"
  }
  move_loads $block [tied_net [$block findBTerm "scan_out\[$chain\]"]] $net
  port_buffer $block [$block findBTerm "scan_out\[$chain\]"] [lindex $members end] $chain

  set polarity [expr {[llength $members] % 2 ? "inverted" : "true"}]
  puts $report [format "%-6d %-9s %7d %-9s  %s / %s" $chain $clock [llength $members] $polarity \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr chain
}
close $order
close $report
utl::info FLW 945 "Stitched [llength [dict get $flops clk_core]] clk_core and [llength [dict get $flops clk_cfg]] clk_cfg flops into eight chains."
