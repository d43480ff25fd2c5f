set block [ord::get_db_block]
source $::env(PROJECT_ROOT)/flow/scan_procs.tcl

# SCAN CHAINS BY CLOCK LEAF
# Placement stitches the chains by location before the tree exists, so
# neighbours in a chain often hang on different gate clones and leaves, and
# the shift path then needs hold buffers for the skew, the derate of the
# non-common clock path and the uncertainty. Here the chains are stitched
# again, flop by flop within each leaf, leaf by leaf within each gate clone,
# so that most links share their leaf driver. Membership and polarity rules
# are those of scan_stitch.tcl.

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The clock gate above a leaf, or the port for the free-running tree.
proc leaf_gate {net} {
  while {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc point_of {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc gap {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Greedy nearest-neighbour order of items, each {point payload}, from a
# start point.
proc nearest_order {items from} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_gap ""
    set index 0
    foreach item $items {
      set distance [gap $from [lindex $item 0]]
      if {$best_gap eq "" || $distance < $best_gap} {
        set best_gap $distance
        set best $index
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 1]
    set from [lindex $item 0]
  }
  return $order
}

# FLOPS BY CLOCK, GATE AND LEAF
set tree [dict create]
set tree_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set leaf_net [[$inst findITerm CLK] getNet]
  set clock [clock_source $leaf_net]
  if {$clock ni {clk_core clk_cfg}} {
    utl::error FLW 981 "Flop [$inst getName] is clocked from '$clock', which has no scan chain."
  }
  set gate [leaf_gate $leaf_net]
  dict set tree $clock $gate [$leaf_net getName] {}
  dict lappend tree_flops [list $clock $gate [$leaf_net getName]] $inst
}

# ORDER
# Gates by their sinks' centre, then leaves, then flops, each nearest to
# where the order stands, from the south-west corner.
proc clock_order {tree tree_flops clock} {
  set core [[ord::get_db_block] getCoreArea]
  set from [list [$core xMin] [$core yMin]]
  set gates {}
  dict for {gate leaves} [dict get $tree $clock] {
    set members {}
    dict for {leaf unused} $leaves {
      lappend members {*}[dict get $tree_flops [list $clock $gate $leaf]]
    }
    lappend gates [list [centre $members] $gate]
  }
  set order {}
  foreach gate [nearest_order $gates $from] {
    set leaves {}
    dict for {leaf unused} [dict get $tree $clock $gate] {
      set members [dict get $tree_flops [list $clock $gate $leaf]]
      lappend leaves [list [centre $members] $members]
    }
    foreach members [nearest_order $leaves $from] {
      set flops [lmap inst $members {list [point_of $inst] $inst}]
      set flops [nearest_order $flops $from]
      lappend order {*}$flops
      set from [point_of [lindex $flops end]]
    }
  }
  return $order
}

set core_flops [clock_order $tree $tree_flops clk_core]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < 7} {incr chain} {
  lappend chains [lrange $core_flops [expr {$chain * $count / 7}] [expr {($chain + 1) * $count / 7 - 1}]]
}
lappend chains [clock_order $tree $tree_flops clk_cfg]

set chains [lmap members $chains {end_off_synchroniser $members}]

# STITCH
# Each chain starts on the net that its scan input buffer drives and ends
# on the input of its scan output buffer, which moves beside the new last
# flop. The output buffer is dont_touch, which odb also applies to its
# connections, so the mark is lifted for the move. Repair cannot buffer a
# net ahead of a dont_touch load, so a distant output buffer would stop it.
proc relink {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

set links [dict create leaf 0 gate 0 root 0]
set order [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
foreach members $chains {
  set input [scan_input_buffer [$block findBTerm "scan_in\[$chain\]"]]
  if {$input eq "NULL"} {
    utl::error FLW 983 "scan_in\[$chain\] drives no buffer of its own."
  }
  set net [[$input findITerm Y] getNet]
  set previous ""
  foreach flop $members {
    relink [$flop findITerm SI] $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $net
    }
    if {$previous ne ""} {
      set here [[$flop findITerm CLK] getNet]
      set there [[$previous findITerm CLK] getNet]
      if {$here eq $there} {
        dict incr links leaf
      } elseif {[leaf_gate $here] eq [leaf_gate $there]} {
        dict incr links gate
      } else {
        dict incr links root
      }
    }
    set previous $flop
    puts $order "$chain [$flop getName]"
  }
  set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set output [scan_driver $output_net]
  if {$output eq "NULL" || ![string match BUF* [[$output getMaster] getName]]} {
    utl::error FLW 984 "scan_out\[$chain\] has no port buffer."
  }
  relink [$output findITerm A] $net
  $output setLocation {*}[[lindex $members end] getLocation]
  incr chain
}
close $order

# Repair buffers that drove only the old links are left without loads.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || [$out getSigType] eq "CLOCK"} continue
    if {[llength [$out getBTerms]]} continue
    set loads 0
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr removed
    set again 1
  }
}
utl::info FLW 985 [format "Stitched the chains again by clock leaf: %d links within a leaf, %d within a gate, %d across gates; removed %d unloaded buffers." \
  [dict get $links leaf] [dict get $links gate] [dict get $links root] $removed]
