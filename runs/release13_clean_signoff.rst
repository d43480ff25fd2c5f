Release 1.3 clean-checkout sign-off
===================================

``make -j2 signoff JOBS=6`` ran from a fresh clone of commit ``faeb3d4``
with ``build/`` a link to a new, empty folder under ``/var/cache``. It
built the frozen design (run freeze8) from the RTL to GDS and views, then
the kit-update ECO (run kit8) beside the frozen design's sign-off, then the
ECO's sign-off, each sign-off with ``--record`` and followed by our own
scripts, their failing cases and the run record's figures. The flow stages
run at their pinned 8 threads. The flow inputs are those of the release
1.3 flow commit ``803101f``. The later commits up to ``faeb3d4`` change
only the figure scripts (``786b00b``, which take the ``HB`` delay cells as
hold buffers) and documents. Memory was sampled every 15 s from ``free``,
and ``scripts/stage_resources.py`` made the tables below.

Release 1.4's specification and bench work ran beside it on the cores
left over: Verilator builds and runs at two threads for most of the run,
and two ``make bench`` runs at six jobs from minute 235 to 253, beside the
ECO's sign-off. The machine peak of the first phase includes them.

Wall time and memory
--------------------

The run started at 23:37:15 and ``make`` exited 0 at 04:28:51, after 4 h
52 min, within the 5 h 30 min asked. Release 1.2's clean run took 3 h
57 min.

.. list-table::
   :header-rows: 1

   * - Phase
     - From (min)
     - To (min)
     - Wall (min)
     - Machine peak
   * - frozen design to views
     - 0
     - 137
     - 137
     - 28.7 GB
   * - ECO to views
     - 137
     - 233
     - 96
     - 36.5 GB
   * - frozen design's sign-off
     - 137
     - 167
     - 29
     - 36.5 GB
   * - ECO's sign-off
     - 233
     - 262
     - 29
     - 20.9 GB

Our own scripts and the run record's figures ran after each sign-off, to
minute 292 in all.

.. list-table::
   :header-rows: 1

   * - Step
     - Release 1.2 (freeze7, kit7)
     - Release 1.3 (freeze8, kit8)
     - Peak of its process, release 1.3
   * - synthesis
     - 261 s
     - 360 s
     - 1.1 GB
   * - floorplan
     - 68 s
     - 83 s
     - 1.0 GB
   * - placement
     - 368 s
     - 522 s
     - 1.6 GB
   * - clock tree
     - 462 s
     - 736 s
     - 1.7 GB
   * - global route
     - 740 s
     - 922 s
     - 2.4 GB
   * - detailed route
     - 4,274 s
     - 4,777 s
     - 20.7 GB
   * - fill, extraction, final report, GDS (views not timed)
     - 430 s
     - 486 s
     - 3.9 GB
   * - ECO stage
     - 4,060 s
     - 4,858 s
     - not sampled alone
   * - ECO's fill, extraction, final report, GDS
     - 419 s
     - 503 s
     - 3.9 GB

The slowest sign-off check was ``rtl``, 1,764 s on the frozen design and
1,755 s on the ECO (``mutants`` 1,655 and 1,697 s). Every stage ran 12 to
59% longer than in release 1.2. The tree stage now sizes every leaf and
inner buffer, and the rest of the difference was not traced.

Verdicts
--------

