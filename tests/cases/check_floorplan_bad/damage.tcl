read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# MIRRORED MEMORY
foreach inst [$block getInsts] {
  if {[string match *lane*0*set_b_even* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus LOCKED
    set memory $inst
  }
}

# TWO WEST PINS SWAPPED
set first [lindex [[$block findBTerm ev0_valid] getBPins] 0]
set second [lindex [[$block findBTerm ev0_refund] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set layer [$first_box getTechLayer]
set first_rect [list [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_rect [list [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
odb::dbBox_create $first $layer {*}$second_rect
odb::dbBox_create $second $layer {*}$first_rect

# A CLK_CFG FLOP MOVED TO THE CORE CLOCK
set core_clock [[$block findBTerm clk_core] getNet]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] &&
      [[[$inst findITerm CLK] getNet] getName] eq [[[$block findBTerm clk_cfg] getNet] getName]} {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $core_clock
    break
  }
}

# A CELL IN A PIN CHANNEL
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]]} {
    set box [$memory getBBox]
    $inst setLocation [expr {[$box xMin] - 5000}] [expr {[$box yMin] + 5400}]
    break
  }
}

# A SPARE CELL UNFIXED AND ONE OF ITS INPUTS UNTIED
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_\d+$} [$inst getName]]} continue
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
    break
  }
  break
}

# DIE WIDENED BY A SITE ROW OF MARGIN
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 4320}] [$die yMax]]

write_db $::env(BAD_ODB)
