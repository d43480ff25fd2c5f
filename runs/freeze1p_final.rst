Final stage without extraction losses (run freeze1p)
====================================================

Run freeze1p is a copy of run freeze1 (RTL ``d8f3376``) in which only the
final stage and the GDS were made again, with the flow of commit
``543dacb``. It decided how the final stage handles parasitic extraction.

Cause
-----

The sign-off's routing and drc checks on freeze1 found thousands of markers
that the detailed router had not reported (0 markers at its last
iteration). The routing check said why:

::

    note no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

Our final hook (PRE_FINAL_REPORT_TCL) ran ``extract_parasitics`` before the
stock final report writes ``6_final.odb``. A count of the wire codes in the
first 20,000 nets of each database confirmed it:

.. list-table::
   :header-rows: 1

   * - Database
     - Patch shapes
   * - ``5_2_route.odb``, ``5_route.odb``, ``6_1_fill.odb``
     - 41,484
   * - ``6_final.odb`` (freeze1)
     - 0
   * - ``6_final.odb`` (freeze1p)
     - 41,484

Patches are the short shapes that the router adds for minimum area and via
enclosure, so losing them showed up as Min_Area, V1.M2.EN.2 and corner
spacing markers and as five M2 shapes missing from the GDS.

Fix
---

Extraction now runs in an OpenROAD session of its own (``flow/extract.tcl``)
on ``6_1_fill.odb``, and the final hook reads that SPEF at each corner. No
session that writes a database runs ``extract_parasitics``.

Result
------

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - freeze1
     - freeze1p
   * - routing rules (Corner_Spacing M2 to M6)
     - 838, 6,366, 1,154, 84, 2
     - 0
   * - routing rules (Min_Area M2 to M6)
     - 13,850, 1,014, 625, 179, 12
     - 0
   * - drc M2.S.6, M3.S.6, M4.S.2
     - 253, 1,654, 2
     - 0
   * - drc V1.M2.EN.2, V1.S.3
     - 16,521, 7
     - 0
   * - drc and lvs gds/wires
     - 5 M2 shapes missing
     - 0
   * - final setup and hold WNS (extracted)
     - +6.2 ps, +11.0 ps
     - +6.2 ps, +11.0 ps

The freeze1p figures come from ``signoff run --only routing,drc,lvs``
(out folder ``build/signoff/x_freeze1p``). Each of the three checks then
failed only on its pending row, which was removed. The deck ran on 47 of
the die's 234 windows, as in every full run. No other check was run on
freeze1p.
