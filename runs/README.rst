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
   * - freeze2e
     - as freeze2, ECO stage of ``bbadd70``
     - GDS, full sign-off: SIGNOFF OPEN (mutants), recorded
     - +6.5 final
     - 0
     - +15.4 final
     - 0
     - 0 in the sign-off's routing and drc checks
     - 70,095
     - 8,579 cells
     - Full pass of the frozen RTL (ECO stage)
   * - freeze3
     - ``d8f3376``, flow of ``bbadd70`` from placement
     - GDS
     - +23.6 after the tree, +20.1 at global route, +10.7 final
     - 0
     - +22.1 after the tree, +22.7 at global route, +17.2 final
     - 0
     - 0 router markers, 0 antenna (detailed route, 3,529 s)
     - 70,117
     - 8,567 cells
     - Second full pass
   * - freeze3e
     - as freeze3, ECO stage of ``bbadd70``
     - GDS, full sign-off: SIGNOFF OPEN (mutants), recorded
     - +12.0 sign-off
     - 0
     - +16.5 sign-off
     - 0
     - 0 in the sign-off's routing and drc checks
     - 70,117
     - 8,582 cells
     - Second full pass
   * - freeze4
     - ``d8f3376``, flow of ``8405c92``, synthesis of freeze2
     - GDS, full sign-off: SIGNOFF OPEN (mutants), recorded
     - +23.5 after the tree, +9.5 at global route, +5.5 sign-off
     - 0
     - +20.4 after the tree, +24.0 at global route, +16.4 sign-off
     - 0
     - 0 router markers, 0 antenna (detailed route, 2,491 s)
     - 70,690
     - 8,620 cells
     - Third full pass
   * - freeze3e kit trials
     - as freeze3e, ECO stage drafts
     - detailed route (first trial), stopped at repair in the others
     -
     -
     -
     -
     - first trial 0 markers, 11 nets without wires
     -
     -
     - Kit-update ECO
   * - kit4
     - as freeze4, kit ECO of this release
     - GDS, full sign-off of the ECO: SIGNOFF OPEN (mutants), recorded
     - +6.6 on estimates after repair, -29.5 routed, +5.9 sign-off
     - 0
     - +10.0 on estimates, +9.6 sign-off
     - 0
     - 0 router markers, 0 antenna, 0 open nets
     - 71,189
     - 8,710 cells
     - Kit-update ECO
   * - t1 to t12
     - ``d8f3376``, placement of freeze4, clock tree stage drafts
     - clock tree only, no repair
     -
     -
     -
     -
     -
     - 537 to 655 tree cells on ``clk_core``
     -
     - Clock tree trials
   * - freeze4 (rebuilt)
     - as freeze4, from commit ``100c10f``
     - GDS, same figures as recorded
     - +23.5, +9.5, -6.8 routed, +5.5 after 37 swaps
     - 0
     - +20.4, +24.0, +16.4
     - 0
     - 0 router markers
     - 70,690
     -
     - Release 1.0 clock tree and setup loss
   * - kit4 (rebuilt)
     - as kit4
     - stopped in the ECO stage's routing, to keep memory for freeze6
     -
     -
     -
     -
     -
     -
     -
     - Release 1.0 clock tree and setup loss
   * - freeze5
     - ``d8f3376``, clock tree by region, setup repair margin 25 ps
     - stopped in detailed route, after global route was judged
     - +23.9 after the tree, +23.0 at global route
     - 0
     - +22.8, +22.5
     - 0
     -
     - 68,419 at global route
     - 8,402 cells
     - Release 1.1 frozen design
   * - freeze6
     - ``d8f3376``, flow of ``cb9780e`` (setup repair margin 45 ps)
     - GDS, full sign-off: SIGNOFF OPEN (mutants, ``port_buffers``), recorded
     - +43.2 after the tree, +32.8 at global route, +27.9 routed with no swap
     - 0
     - +19.1, +22.4, +17.4 sign-off
     - 0
     - 0 router markers, 0 antenna (detailed route, 3,806 s)
     - 68,545
     - 8,414 cells
     - Release 1.1 frozen design
   * - kit6
     - as freeze6, kit ECO with port buffers
     - GDS, full sign-off of the ECO: SIGNOFF OPEN (mutants), recorded
     - +15.3 on estimates after repair, -6.2 routed, +9.2 sign-off after 3 swaps
     - 0
     - +4.7 on estimates, +6.5 sign-off
     - 0
     - 0 router markers, 0 antenna, 0 open nets (ECO stage 3,774 s)
     - 68,816
     - 8,525 cells
     - Release 1.1 ECO
   * - t13
     - freeze6's placement, tree stage and global route of ``e7479bb`` with trial changes
     - global route
     - +40.7 after the tree, +43.1 at global route
     - 0
     - +11.7, +12.0
     - 0
     - 
     - 64,442
     - 8,111 cells
     - Release 1.2 trials
   * - t14
     - ``d8f3376``, floorplan to tree stage of ``e7479bb``
     - clock tree
     - +39.8 after the tree
     - 0
     - +12.7
     - 
     - 
     - 65,097
     - 8,178 cells
     - Release 1.2 trials
   * - freeze7
     - ``d8f3376``, flow of ``24a418c``, clean checkout
     - GDS, full sign-off: SIGNOFF OPEN (mutants), recorded
     - +39.8 after the tree, +26.4 at global route, +33.1 routed with no swap
     - 0
     - +12.7, +12.7, +6.9 sign-off
     - 0
     - 0 router markers, 0 antenna (detailed route, 4,274 s)
     - 65,479
     - 8,220 cells
     - Release 1.2 runs
   * - kit7
     - as freeze7, kit ECO with a second hold round
     - GDS, full sign-off of the ECO: SIGNOFF OPEN (mutants), recorded
     - +9.2 on estimates after repair, -6.6 routed, +12.2 sign-off after 22 swaps
     - 0
     - +10.0 on estimates, +11.4 sign-off
     - 0
     - 0 router markers, 0 antenna, 0 open nets (ECO stage 4,060 s)
     - 65,745
     - 8,316 cells
     - Release 1.2 runs
   * - t15 to t33, t35
     - freeze7's placement, tree stage of ``5f8ce98`` with trial changes
     - clock tree (t24 and t27 global route)
     - +25.9 to +39.8 after the tree (t21 +2.8)
     - 0
     - +10.8 to +12.7
     - 0 (t27)
     - 
     - 64,188 to 65,526
     - 
     - Release 1.3 trials
   * - t34
     - freeze7's placement, tree stage and global route of ``803101f``
     - global route
     - +40.6 after the tree, +37.3 at global route
     - 0
     - +11.6, +12.0
     - 0
     - 
     - 64,630
     - 8,139 cells
     - Release 1.3 trials
   * - freeze8
     - ``d8f3376``, flow of ``803101f``, clean checkout
     - GDS, full sign-off: SIGNOFF OPEN (mutants), figures not in ``signoff.csv``
     - +40.6 after the tree, +37.3 at global route, +42.7 routed with no swap
     - 0
     - +11.6, +12.0, +10.8 sign-off
     - 0
     - 0 router markers, 0 antenna (detailed route, 4,584 s)
     - 64,630
     - 8,139 cells
     - Release 1.3 runs
   * - freeze8, second build
     - as freeze8, clean checkout of ``faeb3d4``
     - GDS, full sign-off: SIGNOFF OPEN (mutants), recorded
     - as freeze8, to the byte
     - 0
     - +10.8 sign-off
     - 0
     - 0 router markers (detailed route, 4,777 s)
     - 64,630
     - 8,139 cells
     - Release 1.3 clean-checkout sign-off
   * - kit8
     - as freeze8, kit ECO, clean checkout of ``faeb3d4``
     - GDS, full sign-off of the ECO: SIGNOFF OPEN (mutants), recorded
     - +4.9 on estimates after repair, -3.0 routed, +19.0 sign-off after 70 swaps
     - 0
     - +10.0 on estimates, +10.7 sign-off
     - 0
     - 0 router markers, 0 antenna, 0 open nets (ECO stage 4,858 s)
     - 64,988
     - 8,246 cells
     - Release 1.3 clean-checkout sign-off
   * - freeze9 base (folder ``frozen_base``)
     - ``9107c1e``, flow of ``9107c1e`` to detailed route, final stage of ``ff84b8a``
     - GDS, full sign-off: SIGNOFF FAIL (clocks, 62.2 ps at TT)
     - -94.8 placed, +30.4 after the tree, +15.6 at global route, +0.4 routed, +8.3 after 9 swaps
     - 0
     - +10.0, +12.8, +9.7
     - 0
     - 0 router markers, 0 antenna (detailed route, 3,227 s)
     - 63,634
     - 8,013 cells
     - Release 1.5 runs
   * - kit ECO on freeze9 base
     - as freeze9 base
     - stopped in detailed route, since its start missed the clock slew
     - +11.8 on estimates after repair
     - 0
     - +10.1 on estimates
     - 
     - 
     - 
     - 
     - Release 1.5 runs
   * - freeze9 (folder ``frozen``)
     - as freeze9 base, clock-slew ECO of ``ff84b8a``
     - GDS, full sign-off: SIGNOFF PASS, recorded
     - -1.7 routed, +7.1 sign-off after 9 swaps
     - 0
     - +8.8 sign-off
     - 0
     - 0 router markers, 0 antenna (ECO stage 1,264 s)
     - 63,637
     - 8,031 cells
     - Release 1.5 runs
   * - kit9
     - as freeze9, kit ECO of ``ff84b8a``
     - GDS, full sign-off of the ECO: SIGNOFF PASS, recorded
     - +11.4 on estimates after repair, -25.7 routed, +5.0 sign-off after 112 cell and 6 flip-flop swaps
     - 0
     - +10.2 on estimates, +5.5 sign-off
     - 0
     - 0 router markers, 0 antenna, 0 open nets (ECO stage 2,901 s)
     - 64,099
     - 8,129 cells
     - Release 1.5 runs
   * - freeze9, clean checkout (folders ``frozen_base``, ``frozen``)
     - as freeze9, built from nothing at ``c35e81e``
     - GDS, full sign-off: SIGNOFF PASS, recorded
     - as freeze9 at every stage: +15.6 at global route, +0.4 routed, -1.7 after the clock-slew ECO, +7.1 sign-off
     - 0
     - +8.8 sign-off
     - 0
     - 0 router markers, 0 antenna (detailed route 3,421 s, clock-slew ECO 1,767 s)
     - 63,637
     - 8,031 cells
     - Release 1.6 runs
   * - kit10, first final stage
     - as freeze9, kit ECO and leakage recovery of ``c5688f2`` and ``c31e644``
     - stopped in the final stage by the leakage recovery's own check (-25.7 to -25.9 ps)
     - +11.4 on estimates after repair, -25.7 routed
     - 0
     - +10.2 on estimates
     - 0
     - ECO stage 3,497 s
     -
     -
     - Release 1.6 runs
   * - kit10
     - as freeze9, kit ECO and leakage recovery of ``c2db2bc``
     - GDS, full sign-off of the ECO: SIGNOFF PASS, recorded
     - +11.4 on estimates after repair, -25.7 routed, -25.9 after the leakage recovery, +5.0 sign-off after 112 cell and 6 flip-flop swaps
     - 0
     - +10.2 on estimates, +9.9 sign-off
     - 0
     - 0 router markers, 0 antenna, 0 open nets (ECO stage 3,326 s, leakage recovery 823 s)
     - 64,099
     - 8,129 cells
     - Release 1.6 runs

