set block [ord::get_db_block]

# ROWS OUT OF THE MEMORY CHANNELS
# Placement blockages alone do not keep the global placer out, so the rows
# under each channel blockage are cut away, but for the rows that the clock
# tree stage opens beside the memory clock pins.
set openings [[odb::dbStringProperty_find $block clock_leaf_openings] getValue]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set area [$blockage getBBox]
  if {[list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] in $openings} continue
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [$area yMax] || [$box yMax] <= [$area yMin]} continue
    if {[$box xMin] >= [$area xMax] || [$box xMax] <= [$area xMin]} continue
    set site [$row getSite]
    set pitch [$row getSpacing]
    lassign [$row getOrigin] x y
    set name [$row getName]
    set orient [$row getOrient]
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    set west_sites [expr {([$area xMin] - $x) / $pitch}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $pitch
    }
    set east_x [expr {$x + (([$area xMax] - $x + $pitch - 1) / $pitch) * $pitch}]
    set east_sites [expr {$sites - ($east_x - $x) / $pitch}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $pitch
    }
  }
}

# TAPS AND END CAPS
# Rows stop one keep-out short of every memory, and taps stand at most 20 um
# apart in a row so that every cell is well within the kit's 30 um tap reach.
tapcell \
  -distance 20 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MEMORY_KEEPOUT) \
  -halo_width_y $::env(MEMORY_KEEPOUT)

# SPARE CELLS
source $::env(PROJECT_ROOT)/flow/spare_cells.tcl
