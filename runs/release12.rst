Release 1.2 runs (freeze7 and kit7)
===================================

Runs freeze7 and kit7 are the frozen design and the kit-update ECO built by
one ``make -j2 signoff JOBS=6`` from a fresh clone of commit ``24a418c``
with an empty ``build/`` (the runs are ``frozen`` and ``kit`` in that
build; run record, Release 1.2 clean-checkout sign-off). The RTL is the
frozen ``d8f3376``. Release 1.1's runs freeze6 and kit6 are the reference.
Figures that include a memory path are estimates, because the memory has a
typical view only.

Scan inputs and chains
----------------------

Every ``scan_in`` port now drives a buffer of its own (finding H1), and the
sign-off's ``electrical`` check passes on the frozen design, 13 of 13
items. The tree stage stitched the chains again by leaf (``FLW-0985``)::

    Stitched the chains again by clock leaf: 4927 links within a leaf, 241 within a gate, 27 across gates

and the scan inputs were repaired at 12 ps after the functional paths at
25 ps. The scan shift script passes all eight chains on the final netlist
with the new order, 0 of 256 bits wrong on each, and the floorplan check
traces every chain from port to port.

.. list-table::
   :header-rows: 1

   * - Hold buffers on the routed design
     - freeze6
     - freeze7
   * - shift only
     - 4,012
     - 34
   * - functional only
     - 679
     - 1,214
   * - both
     - 421
     - 2
   * - all
     - 5,112
     - 1,250

The shift target (at most 1,300) is met. The functional target (at most
679 + 421 = 1,100) is missed by 116. Functional endpoints that shared a
buffer with a scan input on freeze6 (the 421 of both) now get one of their
own, since the first repair holds the scan inputs out; t13 on freeze6's
placement gave 966 at the tree stage, so placement accounts for part of
the rest. Hold at sign-off is +6.9 ps at FF (freeze6: +17.4 ps), in both
modes: the scan inputs' smaller margin and the functional margin both
stand above it on estimates, and the worst hold endpoint fell from 12.7 ps
at global route to 6.9 ps on the extracted layout.

Clock tree and power
--------------------

Delay chains and leaf delays are ``HB1xp67`` delay cells, and the tree
stage repairs the clones' enable nets once the tree is built (F1) and
removes an emptied leaf (F4). ``make clock-figures`` on the final
database::

    leaf drivers              274  ...
    delay buffers             162  BUFx4_ASAP7_75t_SL 24, HB1xp67_ASAP7_75t_SL 138
    all tree cells            549
    all sinks: 5083, min 233.6, max 287.4, skew 53.8 ps

.. list-table::
   :header-rows: 1

   * - Clock network, workload, TT (mW)
     - freeze6
     - freeze7
   * - leaf drivers
     - 1.628
     - 1.649
   * - delay cells
     - 0.337
     - 0.105
   * - other builder cells
     - 0.321
     - 0.407
   * - root, trunk, gates and the rest
     - 0.231
     - 0.232
   * - all
     - 2.517
     - 2.393

The second attempt at the 2.0 mW target saved 0.23 mW in the delay cells,
but the builder made 17 more inner buffers and 17 more leaves on this
placement, which took back 0.11 mW. The leaf drivers carry 0.47 mW of
flip-flop clock pin switching and 0.17 mW of memory clock pin switching,
which any tree pays, and 0.73 mW of their own internal power as
``BUFx10`` to ``BUFx16f`` SLVT cells. The target needs leaf drivers of a
lower internal power (LVT would save about a fifth of it), and the 300 ps
latency limit leaves 8 ps for the 4 to 6 ps that LVT costs a level at SS
with the clock pin at the west edge. The target stays open on its pending
row after two attempts.

.. list-table::
   :header-rows: 1

   * - Frozen design
     - freeze6
     - freeze7
   * - instances, routed
     - 68,545
     - 65,479 (756 spare and tie cells among them)
   * - cells on ``clk_core``
     - 537
     - 549
   * - latest sink at SS after the tree, on estimates
     - 286.5 ps
     - 291.9 ps
   * - setup / hold at global route, estimates
     - +32.8 / +22.4 ps
     - +26.4 / +12.7 ps
   * - detailed route
     - 3,806 s, 0 markers
     - 4,276 s, 0 markers
   * - sign-off setup (func, SS), before any swap
     - +27.9 ps (no swap)
     - +33.1 ps (no swap)
   * - sign-off hold (FF)
     - +17.4 ps
     - +6.9 ps
   * - skew SS / TT / FF, own clock report
     - 47.5 / 39.0 / 36.6 ps
     - 53.8 / 41.1 / 37.9 ps
   * - clock pin slew at TT
     - 54.3 ps
     - 56.1 ps
   * - SLVT share
     - 13.0%
     - 13.8%
   * - standard-cell power, workload / idle
     - 10.98 / 0.774 mW (7.1%)
     - 10.77 / 0.777 mW (7.2%)
   * - static IR drop, VDD / VSS
     - 0.94% / 0.97%
     - 0.94% / 0.97%
   * - sign-off
     - OPEN, 26 pass, mutants and ``electrical`` open
     - OPEN, 27 pass, mutants open