``signoff.csv`` holds the main figures of the last full sign-off. It is
generated by ``signoff run signoff/admission_bank.toml -D run=RUN --record``
and is not edited by hand; the sign-off's record check compares later runs
with it.

Release 1.0 figures
-------------------

Release 1.0's columns of the README's figure table, moved here at release
1.2. They come from runs freeze4 and kit4, whose stage inputs are as in
commit ``f92db20``, and the frozen RTL (``d8f3376``).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.0 frozen (freeze4)
     - 1.0 ECO (kit4)
     - Measured by
   * - Sustained events a cycle during a migration
     - 2.0
     - 2.000
     - same RTL
     - bench ``test=workload``
   * - Migration under full uniform load
     - 1,000 cycles
     - 287 cycles
     - same RTL
     - bench ``test=workload``
   * - Verdict latency
     - 6 cycles
     - 5 cycles
     - same RTL
     - every bench run
   * - Line and branch coverage
     - 90%
     - 99.76%, 99.66%
     - same RTL
     - signoff coverage
   * - Mutants caught, all modules and control
     - 26 of 30, 14 of 20
     - 24 of 30 (fails), 19 of 20
     - same RTL
     - signoff mutants
   * - Instances before scan
     - about 48,000
     - 64,894 at 8 pools (corrected estimate, see the plan, Size)
     -  
     - synthesis of freeze2
   * - Die area, outline
     - at most 21,600 um2, 1.4:1
     - 21,222 um2, 172.368 x 123.12 um, 1.400:1
     - unchanged (frozen check)
     - signoff goals, floorplan check
   * - Utilisation at floorplan
     - 52%
     - 52.9%
     -  
     - floorplan check
   * - Instances, routed
     -  
     - 70,690
     - 71,199
     - stage figures
   * - Clock tree cells on ``clk_core`` (with the ``clk_cfg`` tree)
     - at most 620 (release 1.1)
     - 1,214 (1,231)
     - same tree
     - clock figures
   * - Latest ``clk_core`` sink at SS, on estimates after the tree
     - at most 300 ps (release 1.1)
     - 403.4 ps
     -  
     - clock figures
   * - ``clk_core`` latency at SS, routed
     -  
     - 336.2 to 394.2 ps
     -  
     - own clock report
   * - Sign-off setup at SS before any swap of the final stage
     - at least +18 ps (release 1.1)
     - -6.8 ps
     -  
     - final stage log
   * - Sign-off setup and hold, every mode and corner
     - 0 ps
     - +5.5 ps (func, SS), +16.4 ps (FF)
     - +5.9 ps (func, SS), +9.6 ps (FF)
     - signoff slack
   * - Skew within ``clk_core``, SS / TT / FF
     - 80 ps; 70 ps at SS for release 1.1
     - 58.0 / 42.4 / 37.9 ps
     - 61.5 / 46.4 / 40.9 ps
     - own clock report, both modes
   * - Clock pin slew at TT
     - 60 ps
     - 44.6 ps
     - 47.0 ps
     - own clock report
   * - SLVT share of instances
     - at most 28%
     - 12.1%
     - 12.9%
     - own script
   * - Clock network power, workload, TT
     - at most 2.0 mW (release 1.1)
     - 3.01 mW
     -  
     - power ratio script's report
   * - Standard-cell power at full load, SRAMs excluded
     - lower than release 1.0 by at least the clock saving
     - 11.86 mW
     - 12.22 mW
     - own script
   * - Idle to full standard-cell power, SRAMs excluded
     - at most 15%
     - 5.2% (0.616 mW idle)
     - 5.2% (0.638 mW idle)
     - own script
   * - Scan shift through every chain
     - all chains
     - all eight, 0 of 256 bits wrong
     - all eight, 0 of 256 bits wrong
     - own script
   * - Control outputs known after reset (four-state)
     - none unknown
     - none unknown
     - same RTL
     - ``make xcheck``
   * - Static IR drop, VDD / VSS
     - 2.5%
     - 0.94% / 0.97%
     - 0.94% / 0.97%
     - signoff ir
   * - Banned cells in the netlist
     - none
     - 5,201 ``SDFHx1`` (kit as installed)
     - none
     - ``make kit-banned-check``
   * - ECO changes
     -  
     -  
     - 5,765 cells resized (5,201 banned flip-flops among them), 153 added, 0 removed, 17,810 nets rerouted
     - signoff frozen
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF OPEN: 27 checks pass, mutants open
     - SIGNOFF OPEN: 28 checks pass, ``frozen`` among them, mutants open
     - ``signoff run --record``

