Clock tree trials (runs t1 to t12)
==================================

The trials build only the clock tree on the placement of run freeze4, with
no timing repair, and stop before the last legalisation. Each line is from
the stage log and a census of ``clk_core`` at the end of the tree build:
cells on the tree, the delay buffers among them, and the latency of the
earliest and latest sink at SS on placement estimates. Release 1.0 (run
freeze4, same placement and stage) had 1,214 cells with 530 delay buffers,
latency 341.2 to 398.4 ps and 57.2 ps of skew.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from the one before
     - Cells (delay)
     - Latency (ps)
     - Skew (ps)
   * - t1
     - gates moved to their sinks' centre, leaf clusters of 30 sinks
       within 50 um, no leaf delay buffers, no leaf margin
     - 292 (11)
     - 229.3 to 386.0
     - 156.7
   * - t2
     - tree buffers in SLVT
     - 291 (10)
     - 203.9 to 334.0
     - 130.1
   * - t3
     - a clone of each gate in every region of a 3 by 2 grid with 24 or
       more of its sinks
     - 456 (104)
     - 369.7 to 427.4
     - 57.6
   * - t4
     - a 4 by 2 grid
     - 561 (140)
     - 367.9 to 419.0
     - 51.1
   * - t5
     - 3 by 2 again, a tap buffer for each region's gates with a line of
       repeaters from the root every 40 um
     - 431 (66)
     - 253.8 to 330.7
     - 77.0
   * - t6
     - repeaters every 55 um
     - 423 (63)
     - 242.8 to 309.6
     - 66.7
   * - t7
     - clones down to 8 sinks, one round of leaf delay buffers, 50 um
     - 570 (193)
     - 278.4 to 323.3
     - 44.9
   * - t8
     - a 4 by 2 grid
     - 655 (194)
     - 279.5 to 322.6
     - 43.1
   * - t9
     - 3 by 2, a spine from the root with the lines leaving it, gates
       ``ICGx4`` in SLVT
     - 577 (204)
     - 260.8 to 302.0
     - 41.2
   * - t10
     - repeaters every 60 um
     - 560 (190)
     - 242.6 to 291.3
     - 48.7
   * - t11
     - delay buffers ``BUFx2`` in RVT
     - 542 (172)
     - 250.7 to 304.8
     - 54.2
   * - t12
     - t10 with a leaf tolerance of 15 ps
     - 569 (199)
     - 242.6 to 291.3
     - 48.7

What each step showed:

- Gates at their sinks' centre (t1) did not shorten the far branches. A
  migration gate's sinks reach from x = 8 um to x = 168 um, so its tree ran
  from the centre out to both ends, and its western leaves came out 60 ps
  late. SLVT took 45 ps off every branch (t2).
- Clones by region (t3) made each gate's tree compact, and the spread
  inside a branch fell to a few picoseconds per leaf. The repeaters that
  the old long-wire step put on the root net formed one chain, which moved
  every load, the free-running tree's head among them, 40 um at a time
  towards the centre. Branch means then ran from 185 to 413 ps.
- Lines of their own from the root to a tap for each region (t5, t6) cut
  the latest branch to 290 ps. The root then drove about 270 um of wire,
  and its first repeaters saw 52 ps of slew at SS. The tree builder also
  moves every gate to the centre of its sinks' bounding box, so a small
  group of sinks that joined a far region's gate stretched that gate's
  tree across the die: one such leaf came out at 330 ps (t5).
- Clones down to 8 sinks (t7) removed those stretched trees. The spine
  (t9) relieved the root, and the ``ICGx4`` gate in SLVT took 10 to 15 ps
  off every gated branch against ``ICGx2`` in RVT (41 ps on the latest
  path of t7).
- A 4 by 2 grid (t4, t8) and slower delay buffers (t11) cost more cells or
  more skew than they saved. A wider leaf tolerance (t12) changed nothing
  at the extremes.

We took t10 into the flow: 3 by 2 regions, clones down to 8 sinks, a spine
and tap lines with a repeater every 60 um, SLVT tree cells, one round of
leaf delay buffers. Not tried here: a tree with no gates cloned and its
enables moved into the registers, and an H-tree trunk, which would make
every tap as late as the farthest one.
