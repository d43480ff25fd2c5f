Second full pass (runs freeze3 and freeze3e)
============================================

Run freeze3 repeats run freeze2 from placement with the flow of commit
``bbadd70``: the stitch step joins the scan port buffers' supply pins
before it marks them dont_touch, and the tree step places each far-load
repeater one wire limit (40 um) toward its loads and repeats. Synthesis and
floorplan are those of freeze2. Run freeze3e is the ECO stage on freeze3.
It decided the flow that is signed off and left the memory clock pins'
slew as the open item.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps, SS)
     - Hold WNS (ps, FF)
     - Other
   * - placement
     - 328
     -
     -
     -
   * - clock tree
     - 651
     - +23.6
     - +22.1
     - 28 repeaters
   * - global route
     - 552
     - +20.1
     - +22.7
     - overflow 0
   * - detailed route
     - 3,529
     -
     -
     - 0 markers, 0 antenna
   * - final (extracted)
     - 345
     - +10.7
     - +17.2
     - 70,117 instances, 8,567 um2 of cells

Worst paths
-----------

Setup at SS: a read of lane 0's set A odd memory into the replay's pending
occupancy. The memory is clocked 35 ps after the capturing register, and
its clock pin sees 66.6 ps of slew at SS.

::

    Startpoint: g_lane[0].u_banks.u_set_a_odd.u_macro (rclk)
    Endpoint: g_lane[0].u_replay.pend_occ[0][17]$_DFF_P_
                      377.7  377.7   clock network delay (propagated)
                66.6    0.0  377.7 ^ g_lane[0].u_banks.u_set_a_odd.u_macro/rclk (fakeregfile_128x64)
     3    5.8    9.4  239.8  617.5 ^ g_lane[0].u_banks.u_set_a_odd.u_macro/rdata_out[0] (fakeregfile_128x64)
     5   15.8   72.7   53.5 1036.7 v _063882_/Y (MAJx2_ASAP7_75t_SL)
     1   12.9  143.7   76.1 1428.4 ^ _064046_/Y (AO21x1_ASAP7_75t_SL)
                      342.7 1518.7   clock network delay (propagated)
                              10.7   slack (MET)

Hold at FF is the same scan path as on freeze2, at +23.2 ps in the stage
report.

Clock slew
----------

The chained repeaters removed freeze2's miss. Two memory clock pins of lane
0's odd banks remain just over the 60 ps limit at TT:

::

    INFO func TT g_lane[0].u_banks.u_set_b_odd.u_macro/rclk slew 61.1 ps
    INFO func TT g_lane[0].u_banks.u_set_a_odd.u_macro/rclk slew 62.3 ps

Their leaf buffers (BUFx16f) stand at the mouth of the memory pin channel,
which holds no cells, 34 um south of pins that sit near the top of the
memory. The buffer's output slew is 16 ps, so the wire sets the slew. The
ECO stage gave the four memory clock drivers over 55 ps their SLVT twins,
which moved the worst pin to 61.4 ps by its own estimate. A wider wire is
no remedy on M4 to M7, whose next legal width is 0.12 um. A buffer inside
the channel, beside the pin, would need an opening in the channel blockage
and is left for the next pass.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - freeze2e
     - freeze3e
   * - setup, hold (final report)
     - +6.5 ps, +15.4 ps
     - +10.7 ps, +17.2 ps
   * - setup, hold (sign-off, every mode and corner)
     - +6.5 ps, +15.4 ps
     - +12.0 ps, +16.5 ps
   * - clock pin slew at TT, pins over 60 ps
     - 65.6 ps, 1
     - 61.4 ps, 2
   * - skew SS, TT, FF
     - 66.8, 54.2, 50.9 ps
     - 77.4, 62.4, 54.6 ps
   * - SLVT share, idle to full power (freeze3)
     - 11.8%, 5.0%
     - 11.6%, 4.9%
   * - scan shift (freeze3)
     - eight chains, 0 bits wrong
     - eight chains, 0 bits wrong
   * - sign-off
     - OPEN: mutants
     - OPEN: mutants (27 pass, recorded)

The sign-off of freeze3e (``signoff run ... -D run=freeze3e --record``,
out folder ``build/signoff/freeze3e``) ends SIGNOFF OPEN with 27 checks
passing and mutants open on its pending row, and wrote ``runs/signoff.csv``.
The skew at SS rose from 66.8 to 77.4 ps against the 80 ps limit, so the
next tree change must be judged for skew as well as slew.

Memory paths rest on the macro's typical-only view with a 10% derate, so
the slack figures that include them are estimates.