Release 1.1 figures
-------------------

Release 1.1's columns of the README's figure table, moved here at release
1.3. They come from runs freeze6, whose stage inputs are as in commit
``cb9780e``, and kit6, whose ECO stage is that of commit ``60a80e4``, and
the frozen RTL (``d8f3376``).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.1 frozen (freeze6)
     - 1.1 ECO (kit6)
     - Measured by
   * - Sustained events a cycle during a migration
     - 2.0
     - 2.000
     - same RTL
     - bench ``test=workload``
   * - Migration under full uniform load
     - 1,000 cycles
     - 287 cycles
     - same RTL
     - bench ``test=workload``
   * - Verdict latency
     - 6 cycles
     - 5 cycles
     - same RTL
     - every bench run
   * - Line and branch coverage
     - 90%
     - 99.76%, 99.66%
     - same RTL
     - signoff coverage
   * - Mutants caught, all modules and control
     - 26 of 30, 14 of 20
     - 24 of 30 (fails), 19 of 20
     - same RTL
     - signoff mutants
   * - Instances before scan
     - about 48,000
     - 64,894 at 8 pools (corrected estimate, see the plan, Size)
     -
     - synthesis of freeze2
   * - Die area, outline
     - at most 21,600 um2, 1.4:1
     - 21,222 um2, 172.368 x 123.12 um, 1.400:1
     - unchanged (frozen check)
     - signoff goals, floorplan check
   * - Utilisation at floorplan
     - 52%
     - 52.9%
     -
     - floorplan check
   * - Instances, routed
     -
     - 68,545
     - 68,816
     - stage figures
   * - Clock tree cells on ``clk_core`` (with the ``clk_cfg`` tree)
     - at most 620 (release 1.1)
     - 537 (554)
     - same tree
     - clock figures
   * - Latest ``clk_core`` sink at SS, on estimates after the tree
     - at most 300 ps (release 1.1)
     - 286.5 ps
     -
     - clock figures
   * - ``clk_core`` latency at SS, routed
     -
     - 233.9 to 281.4 ps
     - 240.8 to 291.3 ps
     - own clock report
   * - Sign-off setup at SS before any swap of the final stage
     - at least +18 ps (release 1.1)
     - +27.9 ps (no swap)
     - -6.2 ps, +9.2 ps after 3 swaps
     - final stage log
   * - Sign-off setup and hold, every mode and corner
     - 0 ps
     - +27.9 ps (func, SS), +17.4 ps (FF)
     - +9.2 ps (func, SS), +6.5 ps (FF)
     - signoff slack
   * - Skew within ``clk_core``, SS / TT / FF
     - 80 ps; 70 ps at SS for release 1.1
     - 47.5 / 39.0 / 36.6 ps
     - 50.5 / 44.0 / 41.3 ps
     - own clock report, both modes
   * - Clock pin slew at TT
     - 60 ps
     - 54.3 ps
     - 50.5 ps
     - own clock report
   * - SLVT share of instances
     - at most 28%
     - 13.0%
     - 13.0%
     - own script
   * - Clock network power, workload, TT
     - at most 2.0 mW (release 1.1)
     - 2.52 mW (fails)
     - 2.57 mW
     - power ratio script's report
   * - Standard-cell power at full load, SRAMs excluded
     - lower than release 1.0 by at least the clock saving
     - 10.98 mW (0.88 mW lower, clock 0.50 mW lower)
     - 11.24 mW (0.98 mW lower than kit4)
     - own script
   * - Idle to full standard-cell power, SRAMs excluded
     - at most 15%
     - 7.1% (0.774 mW idle)
     - 7.0% (0.791 mW idle)
     - own script
   * - Hold buffers, shift / functional / both
     - at most 1,300 for shift; functional and both at most 1,100 (release 1.2)
     - 4,012 / 679 / 421
     -
     - clock figures, hold buffers by path
   * - Spare cells
     - about one a hundred instances (release 1.2)
     - none
     - none
     - floorplan check, spare cells
   * - Scan shift through every chain
     - all chains
     - all eight, 0 of 256 bits wrong
     - all eight, 0 of 256 bits wrong
     - own script
   * - Control outputs known after reset (four-state)
     - none unknown
     - none unknown
     - same RTL
     - ``make xcheck``
   * - Static IR drop, VDD / VSS
     - 2.5%
     - 0.94% / 0.97%
     - 0.94% / 0.97%
     - signoff ir
   * - Banned cells in the netlist
     - none
     - 5,201 ``SDFHx1`` (kit as installed)
     - none
     - ``make kit-banned-check``
   * - ECO changes
     -
     -
     - 5,202 cells resized (5,201 banned flip-flops among them), 271 added, 0 removed, 16,730 nets rerouted
     - signoff frozen
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF OPEN: 26 checks pass, mutants and ``electrical`` (``port_buffers``) open
     - SIGNOFF OPEN: 28 checks pass, ``frozen`` and ``electrical`` among them, mutants open
     - ``signoff run --record``

