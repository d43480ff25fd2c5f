Release 1.5 runs (freeze9, kit9)
================================

Release 1.5 lays out revision 2 anew from the RTL freeze of commit
``9107c1e``. All runs were made in one clone of the repository, with
``build/`` a link to a new, empty folder under ``/var/cache``, by ``make
kit JOBS=6`` and then ``make signoff-frozen`` and ``make signoff-kit`` at
``JOBS=6``. The clone was moved forward along main between the stages.
The frozen design's sign-off ran at commit ``ff84b8a``, and its remaining
scripts and the ECO's sign-off at ``ef37f14``, whose changes between the
two are the sign-off targets' ``-k`` and the clock figures' role of a split
driver. Later commits change documents and this record only. This is not a clean-checkout run of a single commit,
so the release's hand-off rests on these runs and not on a rebuild from
nothing. Figures that include a memory path are estimates, because the
memory has a typical view only.

Flow of the frozen design (run freeze9, folder ``frozen_base``)
---------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS at SS
     - Hold WNS at FF
     - Notes
   * - synthesis, floorplan
     - 284 s, 71 s
     -
     -
     - 10,254.8 um2 of cells and memories
   * - placement
     - 417 s
     - -94.8 ps (ideal clocks)
     - -8.7 ps (before repair)
     - 62,622 instances, 54.4% utilisation
   * - clock tree
     - 557 s
     - +30.4 ps
     - +10.0 ps
     - 63,259 instances
   * - global route
     - 554 s
     - +15.6 ps
     - +12.8 ps
     - overflow 0
   * - detailed route
     - 3,227 s
     - +0.4 ps routed, +8.3 ps after 9 SLVT swaps
     - +9.7 ps
     - 0 violations, 0 antenna

The worst paths run from the sequencer's ``active_set`` through the
record word select of lane 1 to the scan's new split (``sd_res``) and to
the replay's pending occupancy. The scan's path now carries the select of
the lane's in-flight occupancy, and freeze8 had +37.3 ps at global route
against +15.6 ps here.

The first sign-off of this layout gave::

    SIGNOFF FAIL admission_bank (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail slew/func/TT: 62.175 ps (at most 60), g_lane[1].u_replay.rs_delta[0]$_DFFE_PP_/CLK; 1 of 5203 pins over

The project's clock report also found four memory clock buffers at 62.5
to 64.4 ps. Both nets are driven by ``BUFx16f_ASAP7_75t_SL``, which has no
faster twin, so the flavour swap could not mend them::

    [WARNING FLW-1002] Clock net clknet_1_0__leaf_g_lane[0].u_banks.clk sees 64.4 ps from BUFx16f_ASAP7_75t_SL, which has no faster twin.
    [WARNING FLW-1002] Clock net clknet_leaf_1_g_lane[1].u_mig_gate.gclk_r0 sees 62.2 ps from BUFx16f_ASAP7_75t_SL, which has no faster twin.

A kit-update ECO started on this layout was stopped during its routing,
since it would have carried the miss to the hand-off.

Clock-slew ECO (run freeze9, folder ``frozen``)
-----------------------------------------------

The frozen design's ECO stage now splits such a net: a second driver of
the same master on the same input net takes the half of the loads farther
from the first, the new cell is legalised with every other cell locked,
and only the changed nets are routed again (``flow/eco_clock_split.tcl``).
The stage reads the source run's extracted layout at TT::

    [INFO FLW-1011] Clock net clknet_1_0__leaf_g_lane[0].u_banks.clk: 64.4 ps, 8 of 16 loads moved to clock_split_0.
    [INFO FLW-1011] Clock net clknet_leaf_1_g_lane[1].u_mig_gate.gclk_r0: 62.2 ps, 11 of 21 loads moved to clock_split_1.
    [INFO FLW-1011] Clock net clknet_0_clk_cfg: 56.0 ps, 8 of 16 loads moved to clock_split_2.
    [INFO FLW-1014] ECO routing ends with 0 router markers and 0 antenna violations.

The stage took 1,264 s, most of it the router's passes over the whole
layout. The final stage then read -1.7 ps routed and +7.1 ps after 9
SLVT swaps, hold +8.8 ps, and a worst clock pin slew of 56.7 ps at TT.

.. list-table::
   :header-rows: 1

   * - Figure
     - freeze9 before the ECO
     - freeze9
   * - sign-off setup, func SS
     - +8.3 ps
     - +7.1 ps
   * - sign-off hold
     - +9.7 ps
     - +8.8 ps
   * - worst clock pin slew at TT
     - 64.4 ps (memory clock buffer), 62.2 ps (flop)
     - 56.7 ps
   * - instances
     - 63,634
     - 63,637
   * - verdict
     - SIGNOFF FAIL (clocks)
     - SIGNOFF PASS

Sign-off of freeze9::

    SIGNOFF PASS admission_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path is ``active_set`` to lane 1's ``sd_res[14]``,
+7.1 ps at SS. The static drop at SS is 1.12% on VDD (7.06 mV) and 1.16%
on VSS (7.33 mV), both at lane 0's set A odd memory. Mutants are 27 of 30
and 19 of 20, coverage 99.76% of lines and 99.66% of branches.

The project's scripts on freeze9: the clock report passes (skew 43.1,
27.7 and 28.8 ps at SS, TT and FF, clock pin slew 56.7 ps at TT), the
SLVT share is 16.59%, all eight chains shift with 0 of 256 bits wrong, the
floorplan check and the four-state check pass, and every failing case
fails as it must. The power ratio fails::

    FAIL idle 1.7520 mW, workload 10.0461 mW of standard cells at SS, ratio 17.4 % (limit 15 %)

