# SETTINGS AND REPORT
proc fail {text} {
  puts "$::script_name: $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

proc say {text} {
  puts $text
  puts $::report $text
}

proc ps {value} {
  return [format %.1f $value]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# CELLS, PINS AND NETS
proc is_tree_master {name} {
  return [regexp {^(BUF|INV|ICG|CKINV|HB)} $name]
}

proc is_gate_master {name} {
  return [string match ICG* $name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no net on the $name port"
  }
  return [$port getNet]
}

# TREE WALK
# From the clock port through buffers, inverters and clock gates. A
# register or memory clock pin on a tree net is a sink, any other pin an
# other load. Each cell and sink records its driver, the nearest clock gate
# above it and its depth in tree cells. The memory write clock is not a
# register clock in its Liberty view, so the clock attribute of the pin
# counts as well. The results are the globals cells, sinks and other_loads,
# and per cell the arrays tree_loads, sink_loads and foreign_loads.
proc walk_clock_tree {clock_name} {
  global cells sinks other_loads tree_loads sink_loads foreign_loads
  set cells [dict create]
  set sinks {}
  set other_loads {}
  set queue [list [port_net $clock_name] "" free 0]
  while {[llength $queue]} {
    set queue [lassign $queue net driver owner depth]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {![is_tree_master $master]} {
        set pin [sta_pin $iterm]
        if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
          lappend sinks [list $pin $driver $owner $depth]
        } else {
          lappend other_loads [list [get_full_name $pin] $driver]
        }
        continue
      }
      if {[dict exists $cells $name]} {
        fail "tree cell $name is reached twice"
      }
      set out [output_net $inst]
      dict set cells $name [dict create inst $inst master $master driver $driver owner $owner in $net \
        depth [expr {$depth + 1}] out $out]
      if {$out ne "NULL"} {
        set below [expr {[is_gate_master $master] ? $name : $owner}]
        lappend queue $out $name $below [expr {$depth + 1}]
      }
    }
  }
  if {![llength $sinks]} {
    fail "$clock_name reaches no clock sink"
  }

  # Loads of every tree cell.
  dict for {name cell} $cells {
    set tree_loads($name) {}
    set sink_loads($name) 0
    set foreign_loads($name) 0
  }
  dict for {name cell} $cells {
    set driver [dict get $cell driver]
    if {$driver ne ""} {
      lappend tree_loads($driver) $name
    }
  }
  foreach sink $sinks {
    set driver [lindex $sink 1]
    if {$driver ne ""} {
      incr sink_loads($driver)
    }
  }
  foreach load $other_loads {
    set driver [lindex $load 1]
    if {$driver ne ""} {
      incr foreign_loads($driver)
    }
  }
}

# ROLES
# Topology decides first, in this order:
#   gate      an ICG master
#   root      a cell with a clock gate anywhere below it
#   leaf      a cell that drives a sink or any other load outside the tree
#   root      a cell of an unbranched chain below the port or a root cell,
#             the head of the free-running tree
#   gated     a cell of an unbranched chain below a gate, the gated trunk
# A delay buffer in such a chain counts as a delay. The name decides the
# rest: clk_delay* and unbranched CLOCK_DELAY_BUFFER masters are delays,
# clk_repeater* repeaters, clk_core_root and clk_core_free root,
# clk_gate_trunk* gated trunks and clkbuf_* the builder's inner levels. A
# cell that fits none stops the script. The delay buffer's size is the
# global delay_master, and the results are the globals roles, role_names
# and role_of.
proc single_load_net {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads == 1}]
}

proc is_delay {name cell} {
  global delay_master
  if {[string match clk_delay* $name]} {
    return 1
  }
  set size [regsub {_ASAP7_75t_.*} [dict get $cell master] {}]
  return [expr {$size eq $delay_master && [llength $::tree_loads($name)] == 1}]
}

# In an unbranched chain every cell drives a single net with a single load,
# and every cell but the first is the only load of its input net. The first
# may share its input, as the free-running tree's head shares the root's.
proc is_chain_cell {name first} {
  global cells above_gate tree_loads
  set cell [dict get $cells $name]
  if {[is_gate_master [dict get $cell master]] || [dict exists $above_gate $name]} {
    return 0
  }
  if {[dict get $cell out] eq "NULL" || [llength $tree_loads($name)] != 1} {
    return 0
  }
  return [expr {($first || [single_load_net [dict get $cell in]]) && [single_load_net [dict get $cell out]]}]
}

