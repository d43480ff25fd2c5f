Release 1.1 frozen design (runs freeze5 and freeze6)
====================================================

Runs freeze5 and freeze6 are the frozen RTL (``d8f3376``) and the synthesis
and floorplan of freeze4, with the clock tree by region (Admission bank
plan, Clock tree) and the gates no longer fixed at the root before
placement. Both share one placement. freeze5 repairs setup to a 25 ps
margin, as release 1.0 did, and freeze6 to 45 ps. freeze5 was stopped in
its third pass of detailed routing, after its global route had been
judged, so that freeze6 had the cores to itself. freeze6 is release 1.1's
frozen design, and its stage inputs are those of commit ``cb9780e``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - freeze4 (release 1.0)
     - freeze5
     - freeze6
   * - placement
     - 352 s
     - 596 s, shared
     - shared
   * - tree, setup and hold (ps)
     - +23.5, +20.4
     - +23.9, +22.8
     - +43.2, +19.1
   * - global route, setup and hold (ps)
     - +9.5, +24.0
     - +23.0, +22.5
     - +32.8, +22.4
   * - detailed route
     - 0 markers
     - stopped
     - 0 markers, 0 antenna violations, 3,806 s
   * - routed, before any swap (ps)
     - -6.8, +16.4
     -
     - +27.9, +17.4
   * - final stage's SLVT swaps
     - 37, to +5.5 ps
     -
     - none
   * - instances
     - 70,690
     -
     - 68,545

The final stage swapped nothing, since no path came within its 5 ps
margin::

    [INFO FLW-0980] Routed setup WNS 27.9 ps, hold WNS 17.4 ps.
    [INFO FLW-0981] Swapped 0 cells to SLVT, setup WNS 27.9 ps, hold WNS 17.4 ps.

Clock tree
----------

From ``make clock-figures RUN=freeze6`` (release 1.0 figures in the run
record Release 1.0 clock tree and setup loss):

.. list-table::
   :header-rows: 1

   * - Figure
     - freeze4
     - freeze6
   * - cells on ``clk_core``
     - 1,214
     - 537
   * - clock gates
     - 7 ``ICGx2`` RVT
     - 27 ``ICGx4`` SLVT (7 gates and 20 clones)
   * - root, spine and taps
     - 3
     - 11
   * - inner builder cells
     - 92
     - 57
   * - leaf drivers
     - 544
     - 257
   * - delay buffers
     - 530
     - 184
   * - levels, port to sink
     - 12
     - 11
   * - latency at SS after the tree (ps)
     - 342.8 to 403.4
     - 244.6 to 286.5
   * - latency at SS routed (ps)
     - 336.2 to 394.2
     - 233.9 to 281.4
   * - skew at SS, tree, global route, routed (ps)
     - 60.6, 54.0, 58.0
     - 41.8, 47.3, 47.5
   * - hold buffers, shift, functional, both
     - 4,815, 983, 720
     - 4,012, 679, 421

Setup loss
----------

.. list-table:: 20 worst setup endpoints at SS
   :header-rows: 1

   * - Stage
     - Worst slack (ps)
     - Clock loss, mean and worst (ps)
   * - after the tree
     - +43.2
     - 42.4, 53.9
   * - global route
     - +32.8
     - 31.5, 45.6
   * - routed
     - +27.9
     - 42.4, 55.8

::

         slack   launch  capture   CRPR     loss     data  start -> end
    1     27.9    256.7    203.2    4.5     48.9   1045.8  g_lane[1].u_lane.s1_queue[3]$_DFF_P_/QN
                                                            -> g_lane[1].u_scan.candidate_row[1][6]$_DFFE_PN_/D
    7     34.5    261.6    203.9    4.5     53.2   1030.1  u_sequencer.active_set$_SDFFE_PN0P_/QN
                                                            -> u_pool_file.g_set[1].g_pool[4].used[28]$_SDFF_PP0_/D

The worst paths still cross from the free-running tree (``s1_queue``,
``active_set``) into a gated tree, and the credit for common path fell to
4.5 ps, since the free-running tree and the gates now part at the root's
own net. The clock loss per path is about what it was. The derate costs
less on the lower latency, but routed, the largest eastern trees (means of
245.0 ps for migration 1's gate and 246.2 ps for pool set 1's) came out 13
to 14 ps earlier than the free-running tree (259.3 ps), which launches
these paths. The tree stage balanced them on estimates. What moved setup is the repair
margin, which left 27.9 ps routed against +32.8 ps at global route, a loss
of 4.9 ps where freeze4 lost 16.3 ps. freeze5, with the same tree and the
old margin, held +23.0 ps at global route.

Not run here: kit ECO and sign-off figures are in the README and in the
run record of kit6.
