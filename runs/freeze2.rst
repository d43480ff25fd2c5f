Full pass of the frozen RTL (run freeze2)
=========================================

Run freeze2 takes the frozen RTL (``d8f3376``) from synthesis to GDS with
the flow of commit ``543dacb``: the register naming of run names, the final
stage of run freeze1p, a dont_touch buffer on each scan output port, and
repeaters for tree loads beyond 40 um of their driver. It decided the
supply connection of dont_touch cells.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps, SS)
     - Hold WNS (ps, FF)
     - Other
   * - synthesis
     - 241
     -
     -
     - 64,894 cells before scan
   * - floorplan, placement
     - 52, 342
     -
     -
     -
   * - clock tree
     - 642
     - +23.5
     - +22.1
     - 69,655 instances
   * - global route
     - 601
     - +10.3
     - +24.0
     - overflow 0
   * - detailed route
     - 3,461
     -
     -
     - 0 markers, 0 antenna
   * - final (extracted)
     - 309
     - +6.5
     - +15.5
     - 70,095 instances, 8,564 um2 of cells

Worst paths
-----------

Setup at SS, from ``reports/.../final_setup_SS.rpt``. The commit register
of lane 1 feeds the replay's pending occupancy through the same-queue
match, and the last gate drives a long wire to the register:

::

    Startpoint: g_lane[1].u_lane.wo_valid$_SDFF_PN0_
    Endpoint: g_lane[1].u_replay.pend_occ[1][0]$_DFFE_PP_
         4    3.9   62.9   51.0  538.5 ^ _068291_/Y (AO21x1_ASAP7_75t_R)
        17   22.9   81.4   68.7  607.1 ^ _068297_/Y (OR2x4_ASAP7_75t_L)
        15   16.2   86.3  171.2 1192.8 v place7709/Y (BUFx2_ASAP7_75t_L)
         1   16.5  262.3  129.1 1359.3 ^ _118105_/Y (AO21x1_ASAP7_75t_R)
                                  6.5   slack (MET)

Hold at FF, from ``final_hold_FF.rpt``: a scan path between neighbouring
flip-flops of the register port.

::

    Startpoint: u_cfg_port.wdata_in[17]$_DFF_P_
    Endpoint: u_cfg_port.wdata_in[11]$_DFF_P_
                    26.8    0.1  103.8 v u_cfg_port.wdata_in[11]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                 23.0   slack (MET)

Sign-off
--------

``signoff run`` in full (out folder ``build/signoff/freeze2``): 25 checks
pass, rtl among them (5,358 registers and 1,460 memory inputs, no
difference in the random runs), as do slack (36 of 36), routing, drc, lvs,
electrical (every scan output port now has its buffer) and crossings.
Two checks failed, with one cause:

::

    FAIL  grid   fail pins: 16 supply pins are on no net of their kind (global_connect ties cells that were added late): scan_out_buffer_0/VDD, ...
    ERROR ir     error run: the current of scan_out_buffer_0, ... cannot be counted, since their supply pins are on no supply net

``global_connect`` leaves dont_touch cells alone, and odb refuses to
connect a pin of a marked cell. The stitch step now joins a port buffer's
supply pins before it marks the cell (run freeze3), and the ECO stage joins
any supply pin left open (run freeze2e).

Our own scripts on freeze2:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - clock report, skew within ``clk_core``
     - 69.2 ps SS, 58.5 ps TT, 53.4 ps FF (80 ps), pass
   * - clock report, clock pin slew at TT
     - 1 of 7,113 pins over 60 ps, 66.6 ps at ``clk_repeater10199/A``, fail
   * - SLVT share
     - 11.80% of 70,095 instances (28%), pass
   * - idle to full standard-cell power
     - 0.578 mW idle, 11.65 mW workload, 5.0% (15%), pass
   * - scan shift
     - all eight chains shift 256 bits with 0 wrong, pass

The one clock slew miss is a repeater that the new split placed beside its
only far load, 80 um from its driver, so the wire stayed long. Repeaters now
go one wire limit at a time toward their loads (run freeze3). Swapping the
driver for its SLVT twin in the ECO stage moved the pin only to 65.6 ps.

ECO stage (run freeze2e)
------------------------

Run freeze2e applies the ECO stage (``flow/eco.tcl``, commit ``bbadd70``)
to freeze2's routed database and then makes the final stage and the GDS
again. The stage joins open supply pins and gives a clock net's driver its
SLVT twin where the net's pins see more than 55 ps at TT.

::

    [INFO FLW-1003] Clock net clk_repeater_net10182: 66.6 ps, driver clk_repeater10183 now BUFx16f_ASAP7_75t_SL.
    [INFO FLW-1004] Swapped 3 clock drivers, worst clock pin slew 65.6 ps at TT.

.. list-table::
   :header-rows: 1

   * - Item
     - freeze2
     - freeze2e
   * - sign-off verdict
     - FAIL: grid, ir
     - OPEN: mutants only (pending)
   * - checks passed
     - 25
     - 27
   * - setup, hold (sign-off)
     - +6.5 ps, +15.5 ps
     - +6.5 ps, +15.4 ps
   * - static IR drop
     - not counted
     - 0.94% VDD, 0.97% VSS
   * - skew SS, TT, FF
     - 69.2, 58.5, 53.4 ps
     - 66.8, 54.2, 50.9 ps
   * - clock pin slew at TT
     - 66.6 ps, 1 pin over
     - 65.6 ps, 1 pin over

The flavour swap cannot mend a wire that is too long, so the one slew miss
stays open on freeze2e. ``runs/signoff.csv`` was written by
``signoff run signoff/admission_bank.toml -D run=freeze2e --record``
(out folder ``build/signoff/freeze2e``).

Memory paths rest on the macro's typical-only view with a 10% derate, so
the slack figures that include them are estimates.
