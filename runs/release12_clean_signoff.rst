Release 1.2 clean-checkout sign-off
===================================

``make -j2 signoff JOBS=6`` ran from a fresh clone of commit ``24a418c``
with ``build/`` a link to a new, empty folder under ``/var/cache``, with
nothing else heavy beside it. It built the frozen design (run freeze7)
from the RTL to GDS and views, then the kit-update ECO (run kit7) beside
the frozen design's sign-off, then the ECO's sign-off, each sign-off with
``--record`` and followed by our own scripts and their failing cases. The
flow stages run at their pinned 8 threads. ``JOBS=6`` gives each sign-off
six jobs, so that the frozen design's sign-off and the ECO's 8 threads
share the 15 cores. Memory was sampled every 15 s from ``free``, and
``scripts/stage_resources.py`` made the tables below from the step logs,
the stamps and the samples.

The first start stopped after 9 s: under ``make -j2`` the ORFS steps of one
call (canonicalisation and synthesis) started together, and synthesis found
no input. ORFS's make now runs one job at a time (commit ``24a418c``), and
the run was started again from a new clone and an empty folder.

Wall time and memory
--------------------

The run took 3 h 57 min (GNU time: ``Elapsed (wall clock) time 3:56:38``,
``Exit status: 0``), within the 5 h 30 min asked. Release 1.0's clean run
took 7 h 9 min at 8 threads in series.

.. list-table::
   :header-rows: 1

   * - Phase
     - From (min)
     - To (min)
     - Wall (min)
     - Machine peak
   * - frozen design to views
     - 0
     - 115
     - 115
     - 21.4 GB
   * - ECO to views
     - 115
     - 194
     - 80
     - 35.1 GB
   * - frozen design's sign-off
     - 115
     - 139
     - 25
     - 35.1 GB
   * - ECO's sign-off
     - 194
     - 222
     - 27
     - 18.4 GB

Our own scripts then ran for about 41 more minutes after the frozen
design's sign-off (beside the ECO, to minute 180) and 15 after the ECO's
(to minute 237). The machine's peak
of 35.1 GB came while the ECO (its largest process 24.6 GB, GNU time's
maximum resident set) ran beside the frozen design's sign-off.

.. list-table::
   :header-rows: 1

   * - Step of the frozen design
     - Wall
     - Peak of its process
   * - synthesis
     - 261 s
     - 1.1 GB
   * - floorplan
     - 68 s
     - 1.0 GB
   * - placement
     - 368 s
     - 1.6 GB
   * - clock tree
     - 462 s
     - 1.7 GB
   * - global route
     - 740 s
     - 2.4 GB
   * - detailed route
     - 4,274 s
     - 20.7 GB
   * - fill, extraction, final report, GDS (views not timed)
     - 430 s
     - 3.9 GB
   * - ECO stage (kit7)
     - 4,060 s
     - 24.6 GB (GNU time's largest process)
   * - ECO's fill, extraction, final report, GDS (views not timed)
     - 419 s
     - 3.9 GB

The slowest sign-off check was ``mutants``, 1,475 s on the frozen design
and 1,645 s on the ECO.

Verdicts and figures
--------------------

Frozen design (freeze7)::

    SIGNOFF OPEN admission_bank (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

ECO (kit7)::

    SIGNOFF OPEN admission_bank_eco (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

Every script and failing case of ``make signoff`` passed on both runs: the
clock report, the SLVT share, the scan shift, the power ratio, the
floorplan check, the four-state check and the banned-cell check, and each
of their damaged inputs failed as it must. ``make`` exited 0.

The README's release 1.2 columns are taken from this run: the sign-off
reports, our scripts' output in the run's log, ``make clock-figures`` on
its databases after it ended, and the recorded ``runs/signoff.csv``. The
tree stage repeated trial t14 exactly (the same 65,097 instances and
figures at that stage), as the same scripts at the same thread count
should. The README's release 1.1 columns come from runs freeze6 and kit6
and were not rebuilt.
