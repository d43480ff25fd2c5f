Release 1.3 trials (runs t15 to t35)
====================================

The changes of release 1.3 were judged at the tree stage and at global
route on freeze7's placement, imported unchanged (``make import-place``),
before the full run. Run t15 repeats freeze7's tree stage with the release
1.2 flow and gives the same tree to the tenth of a ps (latency 243.4 to
291.0 ps before legalisation, target 258.8 ps, 83 branch delay cells). All
figures are at SS on placement estimates unless a line says otherwise.
Clock power at the tree stage comes from ``make clock-figures
STAGE=cts_power`` with freeze7's workload activity, so it is an estimate
for comparison: on freeze7 it read 2.427 mW at the tree stage against
2.393 mW on the extracted layout. The memory has a typical view only, so
figures on memory paths and memory clock pins are estimates.

Clock tree drivers of freeze7
-----------------------------

``make tree-driver-figures`` lists every leaf and inner buffer of the
``clk_core`` tree with its load, slew, delay and power. On freeze7's tree
stage (TT power, uW)::

    role                 master               cells mean sinks mean tree  mean fF  internal switching
    leaf drivers         BUFx4_SL                42       8.9      0.0     6.74    25.243    35.056
    leaf drivers         BUFx8_SL                15      29.7      0.0    18.85    54.462   116.859
    leaf drivers         BUFx10_SL               14      28.4      0.0    21.24    42.650    78.917
    leaf drivers         BUFx12_SL              188      19.3      0.0    16.42   555.735   603.643
    leaf drivers         BUFx16f_SL              10      17.1      0.0    24.52    50.871    66.915
    leaf drivers         all                    274      18.6      0.0    15.48   733.110   907.099
    other builder cells  BUFx12_SL               66       0.0      3.6     8.84   216.865   112.445
    other builder cells  BUFx16f_SL               8       0.0     10.2    19.80    41.805    47.166

The builder hands every buffer one size (``BUFx12``), and the leaf trim of
release 1.2 only touched leaves outside its 10 ps tolerance, so 188 leaves
kept it. 127 of them drive under 20 fF and 56 under 10 fF, where a
``BUFx4`` meets the 35 ps slew target. 230 of the 274 leaves meet the
target at a smaller size in the same Vt, and the median delay change is
-0.7 ps, because a smaller leaf also unloads its parent. The inner
buffers drive 3.6 leaf inputs and 8.8 fF on average. The 0.64 mW of clock
pin switching and 0.27 mW of leaf wire switching are set by the sinks and
the placement, so the leaf and inner buffers' internal power (0.99 mW) is
where the tree can save.