Release 1.2 figures
-------------------

Release 1.2's columns of the README's figure table, moved here at release
1.3's clean-checkout record. They come from runs freeze7 and kit7, built
by ``make -j2 signoff JOBS=6`` from a fresh clone of commit ``24a418c``
(run record, Release 1.2 clean-checkout sign-off), and the frozen RTL
(``d8f3376``). The mutants figure is release 1.2's bench.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.2 frozen (freeze7)
     - 1.2 ECO (kit7)
     - Measured by
   * - Sustained events a cycle during a migration
     - 2.0
     - 2.000
     - same RTL
     - bench ``test=workload``
   * - Migration under full uniform load
     - 1,000 cycles
     - 287 cycles
     - same RTL
     - bench ``test=workload``
   * - Verdict latency
     - 6 cycles
     - 5 cycles
     - same RTL
     - every bench run
   * - Line and branch coverage
     - 90%
     - 99.76%, 99.66%
     - same RTL
     - signoff coverage
   * - Mutants caught, all modules and control
     - 26 of 30, 14 of 20
     - 24 of 30 (fails), 19 of 20
     - same RTL
     - signoff mutants
   * - Instances before scan
     - about 48,000
     - 64,894 at 8 pools (corrected estimate, see the plan, Size)
     - 
     - synthesis of freeze2
   * - Die area, outline
     - at most 21,600 um2, 1.4:1
     - 21,222 um2, 172.368 x 123.12 um, 1.400:1
     - unchanged (frozen check)
     - signoff goals, floorplan check
   * - Utilisation at floorplan
     - 52%
     - 52.9%
     - 
     - floorplan check
   * - Instances, routed
     - 
     - 65,479 (702 spare and 54 tie cells among them)
     - 65,745
     - stage figures
   * - Clock tree cells on ``clk_core`` (with the ``clk_cfg`` tree)
     - at most 620 (release 1.1)
     - 549 (574)
     - same tree
     - clock figures
   * - Latest ``clk_core`` sink at SS, on estimates after the tree
     - at most 300 ps (release 1.1)
     - 291.9 ps
     - 
     - clock figures
   * - ``clk_core`` latency at SS, routed
     - 
     - 233.6 to 287.4 ps
     - 239.6 to 285.2 ps
     - own clock report
   * - Sign-off setup at SS before any swap of the final stage
     - at least +18 ps (release 1.1)
     - +33.1 ps (no swap)
     - -6.6 ps, +7.3 ps after 22 swaps
     - final stage log
   * - Sign-off setup and hold, every mode and corner
     - 0 ps
     - +33.1 ps (func, SS), +6.9 ps (FF)
     - +12.2 ps (func, SS), +11.4 ps (FF)
     - signoff slack
   * - Skew within ``clk_core``, SS / TT / FF
     - 80 ps; 70 ps at SS for release 1.1
     - 53.8 / 41.1 / 37.9 ps
     - 45.6 / 33.9 / 31.9 ps
     - own clock report, both modes
   * - Clock pin slew at TT
     - 60 ps
     - 56.1 ps
     - 57.0 ps
     - own clock report
   * - SLVT share of instances
     - at most 28%
     - 13.8%
     - 13.8%
     - own script
   * - Clock network power, workload, TT
     - at most 2.0 mW (release 1.1)
     - 2.39 mW (fails)
     - 2.43 mW (fails)
     - power ratio script's report
   * - Standard-cell power at full load, SRAMs excluded
     - lower than release 1.0 by at least the clock saving
     - 10.77 mW (0.21 mW lower than freeze6)
     - 11.00 mW (0.24 mW lower than kit6)
     - own script
   * - Idle to full standard-cell power, SRAMs excluded
     - at most 15%
     - 7.2% (0.777 mW idle)
     - 7.2% (0.790 mW idle)
     - own script
   * - Hold buffers, shift / functional / both
     - at most 1,300 for shift; functional and both at most 1,100 (release 1.2)
     - 34 / 1,214 / 2 (functional misses)
     - 39 / 1,469 / 2
     - clock figures, hold buffers by path
   * - Spare cells
     - about one a hundred instances (release 1.2)
     - 702 in 54 groups, with 54 tie cells
     - same cells (frozen check)
     - floorplan check, spare cells
   * - Scan shift through every chain
     - all chains
     - all eight, 0 of 256 bits wrong
     - all eight, 0 of 256 bits wrong
     - own script
   * - Control outputs known after reset (four-state)
     - none unknown
     - none unknown
     - same RTL
     - ``make xcheck``
   * - Static IR drop, VDD / VSS
     - 2.5%
     - 0.94% / 0.97%
     - 0.94% / 0.97%
     - signoff ir
   * - Banned cells in the netlist
     - none
     - 5,201 ``SDFHx1`` (kit as installed)
     - none
     - ``make kit-banned-check``
   * - ECO changes
     - 
     - 
     - 5,223 cells resized (5,201 banned flip-flops and 22 setup swaps among them), 266 added, 0 removed, 13,024 nets rerouted
     - signoff frozen
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF OPEN: 27 checks pass, ``electrical`` among them, mutants open
     - SIGNOFF OPEN: 28 checks pass, ``frozen`` and ``electrical`` among them, mutants open
     - ``signoff run --record``

