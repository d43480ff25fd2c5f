Release 1.3 runs (freeze8)
==========================

Run freeze8 is the frozen design built by ``make -j2 signoff JOBS=6`` from
a fresh clone of commit ``803101f`` with an empty ``build/`` (a link to a
new folder under ``/var/cache``), started at 19:13 with nothing heavy
beside it but two short measurement sessions in its first minutes. The RTL
is the frozen ``d8f3376``. The run's ECO half (kit8) had not finished when
the working period ended. A second clean-checkout run of ``faeb3d4``
rebuilt freeze8 to the byte and built kit8 (run record, Release 1.3
clean-checkout sign-off), which holds the ECO's figures. Release 1.2's freeze7 is
the reference. Figures that include a memory path are estimates, because
the memory has a typical view only.

Sign-off
--------

``signoff run signoff/admission_bank.toml --record`` on freeze8::

    SIGNOFF OPEN admission_bank (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +42.7 ps at SS (func) and hold +10.8 ps at FF, the static drop
0.93% on VDD and 0.97% on VSS. The sign-off ran in the clone, so its
``--record`` went to the clone's ``runs/signoff.csv``. ``runs/signoff.csv`` now
holds the second clean run's figures, which are equal for freeze8.

The placement is freeze7's to the byte, since no input of the stages up to
placement changed, and the tree stage and global route equal run t34 of
the trials (run record, Release 1.3 trials).

Clock tree and power
--------------------

The tree stage's log::

    [INFO FLW-0974] Sized 273 leaf buffers down to their load.
    [INFO FLW-0975] Sized 69 inner tree buffers down within 2 ps of their arrival.
    [INFO FLW-0964] Latency target 259.9 ps, 81 delay buffers at the branch heads.
    [INFO FLW-0966] Resized 105 leaf buffers and added 66 leaf delay buffers.
    [INFO FLW-0967] clk_core latency 244.3 to 279.0 ps over 5083 sinks, skew 34.6 ps before legalisation.

``make clock-figures STAGE=final`` on the routed design::

    leaf drivers              274  BUFx10 8, BUFx12 1, BUFx2 43, BUFx3 20, BUFx4 57, BUFx5 13, BUFx6f 50, BUFx8 82
    delay buffers             147  BUFx4_ASAP7_75t_SL 24, HB1xp67_ASAP7_75t_SL 123
    other builder cells        74  BUFx10 6, BUFx12 1, BUFx16f 4, BUFx2 19, BUFx3 11, BUFx5 4, BUFx6f 27, BUFx8 2
    all tree cells            534
    all sinks: 5083, min 229.7, max 270.2, skew 40.5 ps

On the workload run at TT (power ratio script's report, Clock group):

.. list-table::
   :header-rows: 1

   * - Clock network, workload, TT (mW)
     - freeze7
     - freeze8
   * - leaf drivers
     - 1.649
     - 1.273
   * - delay cells
     - 0.105
     - 0.073
   * - other builder cells
     - 0.407
     - 0.237
   * - root, trunk, gates and the rest
     - 0.232
     - 0.232
   * - all
     - 2.393
     - 1.815

``make tree-driver-figures STAGE=final`` on the extracted layout (TT, uW)::

    leaf drivers         all                     274       18.6        0.0      15.50    359.928    906.788
    other builder cells  all                      74        0.0        4.3       8.06    103.061    132.009

The 2.0 mW target is met on the frozen design. The leaf drivers' internal
power fell from 0.73 to 0.36 mW and the inner buffers' from 0.25 to
0.10 mW. The 0.64 mW of clock pin switching and the 0.27 mW of leaf wire
stay, as they must.

Functional hold
---------------

.. list-table::
   :header-rows: 1

   * - Hold buffers on the routed design
     - freeze7
     - freeze8
   * - shift only
     - 34
     - 31
   * - functional only
     - 1,214
     - 363 (347 ``HB4xp67``, 16 ``BUFx2``)
   * - both
     - 2
     - 2
   * - all
     - 1,250
     - 396

The functional target (at most 1,100 with the shared ones) is met. The
tree stage added 350 functional hold buffers with the delay cells and
global route 14 more ``BUFx2`` (``RSZ-0032``), which is where the platform
still bars the delay cells.

Frozen design
-------------

.. list-table::
   :header-rows: 1

   * - Frozen design
     - freeze7
     - freeze8
   * - instances, routed
     - 65,479
     - 64,630
   * - cells on ``clk_core``
     - 549
     - 534
   * - latest sink at SS after the tree, on estimates
     - 291.9 ps
     - 280.6 ps
   * - setup / hold at global route, estimates
     - +26.4 / +12.7 ps
     - +37.3 / +12.0 ps
   * - detailed route
     - 4,276 s, 0 markers
     - 4,584 s, 0 markers, 0 antenna
   * - routed setup (SS) / hold (FF), final stage (``FLW-0980``)
     - +33.1 / +8.3 ps (no swap)
     - +42.7 / +10.2 ps (no swap, 2 drivers swapped for slew)
   * - ``clk_core`` latency at SS, routed, all sinks
     - 233.6 to 287.4 ps
     - 229.7 to 270.2 ps
   * - skew SS / TT / FF, own clock report
     - 53.8 / 41.1 / 37.9 ps
     - 40.5 / 29.5 / 29.4 ps
   * - clock pin slew at TT
     - 56.1 ps
     - 49.9 ps
   * - SLVT share
     - 13.8%
     - 13.6%
   * - standard-cell power, workload / idle
     - 10.77 / 0.777 mW (7.2%)
     - 10.13 / 0.651 mW (6.4%)

The scan shift script passes all eight chains on freeze8's netlist, 0 of
256 bits wrong on each. Our scripts above (power ratio, clock report, Vt
share, scan shift, clock figures, pictures) were run by hand on freeze8
beside its sign-off, into folders of their own, with the release commit's
scripts. The hold figures were made with commit ``786b00b``.

Functional hold buffers of freeze8 by the common point of their worst path
(``make hold-figures``)::

    class                               buffers endpoints     mean    worst
    clk_core same gate clone                 44      320     50.1     20.8
    clk_core root and trunk only            238      429     52.1     17.5
    input port                               80       80     33.0     24.2
    scan enable                               3       11        -        -

Each input port path now takes one ``HB4xp67`` where freeze7 used three or
four ``BUFx2`` (299 for 81 paths).

Wall time and the ECO half
--------------------------

The host showed up to 19% steal time during the run, and every stage
took longer than in release 1.2's clean run:

.. list-table::
   :header-rows: 1

   * - Stage of the frozen design
     - freeze7
     - freeze8
   * - synthesis
     - 265 s
     - 404 s
   * - floorplan
     - 74 s
     - 96 s
   * - placement
     - 375 s
     - 550 s
   * - clock tree
     - 467 s
     - 872 s
   * - global route
     - 742 s
     - 1,003 s
   * - detailed route
     - 4,276 s
     - 4,584 s
   * - final report
     - 334 s
     - 411 s

The tree stage's share of the rise includes its new sizing steps. The
frozen design reached its views 2 h 19 min after the start. At that pace
the ECO half (kit8) and its sign-off would have ended about 4 h 35 min
after the start, past the end of the working period, so the ECO was
stopped 22 minutes in, before any of its results were written, and the
frozen design's sign-off then ran alone. The release 1.3 clean-checkout
sign-off is therefore still to be run; the stage times are kept in
``stage_times.txt`` of the run's work folder.

The run's own scripts after the sign-off: the failing case of the scan
link figures failed (``scan_link_figures_bad: the figures did not stop on
a flop that is not in the database``), because the release commit's
script stopped first on a scan link through an ``HB4xp67`` hold cell
(``... /SI is not driven from ... /QN``). With commit ``786b00b`` the scan
link figures run on freeze8 (4,803 links within a leaf, none under 0 ps)
and the failing case passes. The run's figure step had not started when
this record was written; the release commit's hold figures stop on
freeze8's first ``HB4xp67`` hold buffer. Not run on freeze8: the
banned-cell check, which judges the ECO.
