set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PROJECT_ROOT)/flow/scan_procs.tcl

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

# A scan input port drives a buffer of its own, whose output starts the
# chain. Without one, hold repair in release 1.1 left scan_in[5] on its
# first flop's SI pin, and the port had no buffer. It is not dont_touch,
# because hold repair inserts its buffers at the port and stops on a port
# whose only load is dont_touch (RSZ-3009).
proc input_buffer {block bterm chain} {
  set buffer [scan_input_buffer $bterm]
  if {$buffer eq "NULL"} {
    set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
    if {$master eq "NULL"} {
      utl::error FLW 947 "No cell $::env(SCAN_PORT_BUFFER) for the scan port buffers."
    }
    set port_net [$bterm getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block [$bterm getName]]
      $bterm connect $port_net
    }
    set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $buffered
    }
    set buffer [odb::dbInst_create $block $master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffered
    set core [$block getCoreArea]
    set box [$bterm getBBox]
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    set x [expr {min([$core xMax] - $margin, max([$core xMin], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {min([$core yMax] - $margin, max([$core yMin], ([$box yMin] + [$box yMax]) / 2))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  return [[$buffer findITerm Y] getNet]
}

# FLOPS BY CLOCK
set flops [dict create clk_core {} clk_cfg {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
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

set chains [lmap members $chains {end_off_synchroniser $members}]

# STITCH
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s %-9s  %s" chain clock flops polarity "first / last"]
set order [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
foreach members $chains {
  set clock [expr {$chain == 7 ? "clk_cfg" : "clk_core"}]
  set net [input_buffer $block [$block findBTerm "scan_in\[$chain\]"] $chain]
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