Of the idle 1.752 mW, 1.348 mW is leakage (1.117 mW in combinational
cells), which at SS, 100 C is 13.4% of the full-load figure on its own.
Releases 1.0 to 1.4 measured the ratio at TT on a lighter load (6.4% on
kit8), so this is the first figure at the required corner and load. It
stands in ``signoff/pending``.

Kit-update ECO (run kit9)
-------------------------

The kit-update ECO started from freeze9's final database, as in release
1.3, and took 2,901 s, against 4,858 s for kit8 on a busier machine::

    [INFO FLW-1102] Swapped 5201 instances: SDFHx1_ASAP7_75t_L -> SDFHx2_ASAP7_75t_L.
    [INFO FLW-1120] after the swap: setup WNS -4.5 ps, TNS -12.6 ps, hold WNS -32.4 ps, 2 slew and 0 capacitance violations.
    [INFO FLW-1120] after repair: setup WNS 11.4 ps, TNS 0.0 ps, hold WNS 10.2 ps, 0 slew and 0 capacitance violations.
    [INFO FLW-1104] ECO edits: 5218 cells resized, 462 added, 0 removed, 11738 nets to reroute.
    [INFO FLW-1105] ECO routing ends with 0 router markers, 0 antenna violations and 0 nets without wires.

The extracted layout read 37 ps worse than the repair's placement
estimate, and the final stage recovered it by flavour swaps::

    [INFO FLW-0980] Routed setup WNS -25.7 ps, hold WNS 7.2 ps.
    [INFO FLW-0981] Swapped 112 cells to SLVT, setup WNS -7.9 ps, hold WNS 7.2 ps.
    [INFO FLW-0984] Swapped 6 flip-flops to SLVT, setup WNS 5.0 ps, hold WNS 7.2 ps.

The clock drivers' swap at TT found nothing to swap. The split net of
lane 1's replay rose from 56.7 to 59.5 ps with the new capacitance::

    [WARNING FLW-1002] Clock net clock_split_1_net sees 59.5 ps from BUFx16f_ASAP7_75t_SL, which has no faster twin.

Sign-off of kit9::

    SIGNOFF PASS admission_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``frozen`` check finds 0 changes to the ports, pins, pin order,
outline and logic. Setup is +5.0 ps at SS (lane 0's ``s4_occupancy`` to
``dl_res``), hold +5.5 ps, the clock pin slew 59.5 ps at TT, and the
static drop at SS 1.12% on VDD (7.07 mV) and 1.16% on VSS (7.33 mV).

The project's scripts on kit9: the clock report passes (skew 43.6, 29.1
and 33.5 ps at SS, TT and FF, clock pin slew 59.5 ps at TT), the SLVT
share is 16.67%, all eight chains shift with 0 of 256 bits wrong, no
banned cell is left in 64,509 instances of the netlist, the floorplan
check passes, and every failing case fails as it must. The power ratio
fails as on freeze9::

    FAIL idle 1.7974 mW, workload 10.3173 mW of standard cells at SS, ratio 17.4 % (limit 15 %)

What was not run
----------------

- No clean-checkout ``make signoff`` of one commit: the stages were
  built in one clone that moved along main, the frozen design's base run
  was moved from folder ``frozen`` to ``frozen_base`` when the clock-slew
  ECO took the name, and its final stage ran again with the new clock
  drivers' swap. The keys of every other stage were unchanged, so make
  did not run them again.
- Leakage recovery for the power ratio was not tried.

The ECO added 363 hold buffers: 332 from its placement estimates at the
old RC, 15 from the flip-flop swap, 2 from the new capacitance, 2 under on
the frozen layout already and 12 from none of these (``make
hold-figures``). Hold buffers on kit9 are 24 for shift, 682 functional and
5 on both kinds of path, against 21, 327 and 0 on freeze9. Clock network
power on the full-load activity at TT is 1.93 mW on freeze9 and 1.98 mW on
kit9, against 2.0 mW.
