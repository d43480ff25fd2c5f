Release 1.0 clock tree and setup loss (run freeze4)
===================================================

Run freeze4 was rebuilt by ``make gds RUN=freeze4`` from commit
``100c10f`` and came out as recorded: +23.5 ps of setup after the tree,
+9.5 ps at global route, -6.8 ps routed and +5.5 ps after 37 SLVT swaps,
hold +16.4 ps. The figures below are from ``make clock-figures RUN=freeze4
STAGE=...`` (``scripts/clock_figures.tcl``) on the stage databases: the
tree stage on placement estimates, global route on its stored routes, the
final stage with the extracted SPEF. All are at SS in mode ``func`` unless
a table says otherwise. The target fails with exit 2 on a run that has no
database (``RUN=nosuch``).

Tree cells by role
------------------

Roles follow the tree's topology first and the cell names second. The tree
is the same at every stage.

.. list-table::
   :header-rows: 1

   * - Role
     - Cells
     - Masters
   * - clock gates
     - 7
     - ``ICGx2`` RVT
   * - root and root trunk
     - 3
     - ``BUFx12`` LVT
   * - gated trunks (below each gate, before its subtree)
     - 20
     - ``BUFx12`` LVT
   * - repeaters inside the subtrees
     - 18
     - ``BUFx12``, ``BUFx16f`` LVT
   * - inner builder cells
     - 92
     - ``BUFx12``, ``BUFx16f`` LVT
   * - leaf drivers
     - 544
     - ``BUFx4`` 248, ``BUFx6f`` 152, ``BUFx12`` 52, ``BUFx16f`` 48, others 44
   * - delay buffers
     - 530
     - ``BUFx4`` LVT
   * - all, on ``clk_core``
     - 1,214
     - 5,083 sinks (5,063 flip-flops, 20 memory clock pins), up to 12 levels

The ``clk_cfg`` tree adds 17 ``BUFx12`` cells, for 1,231 in all.

Latency per subtree
-------------------

.. list-table:: Final stage, late rise at the sink clock pins (ps)
   :header-rows: 1

   * - Subtree
     - Gate clock pin
     - Sinks
     - Min
     - Mean
     - Max
   * - free-running
     -
     - 120
     - 350.5
     - 357.7
     - 366.7
   * - lane 0, lane 1
     - 38.2
     - 576 each
     - 343.7, 344.6
     - 353.7, 357.8
     - 389.0, 378.5
   * - migration 0, migration 1
     - 38.2
     - 941 each
     - 341.9, 336.2
     - 353.2, 352.5
     - 394.2, 360.0
   * - configuration
     - 38.3
     - 359
     - 340.6
     - 352.6
     - 374.7
   * - pool set 0, pool set 1
     - 38.2, 38.3
     - 785 each
     - 342.4, 347.2
     - 352.7, 354.8
     - 367.0, 365.6

Skew over all sinks was 60.6 ps after the tree, 54.0 ps at global route and
58.0 ps routed. Every gate sees the clock at 38 ps, and its own tree then
takes about 315 ps.

Setup loss
----------

For each of the 20 worst endpoints, the clock loss is the launch latency
less the capture latency less the reconvergence credit, and the data part
is the arrival less the launch edge and latency. Both latencies carry the
5% derate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst slack (ps)
     - Clock loss, mean and worst (ps)
     - Reconvergence credit (ps)
     - Data part (ps)
   * - after the tree
     - +23.5
     - 42.8, 60.6
     - 6.8
     - 1,030 to 1,075
   * - global route
     - +9.5
     - 42.4, 45.7
     - 6.8
     - 1,053 to 1,066
   * - routed, after the swaps
     - +5.5
     - 43.1, 52.9
     - 6.7
     - 1,047 to 1,093

::

         slack   launch  capture   CRPR     loss     data  start -> end
    1      5.5    355.9    296.8    6.7     52.4   1058.1  u_sequencer.active_set$_SDFFE_PN0P_/QN
                                                            -> u_pool_file.g_set[0].g_pool[4].reserved[26]$_SDFF_PP0_/D

Sixteen of the 20 routed paths start at the sequencer's ``active_set`` on
the free-running tree and end in the pool file or the lane 1 scan engine.
The launch and capture branches meet only at the root, so the credit is
6.7 ps, and the loss is the derate on about 355 ps of latency on each side
plus the skew between branches. The data part is a 25-level path from the
set select through the pool counters' adders (``XNOR2``, ``MAJ``,
``OA211``), not a fanout tree. From global route to the routed layout the
launch latency of the worst path fell by 17.3 ps and its capture latency by
23.9 ps, so the clock loss grew by 6.7 ps. The routed data parts are taken
after the final stage's swaps, so the data side of the 16.3 ps lost before
them was not measured. Paths inside one branch
(lane 0's pipeline, one pool set) have a credit of 28 to 31 ps and lose
little to the clock.

Hold buffers
------------

.. list-table:: Final stage, by what a buffer's fanout reaches
   :header-rows: 1

   * - Path
     - Buffers
     - Reaches
   * - shift
     - 4,815
     - scan input pins only
   * - functional
     - 983
     - flip-flop D pins 391, memory inputs 179, logic pins
   * - both
     - 720
     - scan input and data pins
   * - all, ``BUFx2`` RVT but one
     - 6,518
     -

Clock network power
-------------------

At TT on the workload window of the bench (the power ratio script's
activity), with the routed SPEF. Each part sums its cells' internal,
switching and leakage power, where a cell's switching power covers the net
that it drives. The parts add up to the Clock group of ``report_power``.

.. list-table:: Workload, TT (uW)
   :header-rows: 1

   * - Part
     - Cells
     - Power
     - Share
   * - leaf drivers
     - 544
     - 1,743.4
     - 57.8%
   * - inner builder cells
     - 92
     - 571.7
     - 19.0%
   * - delay buffers
     - 530
     - 509.9
     - 16.9%
   * - repeaters, gated trunks, root
     - 41
     - 165.1
     - 5.5%
   * - clock gates
     - 7
     - 7.0
     - 0.2%
   * - ``clk_cfg`` tree
     - 17
     - 16.7
     - 0.6%
   * - Clock group
     -
     - 3,013.8
     -

The leaf drivers' switching power (959.3 uW) splits by capacitance into
467.6 uW for flip-flop clock pins, 171.2 uW for memory clock pins (an
estimate, from the typical-only memory view) and 320.5 uW for wire. The
flip-flops' own clock-pin power is in the Sequential group. The delay
buffers, 44% of the cells, take 17% of the clock power.

Not measured here: the ECO run kit4, whose tree is freeze4's with resized
flip-flops, and the idle window's split.
