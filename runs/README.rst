Runs
====

Each row is one run of the flow. Slack is at the SS corner with 5% OCV and
the 35 ps setup uncertainty; placed figures use ideal clocks. The memory has
a typical view only, so every figure that includes its paths is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - partial (16 pools)
     - migration units empty
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 74,251
     - 11,805
     - Pool count
   * - partial8 (8 pools)
     - migration units empty
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 47,484
     - 8,576
     - Pool count
   * - base
     - ``ad270d1`` with the migration units of 06:54
     - global placement
     - +20.9
     - 0
     - -7.9 (FF, not repaired)
     - 
     - 
     - 56,386 before scan, 54,462 placed
     - 9,521 synthesised
     - Placement at 8 pools
   * - real_r1
     - as base
     - global route; detailed route stopped
     - -11.5
     - -146.4
     - +9.3
     - 0
     - DRT-0255 at the log memory's pins
     - 54,900
     - 7,124 cells
     - First route
   * - freeze1
     - ``d8f3376``, outline 167.724 x 119.88 um
     - detailed route stopped (DRT-0255, memory pins off track)
     - +14.5 placed
     - 0
     - -9.0 placed (FF, not repaired)
     - 
     - 
     - 64,937 before scan, 62,521 placed
     - 10,451 synthesised
     - Placement of the freeze candidate
   * - freeze1, second floorplan
     - ``d8f3376``, outline 166.32 x 118.8 um, pins on track
     - GDS (final database, extracted parasitics)
     - +23.0 after the tree, +1.8 at global route, +6.2 final
     - 0
     - +21.1 after the tree, +25.0 at global route, +11.0 final
     - 0
     - 0 router markers, 0 antenna (detailed route, 4,190 s)
     - 69,813
     - 8,526 cells
     - Placement of the freeze candidate
   * - freeze1p
     - as freeze1, final stage of ``543dacb``
     - GDS; routing, drc and lvs checks only
     - +6.2 final
     - 0
     - +11.0 final
     - 0
     - 0 in the sign-off's routing and drc checks (freeze1: 8,444 corner-spacing and 15,680 min-area router-check markers)
     - 69,813
     - 8,526 cells
     - Final stage without extraction losses
   * - names
     - ``d8f3376``, synthesis of ``543dacb``
     - floorplan; rtl check only
     - 
     - 
     - 
     - 
     - 
     - 64,894 before scan
     - 10,394 synthesised
     - Register names for the comparison with the RTL
   * - freeze2
     - ``d8f3376``, flow of ``543dacb``
     - GDS, full sign-off (grid and ir fail)
     - +23.5 after the tree, +10.3 at global route, +6.5 final
     - 0
     - +22.1 after the tree, +24.0 at global route, +15.5 final
     - 0
     - 0 router markers, 0 antenna (detailed route, 3,461 s)
     - 70,095
     - 8,564 cells
     - Full pass of the frozen RTL