The routed leaf nets of freeze7 set the leaf slew target. Against the
estimate at SS on the tree stage, a leaf net's worst clock pin slew at TT on
the extracted layout was 0.82 times as large on average, and at most 1.25
times for a leaf driven from a buffer (42.1 ps at TT for 33.8 ps
estimated). The one leaf behind an ``HB1xp67`` leaf delay read 1.35 times
(56.1 ps, the design's worst clock pin) because of its slow input. We size
leaf nets to 45 ps at SS, which gives 56 ps at 1.25 times.

Clock tree trials
-----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change against freeze7's flow
     - Target / latest sink (ps)
     - Skew (ps)
     - Delay cells
     - ``clk_core`` cells
     - Clock power (mW)
   * - t15
     - none
     - 258.8 / 291.0
     - 47.5
     - 162
     - 549
     - 2.427
   * - t16
     - leaves to their load, 35 ps
     - 259.3 / 291.0
     - 43.3
     - 191
     - 578
     - 2.166
   * - t17
     - t16, and inner buffers to their load, 35 ps
     - 286.2 / 299.0
     - 41.7
     - 335
     - 722
     - 2.226
   * - t18
     - t16, leaves in LVT
     - 264.2 / 298.8
     - 48.6
     - 236
     - 623
     - 2.199
   * - t19
     - t16, and inner buffers of early branches to their load
     - 259.9 / 285.9
     - 50.8
     - 229
     - 616
     - 2.130
   * - t22
     - t19 with leaf nets at 45 ps
     - 260.7 / 282.4
     - 47.2
     - 258
     - 645
     - 2.037
   * - t23
     - t16 with leaf nets at 45 ps
     - 258.2 / 282.4
     - 37.4
     - 200
     - 587
     - 2.058
   * - t25
     - t16 with leaf nets at 50 ps
     - 262.7 / 285.7
     - 34.4
     - 190
     - 577
     - 1.998
   * - t26
     - t23, and inner buffers to 25 ps
     - 272.9 / 286.2
     - 35.0
     - 295
     - 682
     - 1.972
   * - t28
     - t23 with leaf clusters of 40 sinks in 60 um
     - 261.6 / 290.2
     - 49.7
     - 185
     - 539
     - 2.022
   * - t29
     - t23 with leaf clusters of 50 sinks in 70 um
     - 259.4 / 290.7
     - 49.6
     - 202
     - 538
     - 2.044
   * - t35
     - t23, every master swap re-estimated
     - 258.2 / 269.1
     - 24.5
     - 138
     - 525
     - 2.027
   * - t34
     - t35, and inner buffers down while the latest sink below moves
       2 ps at most
     - 259.9 / 279.0
     - 34.6
     - 147
     - 534
     - 1.865

Latency and skew are over all ``clk_core`` sinks before legalisation
(``FLW-0967``). Inner buffers sized to their own load (t17, t26) made
the latest branch later, and every other branch then needed more delay
cells: t26 reached 682 tree cells against the 620 limit. LVT leaves (t18)
cost 5 ps at the target and were sized up again to meet it, for no saving.
Larger clusters (t28, t29) saved a few leaves but not their power, and
raised the skew. A 50 ps leaf target (t25) would leave the 60 ps limit at
TT too little room.

Run t30 tried the inner sizing on the arrival at each buffer's loads and
moved the target by 10 ps where each step was judged at 2 ps. The cause
was in the trial, not the idea: a master swap drops the placement
estimate of the cell's input net until the next ``estimate_parasitics``,
so a swapped buffer and its parent looked faster than they were. The
release 1.2 leaf trim had the same blind spot. With each swap's nets
estimated again at once (t35), the trim added 61 leaf delay cells instead
of 124 and the skew fell to 24.5 ps. The inner sizing, judged against the
latest sink below each buffer before any inner buffer changed (t34),
then took 69 of the 74 inner buffers down with the target 1.7 ps later:

::

    [INFO FLW-0974] Sized 273 leaf buffers down to their load.
    [INFO FLW-0975] Sized 69 inner tree buffers down within 2 ps of their arrival.
    [INFO FLW-0964] Latency target 259.9 ps, 81 delay buffers at the branch heads.
    [INFO FLW-0966] Resized 105 leaf buffers and added 66 leaf delay buffers.
    [INFO FLW-0967] clk_core latency 244.3 to 279.0 ps over 5083 sinks, skew 34.6 ps before legalisation.

The tree driver figures of t34's tree stage (uW)::

    leaf drivers         all                     274      18.6      0.0    15.47   362.501   906.464
    other builder cells  all                      74       0.0      4.3     9.02   103.148   147.803

Functional hold
---------------

``make hold-figures`` times, on the three databases of a run, every
functional endpoint whose hold slack at FF is under 30 ps at any stage,
and splits the functional hold buffers by the common point of their worst
path. On freeze7 (fall = stage slack less final slack, ps)::

    class                              from  paths      count    mean     p50     p90     p99     max
    all                                cts   unchanged    536    -3.0    -0.4     1.5     7.2    21.4
    all                                grt   all          596    -0.3     0.8     2.7     6.2    10.3
    clk_core same leaf driver          grt   unchanged    189     1.3     1.2     2.2     3.9     3.9
    clk_core same gate clone           grt   unchanged     47     1.7     1.9     3.2     4.6     4.6
    clk_core root and trunk only       grt   unchanged    300    -1.9    -1.9     3.4     6.8    10.3
    input port                         grt   all           29     1.6     1.5     3.7     6.2     6.2

The largest falls end at memory address and data pins behind the root and
trunk (10.3 ps from global route, for ``raddr_in[1]`` of lane 0's set A
memory). The functional and shared hold buffers of freeze7 by class, with
the endpoints they serve timed with every hold buffer taken out:

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Endpoints served
     - Below 0 / 10 / 25 ps without buffers
   * - same leaf driver
     - 42
     - 365
     - 0 / 0 / 37
   * - same gate clone
     - 144
     - 293
     - 25 / 38 / 84
   * - root and trunk only
     - 725
     - 712
     - 63 / 214 / 459
   * - input port
     - 299
     - 81
     - 78 / 79 / 81
   * - scan enable, ``clk_cfg``, ungated
     - 6
     -
     -

Without the buffers, 166 of the 1,454 endpoints behind them fail hold and
664 lie under the 25 ps margin, and the input port paths took 3.7 ``BUFx2``
each. The plan (Hold
margin) derives the new 15 ps margin from these falls, and the hold
repairs now use the kit's ``HB`` delay cells. Trial t21 (t16 with delay
cells, no setup guard) cut the functional hold buffers at the tree stage
from 1,211 to 555, but one ``HB4xp67`` (103 ps at SS) took a path to 2.8 ps
of setup slack. With the 45 ps setup margin on the hold repair (t24) setup
stayed at 35.7 ps and the count at 561.

