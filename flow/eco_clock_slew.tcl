# CLOCK SLEW BY FLAVOUR SWAP
# The driver of a clock net whose loads see more than the target slew at the
# typical corner gets its SLVT twin, which has the same footprint and pins,
# so the routing stands as it is.
set target $::env(ECO_CLOCK_SLEW)
set db [ord::get_db]

proc clock_tree_nets {port} {
  set found {}
  set nets [list [get_nets -quiet [[[[ord::get_db_block] findBTerm $port] getNet] getName]]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $found [get_full_name $net]]} continue
    dict set found [get_full_name $net] $net
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set inst [get_cells -of_objects $pin]
      if {![regexp {^(BUF|INV|ICG|HB)} [get_property $inst ref_name]]} continue
      foreach out [get_pins -quiet -of_objects $inst -filter "direction==output"] {
        set next [get_nets -quiet -of_objects $out]
        if {$next ne ""} {
          lappend nets $next
        }
      }
    }
  }
  return [dict values $found]
}

set nets [concat [clock_tree_nets clk_core] [clock_tree_nets clk_cfg]]
set swapped 0
foreach net $nets {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst <= $target} continue
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {$driver eq ""} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set name [[$inst getMaster] getName]
  if {![regexp {^(BUF.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
    utl::warn FLW 1002 [format "Clock net %s sees %.1f ps from %s, which has no faster twin." \
      [get_full_name $net] $worst $name]
    continue
  }
  $inst swapMaster [$db findMaster ${stem}SL]
  utl::info FLW 1003 [format "Clock net %s: %.1f ps, driver %s now %sSL." [get_full_name $net] $worst [$inst getName] $stem]
  incr swapped
}

set worst 0.0
foreach net $nets {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
}
utl::info FLW 1004 [format "Swapped %d clock drivers, worst clock pin slew %.1f ps at %s." $swapped $worst $::env(ECO_CORNER)]