proc assign_tree_roles {} {
  global cells tree_loads sink_loads foreign_loads above_gate roles role_names role_of
  set above_gate {}
  dict for {name cell} $cells {
    if {![is_gate_master [dict get $cell master]]} continue
    set up [dict get $cell driver]
    while {$up ne "" && ![dict exists $above_gate $up]} {
      dict set above_gate $up 1
      set up [dict get $cells $up driver]
    }
  }

  set chain {}
  dict for {name cell} $cells {
    set driver [dict get $cell driver]
    if {$driver eq "" || [dict exists $above_gate $driver]} {
      set kind root
    } elseif {[is_gate_master [dict get $cells $driver master]]} {
      set kind gated
    } else {
      continue
    }
    set first 1
    while {[is_chain_cell $name $first]} {
      dict set chain $name $kind
      set name [lindex $tree_loads($name) 0]
      set first 0
    }
  }

  set roles {gate root gated leaf delay repeater builder}
  set role_names [dict create gate "clock gates" root "root and root trunk" gated "gated trunks" \
    leaf "leaf drivers" delay "delay buffers" repeater "repeaters" builder "other builder cells"]
  set role_of [dict create]
  set unplaced {}
  dict for {name cell} $cells {
    set master [dict get $cell master]
    if {[is_gate_master $master]} {
      set role gate
    } elseif {[dict exists $above_gate $name]} {
      set role root
    } elseif {$sink_loads($name) || $foreign_loads($name)} {
      set role leaf
    } elseif {[dict exists $chain $name]} {
      set role [expr {[is_delay $name $cell] ? "delay" : [dict get $chain $name]}]
    } elseif {[is_delay $name $cell]} {
      set role delay
    } elseif {[string match clk_repeater* $name]} {
      set role repeater
    } elseif {$name in {clk_core_root clk_core_free}} {
      set role root
    } elseif {[string match clk_gate_trunk* $name]} {
      set role gated
    } elseif {[string match clkbuf_* $name]} {
      set role builder
    } else {
      lappend unplaced "$name ($master)"
      continue
    }
    dict set role_of $name $role
  }

  # A second driver that the clock-slew ECO added takes the role of the
  # driver whose input net it shares.
  set left {}
  foreach entry $unplaced {
    set name [lindex $entry 0]
    set twin ""
    if {[string match clock_split_* $name]} {
      set in [dict get $cells $name in]
      dict for {other cell} $cells {
        if {$other ne $name && [dict get $cell in] eq $in && [dict exists $role_of $other]} {
          set twin $other
          break
        }
      }
    }
    if {$twin eq ""} {
      lappend left $entry
    } else {
      dict set role_of $name [dict get $role_of $twin]
    }
  }
  if {[llength $left]} {
    fail "[llength $left] tree cells fit no role: [join [lrange $left 0 9] {, }]"
  }
}

# CLOCK PORT TREES
# Each port's tree is walked through buffers, inverters and clock gates. A
# cell records its driver, so the common point of two sinks is found by
# walking up from both. Every sink pin records its driver, and with
# tree_pins set the input pins of the tree cells do as well, so that a
# clock gating check has a common point too. Cells with a gate below them
# form the root and trunk. The results are the globals parent, owner,
# tree_clock, gate_cell, sink_driver and above_gate.
proc trace_clock_ports {clock_names tree_pins} {
  global parent owner tree_clock gate_cell sink_driver above_gate
  set parent [dict create]
  set owner [dict create]
  set tree_clock [dict create]
  set gate_cell [dict create]
  set sink_driver [dict create]
  foreach clock_name $clock_names {
    set queue [list [port_net $clock_name] $clock_name free]
    while {[llength $queue]} {
      set queue [lassign $queue net driver gate]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set tree_cell [is_tree_master $master]
        if {$tree_pins || !$tree_cell} {
          dict set sink_driver [get_full_name [sta_pin $iterm]] $driver
        }
        if {!$tree_cell} continue
        if {[dict exists $parent $name]} {
          fail "tree cell $name is reached twice"
        }
        dict set parent $name $driver
        dict set owner $name $gate
        dict set tree_clock $name $clock_name
        if {[is_gate_master $master]} {
          dict set gate_cell $name 1
        }
        set out [output_net $inst]
        if {$out ne "NULL"} {
          lappend queue $out $name [expr {[is_gate_master $master] ? $name : $gate}]
        }
      }
    }
  }

  set above_gate [dict create]
  foreach name [dict keys $gate_cell] {
    set up [dict get $parent $name]
    while {[dict exists $parent $up] && ![dict exists $above_gate $up]} {
      dict set above_gate $up 1
      set up [dict get $parent $up]
    }
  }
}

