Release 1.2 trials (runs t13, t14, t_spare, spare_probe)
========================================================

The changes of release 1.2 were judged at the tree stage and at global
route before the full run. Run t13 takes freeze6's placement as it is, with
a buffer added after each ``scan_in`` port by a one-off script, and runs the
new tree stage and global route on it. Run t14 runs the new floorplan and
placement (spare cells, scan input buffers) from freeze6's synthesis, then
the tree stage. Run t_spare is the spare cell placement alone, and
spare_probe is freeze6's final database with 19 spare groups put into the
fill, for the sign-off's logic checks. All figures are at SS on placement
estimates unless a line says otherwise, and the power figures come from
freeze6's workload activity (``make clock-figures STAGE=cts_power``), so
they are estimates for comparison.

Shift hold
----------

``make scan-link-figures`` takes a tree-stage database, removes the hold
buffers that repair put in, and times every scan link in shift at FF. On
freeze6 only 95 of 5,195 links failed hold, and 89 of them shared only the
root or the trunk. But 3,580 lay under the 25 ps repair margin, and that
margin, not the failures, set the 3,894 shift hold buffers (and 402 that
served both modes) at the tree stage::

    class                               links     <0    <25     mean    worst     skew     data  holdbuf
    clk_core same leaf driver            2651      0   1581     25.2     14.3     23.4     39.1     1616
    clk_core same gate clone             1325      6    963     21.0     -2.3     23.5     39.0     1078
    clk_core root and trunk only         1033     89    868     13.2    -15.4     22.8     40.7     1407

Re-stitched by leaf, gate clone and location after the tree (t13)::

    clk_core same leaf driver            4821      0   2836     25.3     14.4     23.5     39.3        0
    clk_core same gate clone              195      0    117     23.9      3.5     23.4     41.1       11
    clk_core root and trunk only           26      1     17     21.0     -1.2     22.6     47.7        4

Re-stitching alone leaves the same-leaf links at 25 ps on average, where a
25 ps margin still buffers half of them. With the scan inputs repaired at
12 ps after the functional paths at 25 ps, the tree stage of t13 found 19
scan inputs under the margin and added 21 hold buffers, and global route
12 more (``RSZ-0032``). The plan (Scan chains) gives the reason for 12 ps.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - freeze6
     - t13
     - t14
   * - hold buffers, shift / functional / both
     - 3,894 / 600 / 402
     - 21 / 966 / 0
     - 33 / 1,063 / 1
   * - links within a leaf / a gate / across gates
     - 2,731 / 1,431 / 1,033
     - 4,945 / 224 / 26
     - 4,927 / 241 / 27
   * - instances
     - 68,005
     - 64,061
     - 65,097
   * - cell area
     - 8,360 um2
     - 8,070 um2
     - 8,178 um2
   * - setup / hold WNS on estimates
     - +43.2 / +19.1 ps
     - +40.7 / +11.7 ps
     - +39.8 / +12.7 ps

At global route t13 held +43.1 ps of setup and +12.0 ps of hold with no
overflow and 64,442 instances (freeze6: +32.8 and +22.4 ps, 68,545). Hold
on estimates now reads the scan inputs' 12 ps margin. t14's instances
include its 756 spare and tie cells.

Clock tree and its power
------------------------

.. list-table::
   :header-rows: 1

   * - Tree stage
     - freeze6
     - t13
     - t14
   * - trunk hop
     - 60 um
     - 45 um
     - 60 um
   * - cells on ``clk_core`` (delay cells among them)
     - 537 (184)
     - 490 (133)
     - 549 (162)
   * - latest sink after the tree, skew
     - 286.5 ps, 41.8 ps
     - 292.7 ps, 39.6 ps
     - 291.9 ps, 43.9 ps
   * - clock network power, TT, workload
     - 2.553 mW
     - 2.417 mW
     - 2.409 mW
   * - delay cells
     - 0.339 mW
     - 0.100 mW
     - 0.119 mW
   * - leaf drivers
     - 1.633 mW
     - 1.686 mW
     - 1.621 mW
   * - root and trunk
     - 0.173 mW
     - 0.226 mW
     - 0.174 mW

freeze6's routed measure was 2.517 mW, so the tree-stage estimate reads
about 1.4% high. The delay cells save 0.22 to 0.24 mW. The leaf drivers,
two thirds of the network, are unchanged: 0.47 mW of their switching is
the flip-flop clock pins and 0.15 to 0.16 mW the memory clock pins, which
any tree pays, and 0.72 to 0.78 mW is their own internal power as
``BUFx10`` to ``BUFx16f`` SLVT cells.

What was tried and not kept:

- ``HB2xp67`` delay cells gave 35 ps a step at SS. Leaves that one step
  made late stayed late: 8 of 14 late leaves moved up a level, and the
  register sinks reached 290 ps. ``HB1xp67`` gives 9 to 11 ps.
- Memory leaves hung before the long-wire step. The outlying-sink step
  then measured each memory clock pin from the macro's origin and moved
  it onto a register leaf, emptying 15 leaves, with up to 365 ps of slew.
  Kept out of that step, the far memory leaves got repeaters of their own
  and one ``wclk`` came out at 322.9 ps against a 262.4 ps target. The
  leaves are hung after the outlying-sink step as before (finding F3).
- A 45 um trunk hop kept the root and spine at 33 ps of slew (48.8 and
  46.6 ps with 60 um, t14), but made every gate's clock about 20 ps later
  (gate clock pins at 88 to 152 ps against 68 to 133 ps) and cost 0.05 mW.

Two stops in the tree stage were found on t13 and fixed before the full
run:

- ``RSZ-3006``: re-stitching left a ``scan_out`` buffer (dont_touch) at the
  old last flop, and repair could not buffer the new last flop's net ahead
  of it. The buffer now moves beside the new last flop.
- ``RSZ-3009``: hold repair at a ``scan_in`` port whose only load was a
  dont_touch buffer. The scan input buffers are no longer dont_touch.

Spare cells
-----------

t_spare placed 54 groups of 13 spare cells and a tie cell (702 spare
cells, 756 cells in all, 86 um2) from freeze6's synthesis. Placement was
legal, and the wire length after detailed placement rose 1.0% (319,754
against 316,694 um). The floorplan check passes and its failing case
fails. On spare_probe the sign-off's ``structure``, ``equiv``,
``crossings`` and ``constrained`` passed with 247 spare cells in the
database, and ``electrical`` failed only on freeze6's ``port_buffers``
item. The equivalence proof counted the same 5,236 registers as on freeze6
and the timer the same 23,150 endpoints, so the checks see no logic in the
spares.

Not judged here: detailed routing of any trial, and the sign-off of a
routed database with spares. Both come with the full run (freeze7).
