set block [ord::get_db_block]

# CLOCK WIRE ESTIMATE
# The platform's clock wire figure (51 ohm/um) is far above M5's, and the
# tree is routed on M4 and up, so the builder and every later estimate judge
# the tree's wires as M5.
set_wire_rc -clock -layer M5

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# MEMORY CLOCK PINS OFF THE TREE
# The tree builder puts every macro clock pin on a tree of its own, which
# clocks the memories well ahead of their registers. Each memory clock pin is
# taken off its gated net here, and post_cts.tcl hangs it on the register
# tree of the same gate.
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 951 "Memory clock pin [get_full_name $pin] is not connected."
    }
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 952 "Took [llength $::memory_clock_pins] memory clock pins off the tree."

# CLOCK GATES CLONED BY REGION
# The core is cut into a grid of regions, and each gate gets a clone in
# every region that holds enough of its sinks. A gate's sinks spread over
# most of the die, so a single gate's tree ran from its centre out to far
# corners, and those sinks came out up to 60 ps later than the rest.
# Each clone is placed at the centre of its own sinks, memory clock pins
# included, and takes the enable and test enable of its gate. The tree
# builder later moves it to the centre of its flip-flops' bounding box. Its clock pin
# leaves the root net, so that the builder makes each clone's tree from its
# own centre and the free-running registers' tree on clk_core alone.
# post_cts.tcl feeds every gate from the root.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set columns $::env(CLOCK_REGIONS_X)
set region_rows $::env(CLOCK_REGIONS_Y)
set minimum $::env(CLOCK_REGION_MIN_SINKS)

proc region_of {core columns rows x y} {
  set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) * $columns / [$core dx]))}]
  set row [expr {min($rows - 1, max(0, ($y - [$core yMin]) * $rows / [$core dy]))}]
  return [expr {$row * $columns + $column}]
}

proc legal_location {block x y} {
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    set gap [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set site [[$row getSite] getWidth]
      set best [list $gap [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}] [$box yMin] [$row getOrient]]
    }
  }
  return [lrange $best 1 end]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {![llength $gates]} {
  utl::error FLW 953 "No clock gates found."
}

set ::clock_gate_pins {}
set clock_nets [list clk_core]
set clones 0
foreach gate $gates {
  set clock [$gate findITerm CLK]
  set gated [driven_net $gate]
  $clock disconnect
  $gate swapMaster [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]

  # Sinks by region, flip-flops and memory clock pins alike
  set sinks [dict create]
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    dict lappend sinks [region_of $core $columns $region_rows $x $y] [list flop $iterm $x $y]
  }
  set index 0
  foreach entry $::memory_clock_pins {
    lassign $entry inst_name pin_name net_name
    if {$net_name eq [$gated getName]} {
      lassign [[[$block findInst $inst_name] findITerm $pin_name] getAvgXY] ok x y
      dict lappend sinks [region_of $core $columns $region_rows $x $y] [list memory $index $x $y]
    }
    incr index
  }

  # A region with too few sinks joins the nearest region that keeps a gate.
  set kept [lmap region [dict keys $sinks] {
    if {[llength [dict get $sinks $region]] < $minimum} continue
    set region
  }]
  if {![llength $kept]} {
    set kept [lindex [lsort -command [list apply {{sinks a b} {expr {[llength [dict get $sinks $b]] - [llength [dict get $sinks $a]]}}} $sinks] [dict keys $sinks]] 0]
  }
  set groups [dict create]
  dict for {region members} $sinks {
    set target $region
    if {$region ni $kept} {
      set best ""
      foreach other $kept {
        set gap [expr {abs($other % $columns - $region % $columns) + abs($other / $columns - $region / $columns)}]
        if {$best eq "" || $gap < $best} {
          set best $gap
          set target $other
        }
      }
    }
    dict lappend groups $target {*}$members
  }

  # The largest group keeps the gate itself.
  set order [lsort -command [list apply {{groups a b} {expr {[llength [dict get $groups $b]] - [llength [dict get $groups $a]]}}} $groups] [dict keys $groups]]
  foreach region $order {
    set members [dict get $groups $region]
    if {$region eq [lindex $order 0]} {
      set inst $gate
      set net $gated
    } else {
      set inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_r$region"]
      foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "CLK" || [$iterm getNet] eq "NULL"} continue
        [$inst findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_r$region"]
      $net setSigType CLOCK
      [$inst findITerm GCLK] connect $net
      foreach member $members {
        lassign $member kind item
        if {$kind eq "flop"} {
          $item disconnect
          $item connect $net
        } else {
          lset ::memory_clock_pins $item 2 [$net getName]
        }
      }
      incr clones
    }
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 2]
      incr sum_y [lindex $member 3]
    }
    lassign [legal_location $block [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]] x y orient
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    lappend ::clock_gate_pins [list [$inst getName] clk_core]
    if {[llength [$net getITerms]] > 1} {
      lappend clock_nets [$net getName]
    }
    utl::info FLW 955 [format "Clock gate %s at (%.1f, %.1f) for %d sinks." [$inst getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $members]]
  }
}
utl::info FLW 956 "Cloned $clones clock gates over $columns by $region_rows regions."
lappend clock_nets clk_cfg

# The builder makes a tree on the listed nets alone.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $clock_nets { }]}"
utl::info FLW 954 "Clock tree nets: [join $clock_nets {, }]."
