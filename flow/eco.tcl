# Sessions with several corners mix their clock latencies, so the ECO works
# at the one corner that its edits are judged at.
define_corners $::env(ECO_CORNER)
foreach file $::env(ECO_LIB_FILES) {
  read_liberty $file
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

# SUPPLIES
# global_connect leaves dont_touch cells alone, and odb refuses to connect
# them while they are marked.
set joined 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} continue
    set net [dict get {POWER VDD GROUND VSS SIGNAL {} CLOCK {} ANALOG {} RESET {} SCAN {} TIEOFF {}} \
      [[$iterm getMTerm] getSigType]]
    if {$net eq ""} continue
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect [$block findNet $net]
    $inst setDoNotTouch $held
    incr joined
  }
}
utl::info FLW 1001 "Joined $joined supply pins to their nets."

# EDITS
foreach script $::env(ECO_EDITS) {
  source $script
}

write_db $::env(ECO_OUT)