Frozen design (freeze8)::

    SIGNOFF OPEN admission_bank (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

ECO (kit8)::

    SIGNOFF OPEN admission_bank_eco (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

Mutants is open on release 1.3's bench, 24 of 30 as before. Every script
and failing case of ``make signoff`` passed on both runs, and ``make``
exited 0: the clock report, the SLVT share, the scan shift, the power
ratio, the floorplan check, the four-state check, the banned-cell check,
the clock, tree driver and hold figures, and the scan link figures' and
hold figures' failing cases, which failed on their damaged inputs as they
must. ``runs/signoff.csv`` is the clone's, as this run's ``--record``
wrote it.

freeze8 repeated
----------------

This run's freeze8 repeats the earlier freeze8 (run record, Release 1.3
runs), whose inputs were the same. The final database, the DEF and the
netlist are identical to the byte, the extracted SPEF of the SS view is
identical but for its date, and every figure of the sign-off's report is
equal but the RTL simulation time. The GDS files differ in their bytes;
the difference was not examined. So the earlier freeze8 figures stand, and
the README's frozen column is this run's.

Kit-update ECO (kit8)
---------------------

The ECO stage starts from freeze8's final database, swaps the 5,201
banned ``SDFHx1`` for ``SDFHx2``, and repairs at the new capacitance::

    after the swap: setup WNS 6.9 ps, TNS 0.0 ps, hold WNS -18.2 ps, 1 slew and 0 capacitance violations.
    after the first repair: setup WNS 4.9 ps, TNS 0.0 ps, hold WNS 9.2 ps, 0 slew and 0 capacitance violations.
    after repair: setup WNS 4.9 ps, TNS 0.0 ps, hold WNS 10.0 ps, 0 slew and 0 capacitance violations.
    ECO edits: 5203 cells resized, 358 added, 0 removed, 11599 nets to reroute.
    ECO routing ends with 0 router markers, 0 antenna violations and 0 nets without wires.

The final stage read -3.0 ps routed and +19.0 ps after 70 cells went to
SLVT (``FLW-0981``), and hold +10.7 ps.

.. list-table::
   :header-rows: 1

   * - ECO
     - kit7
     - kit8
   * - cells resized, added, removed (sign-off ``frozen``)
     - 5,223, 266, 0
     - 5,272, 358, 0
   * - nets rerouted (sign-off ``frozen``)
     - 13,024
     - 13,161
   * - instances
     - 65,745
     - 64,988
   * - setup at SS routed, before and after the final swap
     - -6.6, +7.3 ps (22 swaps)
     - -3.0, +19.0 ps (70 swaps)
   * - sign-off setup, func SS / TT / FF
     - +12.2 ps at SS
     - +19.0 / +279.6 / +399.7 ps
   * - sign-off setup, shift SS / TT / FF
     - 
     - +925.4 / +1,008.8 / +1,054.5 ps
   * - sign-off hold, func and shift, SS / TT / FF
     - +11.4 ps at FF
     - +27.1 / +18.1 / +10.7 ps
   * - skew SS / TT / FF, own clock report
     - 45.6 / 33.9 / 31.9 ps
     - 43.9 / 31.0 / 29.7 ps
   * - ``clk_core`` latency at SS, routed
     - 239.6 to 285.2 ps
     - 235.6 to 279.5 ps
   * - clock pin slew at TT
     - 57.0 ps
     - 59.3 ps
   * - cells on ``clk_core``
     - 549
     - 534
   * - hold buffers, shift / functional / both
     - 39 / 1,469 / 2
     - 34 / 625 / 4
   * - clock network power, workload, TT
     - 2.43 mW
     - 1.86 mW
   * - standard-cell power, workload / idle
     - 11.00 / 0.790 mW (7.2%)
     - 10.39 / 0.668 mW (6.4%)
   * - SLVT share
     - 13.8%
     - 13.7%
   * - static IR drop, VDD / VSS
     - 0.94% / 0.97%
     - 0.93% / 0.97%
   * - banned cells
     - none
     - none in 65,398 instances with fill and taps
   * - scan shift
     - all eight chains
     - all eight chains, 0 of 256 bits wrong
   * - sign-off
     - OPEN, 28 pass, mutants open
     - OPEN, 28 pass, mutants open

kit8 meets every target of releases 1.1 to 1.3: clock network power
1.86 mW against 2.0 mW, 629 functional and shared hold buffers against
1,100, 34 shift hold buffers against 1,300, skew 43.9 ps at SS against
70 ps, clock pin slew 59.3 ps at TT against 60 ps, 534 tree cells against
620, and no banned cell.

The ECO's 267 hold buffers by cause (``make hold-figures KIT_FROM=frozen``,
the first view that puts the endpoint of the buffer's worst path under the
ECO's 10 ps margin)::

    267 added (shift 3, functional 262, both 2) and 0 gone.
    class                              cause                        buffers
    clk_core root and trunk only       estimate at the old RC          217
    clk_core root and trunk only       flip-flop swap                   22
    clk_core root and trunk only       none of these                    11
    clk_core same gate clone           estimate at the old RC            5
    ...

In all, 225 come from the ECO's placement estimates of the routed layout,
1 from the new capacitance, 27 from the flip-flop swap and 14 from none of
these. kit7's 260 split as 208, 4, 34 and 14. The freeze8 layout reads
+10.8 ps extracted and -17.9 ps on the placement estimate at the old RC,
so the ECO's hold repair, which runs on estimates, still repairs paths that
meet hold once extracted. The ECO's other 91 added cells are 84 input port
buffers (``FLW-1108``) and 7 other cells. kit7 added no port buffer.
freeze8 repairs input port hold with ``HB4xp67`` delay cells, and the
ECO's test for a port that meets logic directly takes a delay cell for
logic, so each such port now has a buffer ahead of its delay cell.

Clock latency for integration
-----------------------------

kit8's views are the hand-off. The Liberty views' clock tree arcs, each
written in a session with its corner alone, and the routed arrivals of the
own clock report:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` routed, earliest to latest sink
     - ``clk_core`` Liberty, min and max
     - ``clk_cfg`` Liberty, min and max
   * - SS
     - 235.6 to 279.5 ps
     - 204.4, 256.1 ps
     - 75.8, 88.5 ps
   * - TT
     - 182.2 to 213.3 ps
     - 161.3, 196.7 ps
     - 60.0, 70.6 ps
   * - FF
     - 149.0 to 178.7 ps
     - 133.9, 165.5 ps
     - 51.3, 60.7 ps

Weaknesses
----------

- Clock pin slew at TT is 59.3 ps against the 60 ps limit, at one flop of
  lane 0's scan engine (``sd_used[8]``). freeze8 reads 49.9 ps, and the
  leaf drivers were sized to a 45 ps target on the installed capacitance,
  so the kit's 12% more wire capacitance takes most of the margin. The
  ECO does not size the tree.
- The ECO's hold repair on placement estimates adds buffers that the
  extracted layout does not need (225 of 267), and the 84 port buffers in
  series with the delay cells are not needed either. Both pass sign-off,
  and neither is fixed.
- The functional hold repair at global route still uses ``BUFx2``, and the
  15 ps functional margin rests on freeze7's figures.