The tree stage warns (``FLW-0972``) that the root and the first spine
repeater give 48.8 and 46.6 ps of slew at SS on estimates at their largest
size, over the 35 ps target (finding F2, kept open): the routed clock pin
slew at TT is 56.1 ps against the 60 ps limit.

Spare cells
-----------

54 groups of 13 spare cells and a tie cell stand on the 16 um grid
(``FLW-1203``), and the floorplan check passes::

    ok    spare cells            702 in 54 groups, 1.07 a hundred other instances, fixed, tied, unloaded, off the chains

With them in the layout the sign-off's ``equiv``, ``rtl``, ``gatesim``,
``structure``, ``constrained``, ``electrical``, ``lvs`` and ``drc`` pass on
freeze7.

Kit-update ECO (kit7)
---------------------

The ECO stage starts from freeze7's final database, swaps the 5,201
banned ``SDFHx1`` for ``SDFHx2``, and repairs at the new capacitance.
With the second hold round (finding H6) the log reads::

    after the swap: setup WNS 9.2 ps, TNS 0.0 ps, hold WNS -11.5 ps, 1 slew and 0 capacitance violations.
    after the first repair: setup WNS 9.2 ps, TNS 0.0 ps, hold WNS 10.0 ps, 0 slew and 0 capacitance violations.
    after repair: setup WNS 9.2 ps, TNS 0.0 ps, hold WNS 10.0 ps, 0 slew and 0 capacitance violations.
    ECO edits: 5201 cells resized, 266 added, 0 removed, 11389 nets to reroute.
    ECO routing ends with 0 router markers, 0 antenna violations and 0 nets without wires.

On kit6 the legalisation after the repair had taken hold from +10.0 to
+4.7 ps on estimates. On kit7 it moved nothing that mattered, so the second
round found no endpoint under the margin, and hold at sign-off is
+11.4 ps at FF (kit6: +6.5 ps). Setup repair did not raise the 9.2 ps on
estimates to its 15 ps margin. The routed layout read -6.6 ps before the
final stage's flavour swap and +7.3 ps after 22 cells went to SLVT
(``FLW-0981``); the sign-off reads +12.2 ps.

.. list-table::
   :header-rows: 1

   * - ECO
     - kit6
     - kit7
   * - cells resized, added, removed (sign-off ``frozen``)
     - 5,202, 271, 0
     - 5,223, 266, 0
   * - nets rerouted (sign-off ``frozen``)
     - 16,730
     - 13,024
   * - instances
     - 68,816
     - 65,745
   * - setup at SS routed, before and after the final swap
     - -6.2, +9.2 ps (3 swaps)
     - -6.6, +7.3 ps (22 swaps)
   * - sign-off setup (func, SS) / hold (FF)
     - +9.2 / +6.5 ps
     - +12.2 / +11.4 ps
   * - skew SS / TT / FF, own clock report
     - 50.5 / 44.0 / 41.3 ps
     - 45.6 / 33.9 / 31.9 ps
   * - clock pin slew at TT
     - 50.5 ps
     - 57.0 ps
   * - hold buffers, shift / functional / both
     - 
     - 39 / 1,469 / 2
   * - clock network power, workload, TT
     - 2.57 mW
     - 2.43 mW
   * - standard-cell power, workload / idle
     - 11.24 / 0.791 mW (7.0%)
     - 11.00 / 0.790 mW (7.2%)
   * - SLVT share
     - 13.0%
     - 13.8%
   * - static IR drop, VDD / VSS
     - 0.94% / 0.97%
     - 0.94% / 0.97%
   * - sign-off
     - OPEN, 28 pass, mutants open
     - OPEN, 28 pass, mutants open

The banned-cell check finds none in the ECO's netlist (66,155 instances
with fill and taps), and the ECO's floorplan check, the scan shift script
(all eight chains) and the power ratio pass. The ECO keeps the 702 spare
cells, which the sign-off's ``frozen`` check counts as unchanged logic.
