Release 1.1 ECO (run kit6)
==========================

Run kit6 is the kit-update ECO on the final database of run freeze6, made by
``make kit`` with ``build/flow/frozen`` linked to freeze6. The stage and
its configuration are release 1.0's, with one addition: an input port whose
net reaches logic with no buffer between gets a buffer beside the port
before the repair. The sign-off of freeze6 had failed ``port_buffers`` on
``scan_in[5]``, and the ECO's log shows the fix::

    [INFO FLW-1102] Swapped 5201 instances: SDFHx1_ASAP7_75t_L -> SDFHx2_ASAP7_75t_L.
    [INFO FLW-1108] Port scan_in[5] reached logic directly and now has a buffer.
    [INFO FLW-1120] after the swap: setup WNS 30.5 ps, TNS 0.0 ps, hold WNS -25.4 ps, 0 slew and 0 capacitance violations.
    [INFO RSZ-0032] Inserted 266 hold buffers.
    [INFO FLW-1120] after repair: setup WNS 15.3 ps, TNS 0.0 ps, hold WNS 4.7 ps, 0 slew and 0 capacitance violations.
    [INFO FLW-1104] ECO edits: 5201 cells resized, 271 added, 0 removed, 14995 nets to reroute.

Setup needed no repair at the new capacitance: freeze6 started the ECO
30.5 ps clear of it on placement estimates, against 4.4 ps for freeze4. The
hold repair stopped at +4.7 ps on estimates, short of its 10 ps margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - kit4 (on freeze4)
     - kit6 (on freeze6)
   * - cells resized, added, removed, moved (sign-off ``frozen``)
     - 5,765, 153, 0, 3,358
     - 5,202, 271, 0, 2,947
   * - nets rerouted (sign-off ``frozen``)
     - 17,810
     - 16,730
   * - setup at SS on estimates after repair
     - +6.6 ps
     - +15.3 ps
   * - routed setup before the final stage's swaps
     - -29.5 ps
     - -6.2 ps
   * - final stage's swaps
     - 497 cells and the flip-flops of the last path
     - 3 cells
   * - sign-off setup (func, SS), hold (FF)
     - +5.9 ps, +9.6 ps
     - +9.2 ps, +6.5 ps
   * - skew at SS / TT / FF
     - 61.5 / 46.4 / 40.9 ps
     - 50.5 / 44.0 / 41.3 ps
   * - clock pin slew at TT
     - 47.0 ps
     - 50.5 ps
   * - clock network power, workload
     -
     - 2.57 mW
   * - standard-cell power at full load, idle ratio
     - 12.22 mW, 5.2%
     - 11.24 mW, 7.0%
   * - SLVT share
     - 12.9%
     - 13.0%
   * - banned instances
     - none
     - none
   * - ECO stage time, 8 threads
     - 2,672 s
     - 3,774 s, beside the frozen design's sign-off
   * - sign-off
     - SIGNOFF OPEN, 28 checks pass
     - SIGNOFF OPEN, 28 checks pass, ``frozen`` and ``electrical`` among them

The ECO's placement estimates read 21.5 ps more setup than the extracted
layout (+15.3 against -6.2 ps), close to the 35 ps seen on kit4, so the
final stage's swaps still closed the last paths, on 3 cells this time.
Hold is thinner than on kit4: the hold repair stopped at +4.7 ps on
estimates and the sign-off reads +6.5 ps at FF.

Not run here: the ECO stage of kit4 again, whose rebuild was stopped to
keep memory for freeze6's routing. Its figures are from its run record
(Kit-update ECO).