kit7 has 260 hold buffers that freeze7 has not. Timing freeze7's routed
database as the ECO's repair sees it, at each of its steps, names the
cause of each: 208 served endpoints that placement estimates of the routed
layout read under the ECO's 10 ps margin, 4 came from the new capacitance,
34 from the flip-flop swap and 14 from none of these. The endpoints of the
249 functional ones outside the scan enable had 35.3 ps on average and
21.6 ps at least on freeze7's extracted layout, and 231 of the 260 end at
memory pins.

Tree stage and global route of the release flow
-----------------------------------------------

Run t34 is the release 1.3 flow on freeze7's placement (``CLOCK_LEAF_SLEW_TARGET``
45 ps, ``CLOCK_INNER_DELAY_TOLERANCE`` 2 ps, ``HOLD_SLACK_MARGIN`` 15 ps,
``HOLD_DELAY_CELLS``):

.. list-table::
   :header-rows: 1

   * - freeze7's placement
     - freeze7
     - t34
   * - clock power at the tree stage, estimate
     - 2.427 mW
     - 1.865 mW
   * - leaf drivers, internal / switching
     - 733 / 907 uW
     - 363 / 906 uW
   * - other builder cells, internal / switching
     - 259 / 160 uW
     - 103 / 148 uW
   * - cells on ``clk_core``
     - 549
     - 534
   * - latest sink / skew after legalisation
     - 291.9 / 43.9 ps
     - 280.6 / 36.4 ps
   * - setup / hold at the tree stage
     - +39.8 / +12.7 ps
     - +40.6 / +11.6 ps
   * - hold buffers at the tree stage, shift / functional / both
     - 32 / 1,174 / 1
     - 27 / 350 / 1
   * - setup / hold at global route
     - +26.4 / +12.7 ps
     - +37.3 / +12.0 ps
   * - hold buffers at global route, shift / functional / both
     - 34 / 1,214 / 2 (routed)
     - 31 / 363 / 2
   * - overflow at global route
     - 0
     - 0
   * - instances at global route
     - 65,479
     - 64,630

The hold wns at both stages is that of the scan inputs, repaired at 12 ps.
F2 is unchanged, since the trunk is: the root and the first spine repeater give
48.8 and 46.6 ps at SS on estimates (``FLW-0972``). The full run is in the
Release 1.3 clean-checkout sign-off record.

Not measured: the power of t20 (t19 with LVT leaves), left out for its
55.1 ps skew. Runs t30 to t33 were stopped once the swap estimate was
found. Trials t21 and t24 are t16 and t23 with the delay cells and stopped
at the tree stage; t24's global route stopped on a variable that the trial
did not pass.