proc ancestors {cell} {
  set chain {}
  while {[dict exists $::parent $cell]} {
    lappend chain $cell
    set cell [dict get $::parent $cell]
  }
  return [lappend chain $cell]
}

# The common point of the clock paths to two sink pins, as a class:
#   leaf     the same leaf driver
#   gate     the same gate clone, on different leaf drivers
#   ungated  a branch with no gate in it (the free-running tree, clk_cfg)
#   trunk    the root and trunk alone
proc common_class {launch capture} {
  global sink_driver parent owner gate_cell above_gate tree_clock
  foreach pin [list $launch $capture] {
    if {![dict exists $sink_driver $pin]} {
      return "no common clock point"
    }
  }
  set launch_leaf [dict get $sink_driver $launch]
  set capture_leaf [dict get $sink_driver $capture]
  set clock [expr {[dict exists $tree_clock $launch_leaf] ? [dict get $tree_clock $launch_leaf] : $launch_leaf}]
  if {$launch_leaf eq $capture_leaf} {
    return "$clock leaf"
  }
  set above [ancestors $launch_leaf]
  foreach cell [ancestors $capture_leaf] {
    if {$cell in $above} {
      if {![dict exists $parent $cell]} {
        return "$clock trunk"
      }
      if {[dict exists $gate_cell $cell] || [dict get $owner $cell] ne "free"} {
        return "$clock gate"
      }
      if {[dict exists $above_gate $cell]} {
        return "$clock trunk"
      }
      return "$clock ungated"
    }
  }
  return "no common clock point"
}

proc clock_class_order {} {
  set order {}
  foreach clock_name {clk_core clk_cfg} {
    foreach kind {leaf gate ungated trunk} {
      lappend order "$clock_name $kind"
    }
  }
  return $order
}

proc class_label {class} {
  set names [dict create leaf "same leaf driver" gate "same gate clone" ungated "same ungated branch" \
    trunk "root and trunk only"]
  if {[llength $class] == 2 && [dict exists $names [lindex $class 1]]} {
    return "[lindex $class 0] [dict get $names [lindex $class 1]]"
  }
  return $class
}

# FANOUT OF A BUFFER
# The pins that a cell's output reaches through further buffers and
# inverters, as master and pin name pairs, and the ports as port and name.
proc end_pins {inst} {
  set found {}
  set queue [list $inst]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    set net [output_net $inst]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
        lappend queue $load
      } else {
        lappend found [list [[$load getMaster] getName] [[$iterm getMTerm] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

# A fanout that reaches a scan input (SI) of an SDFH flip-flop is a shift
# path, any other pin a functional one.
proc fanout_kind {pins} {
  set shift 0
  set functional 0
  foreach pin $pins {
    lassign $pin master name
    if {[string match SDFH* $master] && $name eq "SI"} {
      set shift 1
    } else {
      set functional 1
    }
  }
  return [expr {$shift && $functional ? "both" : $shift ? "shift" : $functional ? "functional" : "open"}]
}

# REMOVE HOLD BUFFERS
# Each buffer's loads move to its input net, and the buffer and its output
# net go.
proc remove_hold_buffers {buffers} {
  foreach inst $buffers {
    set input [[$inst findITerm A] getNet]
    set output [output_net $inst]
    if {$input eq "NULL" || $output eq "NULL"} {
      fail "hold buffer [$inst getName] is not connected on both sides"
    }
    if {[llength [$output getBTerms]] && [llength [$input getBTerms]]} {
      fail "hold buffer [$inst getName] stands between two ports"
    }
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    foreach bterm [$output getBTerms] {
      $bterm disconnect
      $bterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}