Release 1.3 figures
-------------------

Release 1.3's columns of the README's figure table, moved here at release
1.5. They come from runs freeze8 and kit8, built by ``make -j2 signoff
JOBS=6`` from a fresh clone of commit ``faeb3d4`` (run record, Release 1.3
clean-checkout sign-off), and the frozen RTL (``d8f3376``). The second
mutants figure is release 1.4's bench.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.3 frozen (freeze8)
     - 1.3 ECO (kit8)
     - Measured by
   * - Sustained events a cycle during a migration
     - 2.0
     - 2.000
     - same RTL
     - bench ``test=workload``
   * - Migration in the workload run (a lighter load than full uniform load, with most charges dropped)
     - 1,000 cycles
     - 287 cycles
     - same RTL
     - bench ``test=workload``
   * - Verdict latency
     - 6 cycles
     - 5 cycles
     - same RTL
     - every bench run
   * - Line and branch coverage
     - 90%
     - 99.76%, 99.66%
     - same RTL
     - signoff coverage
   * - Mutants caught, all modules and control
     - 26 of 30, 14 of 20
     - 24 of 30 (fails), 19 of 20; 27 of 30, 19 of 20 with release 1.4's bench
     - same RTL
     - signoff mutants
   * - Instances before scan
     - about 48,000
     - 64,894 at 8 pools (corrected estimate, see the plan, Size)
     - same synthesis
     - synthesis of freeze2
   * - Die area, outline
     - at most 21,600 um2, 1.4:1
     - 21,222 um2, 172.368 x 123.12 um, 1.400:1
     - unchanged (frozen check)
     - signoff goals, floorplan check
   * - Utilisation at floorplan
     - 52%
     - 52.9%
     -  
     - floorplan check
   * - Instances, routed
     -  
     - 64,630 (702 spare and 54 tie cells among them)
     - 64,988
     - stage figures
   * - Clock tree cells on ``clk_core`` (with the ``clk_cfg`` tree)
     - at most 620 (release 1.1)
     - 534 (559)
     - same tree
     - clock figures
   * - Latest ``clk_core`` sink at SS, on estimates after the tree
     - at most 300 ps (release 1.1)
     - 280.6 ps
     -  
     - clock figures
   * - ``clk_core`` latency at SS, routed
     -  
     - 229.7 to 270.2 ps
     - 235.6 to 279.5 ps
     - own clock report
   * - Sign-off setup at SS before any swap of the final stage
     - at least +18 ps (release 1.1)
     - +42.7 ps (no swap)
     - -3.0 ps, +19.0 ps after 70 swaps
     - final stage log
   * - Sign-off setup and hold, every mode and corner
     - 0 ps
     - +42.7 ps (func, SS), +10.8 ps (FF)
     - +19.0 ps (func, SS), +10.7 ps (FF)
     - signoff slack
   * - Skew within ``clk_core``, SS / TT / FF
     - 80 ps; 70 ps at SS for release 1.1
     - 40.5 / 29.5 / 29.4 ps
     - 43.9 / 31.0 / 29.7 ps
     - own clock report, both modes
   * - Clock pin slew at TT
     - 60 ps
     - 49.9 ps
     - 59.3 ps
     - own clock report
   * - SLVT share of instances
     - at most 28%
     - 13.6%
     - 13.7%
     - own script
   * - Clock network power, workload, TT
     - at most 2.0 mW (release 1.1)
     - 1.81 mW
     - 1.86 mW
     - power ratio script's report
   * - Standard-cell power in the workload run, SRAMs excluded, at TT
     - lower than release 1.0 by at least the clock saving
     - 10.13 mW (0.64 mW lower than freeze7)
     - 10.39 mW (0.61 mW lower than kit7)
     - own script
   * - Idle to full standard-cell power, SRAMs excluded, at TT on the workload run's load
     - at most 15%
     - 6.4% (0.651 mW idle)
     - 6.4% (0.668 mW idle)
     - own script
   * - Hold buffers, shift / functional / both
     - at most 1,300 for shift; functional and both at most 1,100 (release 1.2)
     - 31 / 363 / 2
     - 34 / 625 / 4
     - clock figures, hold buffers by path
   * - Spare cells
     - about one a hundred instances (release 1.2)
     - 702 in 54 groups, with 54 tie cells
     - same cells (frozen check)
     - floorplan check, spare cells
   * - Scan shift through every chain
     - all chains
     - all eight, 0 of 256 bits wrong
     - all eight, 0 of 256 bits wrong
     - own script
   * - Control outputs known after reset (four-state)
     - none unknown
     - none unknown
     - same RTL
     - ``make xcheck``
   * - Static IR drop, VDD / VSS, at TT
     - 2.5%
     - 0.93% / 0.97%
     - 0.93% / 0.97%
     - signoff ir
   * - Banned cells in the netlist
     - none
     - 5,201 ``SDFHx1`` (kit as installed)
     - none
     - ``make kit-banned-check``
   * - ECO changes
     -  
     -  
     - 5,272 cells resized (5,201 banned flip-flops and 70 setup swaps among them), 358 added, 0 removed, 13,161 nets rerouted
     - signoff frozen
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF OPEN: 27 checks pass, ``electrical`` among them, mutants open
     - SIGNOFF OPEN: 28 checks pass, ``frozen`` and ``electrical`` among them, mutants open
     - ``signoff run --record``
