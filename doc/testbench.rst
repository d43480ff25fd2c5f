Admission bank testbench
========================

The testbench ``ab_tb`` checks the admission bank at its ports and registers
against a reference model written from the interface document (Admission
bank interface). It instantiates the design once as ``dut`` and looks at
nothing behind the ports. Verilator builds it with ``--binary --timing``,
and each run is chosen by plusargs (``+test=NAME``, ``+seed=N``). The bench
reads ``+period_ns`` for ``clk_core`` and runs ``clk_cfg`` at 10 ns with a
phase offset of 1 to 9 ns that the seed moves. The offset has an odd part of
13.7 ps, so the edges of the two clocks never coincide.

Every mismatch raises ``$error``, and every run ends with ``BENCH PASS`` or
``BENCH FAIL`` and prints ``FIGURE verdict_latency_cycles``. A watchdog
fails a run that is still going after 400 us of simulated time. Verilator
stops at the first ``$error`` unless the run is given
``+verilator+error+limit+N``, so the run list carries that plusarg to get
every mismatch and the closing line.

Verilator inlines every task into the process that calls it. Each run is
therefore started from its own branch of a fork, which becomes a separate
C++ function. With all runs in one function the C++ compile took several
minutes, and it now takes about one.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/ab_reference.sv``
     - package ``ab_reference_pkg``: the reference model, the open-edge
       class and the bench's own random generator
   * - ``tb/ab_tb.sv``
     - clocks, drivers, monitors and the runs
   * - ``tests/xcheck/ab_xcheck_tb.sv``
     - the four-state check, run by ``scripts/xcheck.sh``

Inputs change and outputs are sampled at falling clock edges. An event is
driven at the falling edge before the rising edge that takes it. The outputs
seen after rising edge n are the ones that edge n + 1 samples, so a charge
taken at edge t must show its verdict in the sample of edge t + 5. The bench
uses its own generator, seeded by ``+seed``, so that a run repeats exactly
even when the simulator reseeds ``$urandom``. Every bench variable is set
before the first clock edge.

The requester on the register port raises ``cfg_req`` one ``clk_cfg`` cycle
after the address and data, holds all of them until ``cfg_ack`` is 1, and
lowers ``cfg_req`` in the same cycle. It belongs to the ``clk_cfg`` domain,
so a ``clk_cfg`` reset drops its request. One run holds a request up through
the reset instead.

Reference model
---------------

The model processes every rising edge once and in order, four edges late,
when the verdicts of that edge's charges are at the outputs. It keeps the
occupancy of all 512 queues, the profile of each class in both sets, and the
used and reserved totals of both sets, each under its own profile. A charge
is judged by the rules of the interface: no admission during the walk, the
20-bit occupancy limit, the minimum, and the dynamic threshold against the
free space of the totals after the edge four edges back. A refund clears at
zero and sets the lane's underflow bit. The model's state follows the
design's verdict once it has been compared, so that one wrong verdict does
not turn every later one wrong.

The model is cycle-exact wherever the interface fixes the cycle. Where it
leaves a cycle open, the model keeps a window for that edge and lets the
design's verdicts choose the edge inside it.

.. list-table::
   :header-rows: 1

   * - Open edge
     - Window
     - Narrowed by
   * - end of the initialisation walk
     - 128 to 134 edges after the release of ``rst_core_n``
     - charges that the walk would drop and the profile would admit
   * - swap
     - from 16 edges after the start request to 8 edges before
       ``mig_done`` is seen; start plus ``MIG_CYCLES`` must fall between
       the request and the ack of the start, give or take one edge
     - charges whose verdict differs between the old and the new set
   * - new limit in the free space
     - from one edge before the write is requested to 3 edges after its
       ack
     - charges whose verdict differs between the two limits

The bench finds edge k of each transfer from the times of the clock edges.
Edge c is the ``clk_cfg`` edge that first samples ``cfg_req`` at 1, and edge
k is the first ``clk_core`` edge that comes later than ``clk_cfg`` edge
c + 1, compared in picoseconds. The start of a migration (edge S) is then
edge k + 4 of its ``CONTROL`` transfer, and a read of ``USED`` or
``RESERVED`` returns the value after edge k + 2 of its own transfer. Both
are exact, as the interface gives them for a simulation without delays, so
they are not open edges.

For a charge inside a window, the model computes the verdict under each
outcome. When they agree nothing is learnt. When they differ, the design's
verdict picks the outcome and the window closes from that side. A later
verdict that contradicts an earlier one fails the run. Every charge before
the chosen edge therefore follows the old rule and every charge after it
the new one, at one edge, and that edge lies inside the window.

During a migration both verdicts come from the model's own two sets: the
old set under the active profile, and the new set under the staging profile
with totals that the model recomputes at the start and keeps exact from
then on. At the swap the interface requires the shadow totals to be exact,
so the new set's free space after the swap is that of the exact totals.

After a swap the old set is compared with the model's totals as they stood
after the last edge before the swap. The interface does not say whether the
events of the drain also reach the old set, so any edge from the swap to
the end of the drain is accepted. After an abort the shadow set is left as
it is and is not compared. Before the first migration after a core reset,
set B reads 0.

Copy order
  The model runs each lane's copy edge by edge as the interface's Copy order
  states, beside the bench's own events. Each bank keeps its cursor, its
  count of copied rows and up to two candidates, and each lane keeps its
  prefer flag. At every edge from S + 2 the event of the edge before gives
  the busy bank, one bank is read or none, and the candidates for the next
  edge are searched from the cursor that the edge before left. No queue is
  held off. The model
  records the edge at which every record is read. Without events it gives
  the interface's table and row lists exactly, the last read at S + 258 and
  the swap at S + 262.

  From the read edges the model knows which records each lane has copied
  after every edge, so a shadow total after edge x is the new split of every
  record read up to edge x - 2. It also knows which changes are logged: a
  change taken at edge t before L is logged when its queue was read at
  t + 3 or earlier. When a lane takes a single change, ``LOG_HIGH`` of that
  lane is therefore exactly 0 or 1.

  The copy runs from edge S = k + 4 of the start's transfer with the
  interface's event timing and nothing else: an event taken at edge t makes
  its bank busy at t + 1, and is logged when its queue is read at t + 3 or
  earlier. A record read at t + 4 or later holds the change, which at t + 4
  and t + 5 the design must take from the lane, since its write has not
  landed. The model counts these reads (``copied in flight`` in each run's
  copy order line). In the twelve runs the model places the start of 116
  migrations, and each of them is held to this one timing.

  At the end of every migration whose start the model placed, ``LOG_HIGH``
  of each lane may not exceed the lane's logged changes, and after a swap
  it must be at least 1 when a change was logged. A log overflow needs more
  than 256 logged changes, and a swap comes no earlier than L + 4. With
  nothing logged the replay has no work, and the swap must come at L + 4
  exactly, as it does without events. Where the verdicts pin the swap, the
  first charge judged by the new set must be the one taken at the edge
  after S plus ``MIG_CYCLES``, because a charge taken at the swap edge
  itself sees the set held before that edge. Since ``MIG_CYCLES`` numbers
  the swap edge from edge S, a placed start also fixes the swap edge, and
  the model closes the window there. Where every charge is admitted by both
  sets, as in ``workload``, this is the only way the swap edge is known. A start aimed at the drain in
  ``registers`` is placed only after the fact, so its migration is not held
  to the copy order.

Resets
------

The core reset pin is driven at falling edges of ``clk_core``, the
``clk_cfg`` reset pin at falling edges of ``clk_cfg``. The shortest pulse
used is the minimum length of the interface: 4 ``clk_cfg`` cycles for
``rst_cfg_n``, and 35 ``clk_core`` cycles (41.2 ns, the first whole number
of core cycles above 4 ``clk_cfg`` cycles) for ``rst_core_n``.

Around a core reset the model accepts what a two-flop synchroniser allows:

- a charge taken in the three edges before the pin falls may lose its
  verdict, and one that shows must be right;
- a charge taken while the pin is low, or in the three edges after it
  rises, may lose its verdict or be dropped, and is never admitted;
- a charge after that is in the walk until the walk's open edge.

A register transfer cut by a reset is judged by reading back. A write
cut by a ``clk_cfg`` reset leaves the old or the new value, and the new one
when its ack was seen before the reset. A write held through a core reset
must complete. It leaves the reset value when its ack came before the pin
fell, the written value when its ack came after the release, and either in
between. A read held through a core reset returns the value before the
reset or the reset value, by the same rule.

Checks in every run
-------------------

- The verdict of every charge, at edge t + 5, and no verdict for a refund,
  an idle cycle or a charge during reset. ``vdL_admit`` is 0 whenever
  ``vdL_valid`` is 0.
- The verdict latency, measured by matching verdicts to charges in order.
  ``FIGURE verdict_latency_cycles`` is the largest latency seen.
- The status outputs. Outside a reset and the 13 ``clk_cfg`` cycles after
  its pin rises (the interface's figure), exactly one of ``mig_busy``,
  ``mig_done`` and ``mig_abort`` is 1. All three may be 0 only after a core
  reset, until the first migration ends. The core pin rises between two
  ``clk_cfg`` edges, so its 13 cycles are counted from the ``clk_cfg`` edge
  after it.
- The register port: ``cfg_ack`` is 0 while the ``clk_cfg`` side is in
  reset, never rises without a request, and every access completes within
  120 ``clk_cfg`` cycles. ``cfg_rdata`` holds until the next access and is
  0 after a write.
- After every migration: ``STATUS`` idle with the model's active set and
  the result, ``mig_done`` or ``mig_abort`` to match, the swap edge
  consistent with ``MIG_CYCLES``, and ``MIG_CYCLES`` plus the drain no
  longer than the time from the start request to ``mig_done``. The time
  ``mig_busy`` is high must match ``MIG_CYCLES`` plus the drain within
  -20 and +45 core cycles. ``LOG_HIGH`` of each lane is at most 256 and at
  most the number of occupancy changes in that lane during the migration.
- After a log overflow, a lane with ``LOG_HIGH`` 256 has made at least 257
  occupancy changes at or before the abort edge (the start plus
  ``MIG_CYCLES``), since the overflowing append finds 256 deltas pending.
- A migration in which neither lane takes an event, from the start request
  to its end, swaps with ``MIG_CYCLES`` exactly 262, the length that the
  interface gives for a migration without events.
- ``LOG_HIGH`` and ``MIG_CYCLES`` against the copy order (see Reference
  model, Copy order).
- Pool totals after every migration. The bench stops the lanes, reads
  ``USED`` and ``RESERVED`` of both sets, compares them with the model,
  compares the model's running totals with its sums over records, and
  restarts the lanes. The workload run makes this check once, at its end,
  and the burst migrations of ``replay`` make it after their own refunds.
  Some runs also read ``FREE``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Checks beyond the common ones
     - Covers
   * - ``workload``
     - full uniform load (see Full uniform load): an event on both lanes in
       every cycle, random queues, every charge admitted, refunds only
       within what the queue holds, about half the events refunds; one
       migration in the middle
     - every event changes an occupancy; swap edge from edge S and
       ``MIG_CYCLES``; both sets after the swap; the figures
       ``sustained_events_per_cycle``, ``migration_cycles``,
       ``load_start_ns`` and ``load_end_ns``
     - R10, throughput, activity for power
   * - ``idle``
     - configuration, then 2,500 cycles with no event and no migration;
       then the first events, on both lanes, with a limit of 40 cells
     - no verdict, status idle and totals 0, with the figures
       ``idle_start_ns`` and ``idle_end_ns``; verdicts that depend on the
       occupancy kept through the idle time, and both sets
     - activity for the idle-power ratio
   * - ``forwarding``
     - a profile in which every class differs from its neighbours in pool,
       minimum and shift; same-queue charges and refunds at distances 1 to
       6 on both lanes with the neighbours charged in between; same-queue
       events 7 to 12 idle cycles apart, so that the lane empties and its
       clock gate closes between them; one queue and its neighbours at full
       rate; then every queue refunded to zero
     - totals after the rounds, after the full-rate part and after the
       refunds, when a wrong occupancy shows in the totals and in
       ``ERRORS``
     - R1, C1
   * - ``replay``
     - three migrations with bursts to fresh queues q, r, q and no other
       traffic; one with charges that follow the scan and traffic to the
       first, middle and last rows; one with a queue charged in every third
       cycle and idle between, with lane 1 at full uniform load; four with
       each lane charging the row just ahead of the copy in one bank
       (see Traffic shapes); one held in copy for 1,200 cycles by a hot
       queue on lane 0 while lane 1 charges a random queue in every third
       cycle, about 400 changes, so that lane 1's log wraps; then every
       queue filled again and twelve migrations, eleven of them with events
       at chosen edges of the copy (see Copy order under traffic)
     - both sets after each swap, then every queue refunded to zero and
       the totals and ``ERRORS`` compared again; at least one delta logged;
       the held migration may swap or overflow, since the interface does
       not fix the replay's pace; ``LOG_HIGH`` exactly 0 or 1 after a
       single change, and the totals of its pool; ``MIG_CYCLES`` exactly
       L + 4 with the last record read while its charges are in flight;
       shadow totals after a burst
     - R2, R3, R11, C2
   * - ``swap``
     - two swaps under full load (B to A, then A to B), using pools that
       are full in one set and empty in the other. Class 0 is dropped by
       both profiles. Class 1 is dropped by one and admitted by the other,
       and lane 1 charges it in nearly every cycle.
       Then, on each lane in turn, four class 6 queues charged at offsets
       0, 3 and 4 of a 14-cycle pattern through swaps that move class 6
       between pools 5 and 6.
     - a record judged against the other set's free space admits a class 0
       charge, which no outcome allows; swap edge pinned to within 4 edges;
       a profile mixed from S4 and retire names pool 7, which has no room,
       and drops a charge; on each lane at least one swap falls between two
       charges four cycles apart
     - R4, C6
   * - ``limits``
     - one queue above a minimum of 2^20 - 300 and one under a minimum of
       2^20 - 1 filled to full scale; shift 15; a limit of 2^17 with shift
       0 (free space times 8 is 2^20); refunds from full scale; a pool with
       shift 3 and no minimums, and one with minimum 100, at full rate
     - occupancy 2^20 - 1 reached, a charge dropped by the occupancy width
       alone; overshoot bounds below
     - R5, R8
   * - ``starve``
     - one class on each lane at full rate; seven queues in rotation on
       each lane, each every seventh cycle, over both banks, at three
       alignments of the start; one queue at full rate on lane 0, also at
       ``TIMEOUT`` 0 until a software abort; the same with lane 1 at full
       uniform load and a timeout of 30,000; the same with exactly 256
       one-cell charges on lane 1, one a cycle, from 300 cycles after the
       start, and a timeout of 1,200; then 18 migrations under steady flow
       on lane 0 (see Steady flow)
     - swap, three swaps, timeout with ``MIG_CYCLES`` equal to
       ``TIMEOUT``, log overflow with ``LOG_HIGH`` 256 on lane 1 and at
       least 257 changes before it; timeout, not overflow, after 256
       changes; a swap in every steady case, with ``MIG_CYCLES`` from 262
       to 275 for three events every six or seven cycles
     - R9, C5
   * - ``registers``
     - every register after reset; unused and read-only addresses; field
       widths; refused staging writes; underflow on each lane; abort while
       idle; a migration without traffic at ``TIMEOUT`` 127 and at 273; a
       migration with only dropped
       charges and refunds to empty queues; a starved migration with
       staging, start and ``TIMEOUT`` written while busy; software aborts
       with bit 1 and with both bits; ``TIMEOUT`` 0; every queue filled with
       its own occupancy and migrated without events twice, the first time
       with every class in pool 1 at minimum 1 and the shadow's ``RESERVED``
       of pool 1 read during the copy; seven starts aimed at the drain
       after two rounds that measure; every ``LIMIT`` written with each bit
       at 1 and then 0;
       every queue filled again and migrated without events twice with
       shadow totals read at known edges (see Shadow totals at known
       edges); ``TIMEOUT`` 261 and 263 without events
     - reset values, RW1C, ``LOG_HIGH`` 0 when no queue changes, at least
       128 cycles for a migration without traffic, a timeout at 127 with
       ``MIG_CYCLES`` 127 and a swap at 273, ``TIMEOUT`` taken at the
       start, result codes; the count of copied records in bounds (see
       Shadow totals during a copy); every queue refunded exactly to zero after the
       filled migration; at least one aimed start inside the drain, and a
       start taken after a swap no earlier than 7 cycles after the swap edge; ``LIMIT`` read back; each shadow total
       equal to the model's at its edges; a timeout at 261 and a swap at
       262 with ``TIMEOUT`` 263
     - register map, C7
   * - ``reset_cfg``
     - ``clk_cfg`` reset alone, in traffic: swept over every cycle of a
       write and of two reads, with a read in the first cycle after; a
       request held through the reset; three starved migrations with two
       to four resets each; three full-load migrations with the reset in
       different phases; three times from a random state with a cut write
     - outcome of the cut transfer, with both cut and completed transfers
       in each sweep; ``TIMEOUT`` unchanged by a request held in reset;
       ``mig_busy`` 1 with ``STATUS`` in copy 13 cycles after each reset in
       a starved migration, and never all status outputs 0 after a reset in
       a running one; verdicts untouched
     - R6, R7, C4
   * - ``reset_core``
     - core reset alone, in traffic: swept in steps of 3 core cycles (31
       points) over a write and over a read held through the reset; in
       four migrations at random points, with a write and events in the
       first cycle after; four times from a random state at the minimum
       length; eight times at the minimum length with the pin falling at
       each offset of an 8-cycle pattern of charges on both lanes; once the
       same with set B active; once a second reset in the walk of the first
       (see Events cut by a core reset); four times 10 to 25 ns after the
       core sends the end of a migration (see Status across a core reset)
     - the held access completes, and its outcome; each sweep must see the
       ack both before the reset and after the release; ``mig_busy`` 1
       during the walk and all status outputs 0 after it; reset values;
       the walk's end pinned by verdicts; ``USED`` and ``RESERVED`` of
       pool 0 after each reset in a migration or from a random state;
       every total of both sets 0 from the first cycle after the release,
       and every queue charged around the fall of the pin empty; ``mig_*``
       keeping the word sent before a reset until the core sends again; a
       migration after the resets
     - R6, R7, C3
   * - ``reset_both``
     - both pins falling within one core cycle, at the minimum length, five
       times from a random state, some with a write cut by the reset and a
       read in the first cycle after
     - ``TIMEOUT`` at its reset value; walk and status as above; ``USED``
       and ``RESERVED`` of pool 0 after each reset; a migration after the
       resets
     - resets together
   * - ``random``
     - thirty random steps: traffic modes, limits of either set written
       at any time (also during a migration), staging profiles, refused
       pool IDs, migrations with and without software aborts
     - everything above, on random configurations
     - general

R1 to R11 are the findings of the design review, and C1 to C7 further
cases worked through the plan. They are restated here.

.. list-table::
   :header-rows: 1

   * - Case
     - What can go wrong
     - Where it is tested
   * - R1
     - Two charges to one queue four cycles apart: the second read meets
       the first write at the same edge, and its occupancy is lost unless
       it is forwarded.
     - ``forwarding``
   * - R2
     - Two logged deltas to one queue: the second replay read meets the
       first replay write, and the record misses a delta while the totals
       count it.
     - ``replay``
   * - R3
     - A charge to the queue under the scan cursor, whose log and shadow
       total decisions come from two samples of the copied bit, or whose
       commit lands at the edge of the copy's read.
     - ``replay`` (scan-following traffic, rows charged just ahead of the
       copy), every migration under load
   * - R4
     - Events in flight at the swap judged against the free space of the
       other set with the pool ID of their own.
     - ``swap``
   * - R5
     - Occupancy, minimum and limit at full scale; a charge whose new
       occupancy does not fit in 20 bits.
     - ``limits``
   * - R6
     - A reset of one domain during a register transfer loses the ack or
       repeats the access.
     - ``reset_cfg``, ``reset_core``
   * - R7
     - A ``clk_cfg`` reset during a migration leaves ``mig_busy`` at 0; a
       core reset leaves the status showing busy.
     - ``reset_cfg``, ``reset_core``
   * - R8
     - Charges under a minimum are not held to the free space, so a pool
       can exceed its limit by far more than the shared bound.
     - ``limits``
   * - R9
     - All traffic on one class must not starve the scan; one queue at
       full rate does, and must end by timeout.
     - ``starve``
   * - R10
     - The migration under full uniform load must end within 1,000 cycles.
     - ``workload``
   * - R11
     - Traffic to the last queue copied, where the last scan write and the
       first direct write meet.
     - ``replay``
   * - C1
     - As R1, with neighbours of other profiles, so that a wrong pool
       shows in the totals.
     - ``forwarding``
   * - C2
     - Deltas for q, r, q replayed with free write ports.
     - ``replay``
   * - C3
     - A core reset alone while a request is held: the access completes
       after the core leaves reset.
     - ``reset_core``
   * - C4
     - A ``clk_cfg`` reset during a migration with the status toggle at 1,
       over several migrations so that the toggle phase varies.
     - ``reset_cfg``
   * - C5
     - One queue with an event every seventh cycle, and seven queues in
       rotation at full rate, must end with a swap. So must three events to
       one queue every six or seven cycles, and five queues in rotation, at
       every phase of the start.
     - ``starve``
   * - C6
     - A queue charged one and four cycles before an event, with the swap
       between those two charges. S4 holds the new profile and retire the
       old one, and the record must come from S4 alone.
     - ``swap``
   * - C7
     - A start that reaches the core in the drain after a swap must be
       ignored, since the phase is not idle for 8 cycles.
     - ``registers``

Traffic shapes
--------------

At full rate to queues that are already copied, every change takes a log
entry, and the copy of the other queues takes more than 256 cycles when the
lane keeps one bank busy. Where a run is about the scan rather than the
log, the traffic is shaped so that the log cannot fill:

- the queue charged in every third cycle in ``replay`` has idle cycles
  between its events;
- the seven-queue rotation in ``starve`` charges pools limited to 1,500
  cells without refunds, so that after the first few admissions the
  charges are dropped and change nothing.

Some runs shape their traffic around edges that the ports do not show.
Two of them need the cycles from a start request to the start (the edge
from which ``MIG_CYCLES`` counts). They take it from an earlier migration
of the same run whose swap the verdicts pin, as the swap edge less
``MIG_CYCLES``. That figure only aims the traffic. No check depends on it,
and a design with another latency passes and loses reach.

Queues ahead of the copy (``replay``)
  Each lane charges one queue of a chosen bank every third cycle and
  refunds an empty queue of the same bank two cycles later, so the bank is
  free at one edge in three. The charged row moves two rows every three
  cycles and starts a few rows behind the copy, which reads one row of that
  bank in the same time, so the charged rows pass the copy's cursor. No row
  is held off, so each charge near the cursor is either logged or copied
  from the lane, and the copy order tells which. With seed 3 each of the
  four migrations logs about 65 changes a lane and copies about one in
  flight, and the copy ends near S + 386. Four migrations cover both banks
  of both lanes and both parities of row. The refunds of empty queues set
  the underflow bits, which the model follows.

Swap between S4 and retire (``swap``)
  Four queues of class 6 are charged at offsets 0, 3 and 4 of a 14-cycle
  pattern (offsets 0, 2, 7 and 9 for the four queues), which fills 12 of
  every 14 cycles of the lane. The third charge of a triple takes its record
  from S4 while retire holds the first. In 10 of the 14 positions of the
  swap edge, some triple has the swap between its first and second charge.
  The other lane charges class 1, admitted by set A only, in nearly every
  cycle, and pins each swap edge. The bench counts the swaps that fell
  inside a triple and repeats the migration until two have, at most ten
  times.

Starts aimed at the drain (``registers``)
  Lane 0 charges queue 34 in every cycle, so its bank is busy at every edge
  and the copy of that bank waits once the other bank is done. Its charges
  are dropped, so nothing is logged. At a chosen edge the lane turns to
  class 3 queues in the other bank, which only the new set admits: the copy
  of the first bank then takes 128 edges, the swap follows the turn by a
  fixed number of cycles (134 with seed 7), and the verdicts pin it. The second round measures that number and
  the start latency (in the first, an older minimum can still admit class 3
  and delay the swap). The later rounds raise a second ``CONTROL`` start
  first and then place the turn so that the second start reaches the core
  2 to 4 cycles after the swap edge, inside the drain. If ``STATUS`` shows
  a migration running after the first one has ended, the second start was
  taken. The bench then follows it to its own swap, and its start
  (swap edge less ``MIG_CYCLES``) must lie at least 7 cycles after the
  first swap edge: 8 drain cycles, less one edge for where ``MIG_CYCLES``
  counts from. At least one aimed start must reach the core inside the
  drain, or the run fails.

Shadow totals during a copy (``registers``)
  Every queue of both lanes holds 1 to 127 cells, and every class is
  staged in pool 1 with minimum 1. ``RESERVED`` of pool 1 in the shadow set
  then counts the records copied so far, whatever their order. Without
  events each lane's copy adds at most one record a cycle, and it must be
  done 272 cycles after the start, so at cycle a after the start each lane
  has added between a - 16 and a records. The access is made at some core
  cycle between the request and the ack, and the start at some edge between
  the start request and its ack, so each read must lie between
  2 (request - start ack - 16) and 2 (ack - start request), and no read may
  be lower than the one before. The reads come about 100 core cycles apart,
  and this window is about as wide, so the check finds a copy that stalls
  or runs ahead rather than one that is a few cycles slow. The active set's
  limits are raised to 2^19 before the queues are filled, so that every
  charge of the fill is admitted.

Shadow totals at known edges (``registers``)
  Every queue of both lanes holds 1 to 127 cells, a different count by row,
  bank and lane, and no event is taken from before the start to the swap.
  In the first migration every class is staged in a pool of its own with
  minimums from 20 to 83 cells, so that each occupancy is split between
  ``RESERVED`` and ``USED``. In the second the classes share pools in pairs
  with minimum 60. Three reads are made in the first copy and two in the
  second, each about 85 core cycles long. They return the totals after
  about S + 83, S + 168 and S + 253 in the first copy, and S + 117 and
  S + 202 in the second. They cover the first pass, the
  middle of the copy and the part after each bank's cursor wraps (from
  S + 156). Each read must equal the model's total after edge k + 2 of its
  own transfer, for a start at edge k + 4 of the start's transfer, and
  nothing else. A copy that starts at another row, takes a row
  out of its place, or puts back rows near the cursor gives other totals at
  these edges.

Copy order under traffic (``replay``)
  Every queue holds 1 to 127 cells. Classes 0 to 6 are in pools 1 to 7 with
  minimums from 15 to 81 cells, and class 7 is in pool 0, which the active
  set limits to 0 and the new set does not. Before each start the bench
  runs the copy ahead of time with the model and places its events at edges
  counted from S = k + 4. After the last read, lane 1 charges class 7 in
  every cycle for 24 cycles. Those charges are dropped before the swap and
  admitted after it, so the verdicts pin the swap edge, and with
  ``MIG_CYCLES`` edge S.

  - Single changes. Each lane charges one queue once. The queue is the
    record read at S + 9, S + 74, S + 160 or S + 258 without events (or the
    nearest record that works), and the charge is placed so that the queue
    is read three edges after it (logged) or four (copied from the lane),
    or failing that two or five. Eight migrations cover the four records,
    logged and not. ``LOG_HIGH`` of each lane must be exactly 1 or 0,
    ``MIG_CYCLES`` exactly L + 4 when nothing is logged, and ``USED`` and
    ``RESERVED`` of the charged queues' pools must match the model after
    the swap.
  - Last record in flight. One lane charges the queue that the copy reads
    last, one to three times with 40 cells, which are admitted. The charges
    are placed so that they move the end of the copy (to S + 260), the
    record is read four or five edges after one of them, and none is
    logged. ``LOG_HIGH`` of that lane must be 0, ``MIG_CYCLES`` exactly
    L + 4, and the totals of the queue's pool must match the model after
    the swap. There is one migration for each lane.
  - Burst. Both lanes take a random event in 80% of the cycles from S - 2 to
    S + 60, then none. Shadow totals of three pools are read after about
    S + 83, S + 168 and S + 253, when the pools have been quiet for at least
    12 cycles. Each must equal the model's total after edge k + 2 of its
    own transfer.

Steady flow (``starve``)
  Each of three families starts from both resets and the walk. Every class
  is staged in the pool of its own number with minimum 0xFFFFF and shift 0,
  every ``LIMIT`` of both sets is 0xFFFFF, and a migration without events
  installs the profile. ``TIMEOUT`` is 2048. Lane 0 then runs one pattern
  from S - 20 on, and lane 1 is idle. Each queue alternates a charge and a
  refund of 2 cells, so every event changes an occupancy.

  - Three events to queue 42 (class 2, bank 1) at edges t, t + 1 and t + 2
    of every seven cycles, at each of the 7 phases of the start.
  - The same every six cycles, at each of the 6 phases.
  - Queues 42, 58 and 74 (bank 1), then 50 and 66 (bank 0), one at every
    edge in rotation, at each of the 5 phases.

  The bench predicts edge S from the time of the request, so that the
  pattern's phase at S is chosen, and fails the run when S lands
  elsewhere. Every case must swap, with ``MIG_CYCLES`` at least L + 4 by the
  copy order, and from 262 to 275 for the first two families. The log takes
  90 to 110 changes of queue 42, so the interface fixes no exact length. The
  run prints ``FIGURE steady_FAMILY_phaseN_cycles`` for each case. After each
  swap the totals of the pattern's pool are read.

Status across a core reset (``reset_core``)
  Four rounds each start from a core reset. A migration without events
  ends with a swap (``TIMEOUT`` 2048) or with a timeout at 127. The core
  sends the end one cycle after the phase becomes idle, at S + 262 + 9 or
  S + 127 + 9, and the core pin falls 11 to 24 ns after that send, before
  ``mig_*`` take the word at the third ``clk_cfg`` edge after it. In the
  last two rounds a ``clk_cfg`` reset before the start adds one resend of
  the status, so that the core reset meets the design's status toggle in
  its other state. From the load until the core sends again, 32 core cycles
  after it leaves reset, ``mig_*`` must show the word sent before the
  reset. Then they must read busy in the walk and 000 after it, and
  ``MIG_CYCLES`` 0.

Full uniform load (``workload``)
  After the walk every ``LIMIT`` of set A is 0xFFFFF, and both lanes take an
  event at every edge to a random queue. A queue that holds cells is
  refunded with a probability of 60%, by 1 cell up to what it holds, and
  is otherwise charged 1 to 127 cells. The bench keeps its own count of
  each queue's cells for this, since the model runs four edges late. About
  53% of the events are refunds. The new profile moves class k to pool
  (8 + k) mod ``POOLS`` with minimum 24 k and shift k mod 4, under limits of
  0xFFFFF. No charge is then dropped by either set, and every event changes
  an occupancy. The model fails the run for each event that does not (a
  dropped charge, a refund to an empty queue, an event of 0 cells), and
  reports the first five. The swap edge is S plus ``MIG_CYCLES``, at least
  L + 4 by the copy order, and the old set's totals must match it at the
  end.

  The old workload kept pool 0 near a limit of 40,000 cells and refunded
  only queues above 300 cells, so that most charges were dropped. It stays
  in the bench as ``+workload_load=old`` and is not in the run list. From
  the folder of a bench built by ``scripts/run_bench.sh``, this fails with
  "2246 events of the full load left an occupancy unchanged" (its
  migration takes 288 cycles):

  .. code-block:: sh

     ./obj/bench +test=workload +seed=1 +workload_load=old +verilator+error+limit+100 +period_ns=1.176

Events cut by a core reset (``reset_core``)
  After a core reset every record of set A holds occupancy 0 in pool 0 with
  minimum 0 and shift 0, and every limit and total is 0. With pool 0
  limited to 15 cells, a charge of 120 cells is admitted only from an empty
  queue (8 x 15 is 120), so such a charge, refunded at once, probes one
  record. Each lane charges one queue with admitted charges in the pattern
  1, 1, 0, 1, 0, 0, 0, 1 (repeating every 8 cycles), and the core pin falls
  at each of the 8 offsets of the pattern in turn, so that the reset meets
  every mix of valid stages in the lane. The lanes stop at the release.
  Every ``USED`` and ``RESERVED`` of both sets must read 0, the first read
  requested in the first ``clk_cfg`` cycle after the release, and after the
  walk every queue charged from 8 edges before the fall of the pin to 3
  after is probed. The same is done once with set B active at the reset,
  so that a cut commit would write set B, and the probes then follow a
  migration without events that copies set A into set B. Last, a second
  reset falls 10 to 100 cycles into the walk of the first, in uniform
  traffic, with the status checked in the walk and the queues cut by
  either reset probed.

Overshoot bounds
----------------

In ``limits`` both pools use shift 3, so the rule allows a charge at most
the free space it sees. After every edge at which such a charge takes cells
above its minimum, the used total of its pool may exceed the limit less the
reserved total four edges back by at most 7 x 127 = 889 cells. The run
requires that bound, and requires the excess to be positive at least once,
so that the age of the free space is exercised. Without minimums this is
also the bound on the whole total. With minimums the run requires the total
to pass the limit by more than 889 cells at least once, as charges under the
minimums take cells that the free space never saw.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Measured
   * - ``verdict_latency_cycles``
     - every run
     - largest distance from the edge that takes a charge to the edge that
       samples its verdict; 5 by the interface, limit 6
   * - ``sustained_events_per_cycle``
     - ``workload``
     - events taken at the ports per cycle from the ack of the start to the
       swap edge; must be 2.0
   * - ``migration_cycles``
     - ``workload``
     - ``MIG_CYCLES`` of the migration, bounded from outside by
       ``mig_busy``; limit 1,000
   * - ``load_start_ns``, ``load_end_ns``
     - ``workload``
     - window of full load for the power run
   * - ``idle_start_ns``, ``idle_end_ns``
     - ``idle``
     - window with no event and no migration
   * - ``steady_seven_phaseN_cycles``, ``steady_six_phaseN_cycles``,
       ``steady_rotation_phaseN_cycles``
     - ``starve``
     - ``MIG_CYCLES`` of each steady-flow case

Four-state check
----------------

``scripts/xcheck.sh`` takes the design's files (RTL, or a netlist with its
cell and memory models) and runs ``tests/xcheck/ab_xcheck_tb.sv`` in Icarus.
From the fourth cycle of each domain's first reset, no sample of
``vd0_valid``, ``vd0_admit``, ``vd1_valid``, ``vd1_admit``, ``cfg_ack``,
``mig_busy``, ``mig_done`` or ``mig_abort`` may be unknown. The run covers
the walk, a migration under load, a ``clk_cfg`` reset alone and a core reset
alone during a migration, about 3,000 core cycles. The script fails on a
missing tool or file, a compile error, a non-zero exit or a missing
``XCHECK PASS``.

Icarus 13 does not yet read every construct of the RTL. Until it does, the
check runs on the RTL as Yosys elaborates it (``read_slang``, ``proc``,
``write_verilog``), with Yosys's ``simlib.v`` for its internal cells. With
``rst_core_n`` tied high in a copy of the design, the check reports unknown
verdicts and fails.

Surviving mutants
-----------------

The sign-off draws 30 mutants over all modules and 20 in control logic.
With this bench it catches 27 of 30 and 19 of 20 (the sign-off's mutants
check on the RTL of revision 2 with the copy that holds no queue off),
against the 26 of 30 and 14 of 20 needed. The four
survivors below change only the power, or need a core reset shorter than
the interface allows. Each was given three tests derived from the
interface, each of which passes on the design and on the mutant. They stay
in the bench, since each checks a rule that was not checked before.

The sign-off replaces a mutant that a proof shows to change no output, and
keeps it as a survivor when the proof is undecided. None of the four was
proved equivalent (the mutants check reports "0 others proved
equivalent"). Each proof runs under a CPU limit of 20 s (``prlimit
--cpu=20`` in the command file beside its log), and the logs of the four
proofs under the check's ``mutants/proofs`` folder are empty, so every one
was stopped before it reached a verdict. For mutant 11 the sign-off's
separate analysis of memory reads that no output uses ended in the first
frame with a difference, so that mutant was not set aside either.

Copy order (4, 20 and 27), caught
  Mutant 4 holds the ``ahead`` bit of row 59 of lane 1's odd bank at 0
  (``ab_scan.sv`` line 175), so that row is copied after the cursor wraps.
  Mutant 20 sets bit 4 of lane 1's cursor at the start (the reset value of
  ``cursor``), so the copy of that bank begins at row 16. Mutant 27 holds
  bit 1 of the cursor at 1 in the ``ahead`` compare of lane 0 (line 175),
  which puts back the rows at and just after the cursor until the wrap.
  Each copies every record once, in another order, and survived three
  earlier tests while the interface left the order free.

  Since the interface states the order, the shadow totals read at known
  edges (``registers``, seed 7) catch all three. Each mutant fails its
  first read after the order departs from the stated one:

  .. list-table::
     :header-rows: 1

     * - Mutant
       - First failing line of the mutants check's run
     * - 4
       - ``shadow USED of pool 2 reads 2475 after edge S + 168, expected
         2483``
     * - 20
       - ``shadow RESERVED of pool 1 reads 546 after edge S + 83, expected
         510``
     * - 27
       - ``shadow USED of pool 2 reads 2268 after edge S + 168, expected
         2483``

  The earlier attempts stay in the bench: exactly 256 changes on lane 1
  while a hot queue holds the copy open (``starve``), ``TIMEOUT`` around a
  migration without events, now at 261 and 263 (``registers``), and the
  count of copied records read during a copy (``registers``). Each new
  test was seen to fail on wrong orders made by hand in a scratch copy of
  the model (Design review, Release 1.4, K2).

Power only (11 and 26)
  Mutant 11 holds the read enable of lane 1's log memory at 1
  (``ab_sram_128x64.sv`` line 13). Mutant 26 holds ``s3_valid`` at 1 in
  lane 0's ``busy`` (``ab_lane.sv`` line 569), so the lane's clock gate
  stays open.

  .. list-table::
     :header-rows: 1

     * - Attempt
       - Why it missed
     * - 11: a copy held open for 1,200 cycles while lane 1 makes 400
         changes, 275 of them after the first 400 cycles, so that its log
         wraps; then a swap (``replay``)
       - The replay takes a log word only in the cycle after a read that it
         issued, and never issues one of the row that an append writes at
         the same edge. The extra reads change the memory's output only in
         cycles in which nothing takes it.
     * - 11: 256 changes on lane 1 in 256 cycles with 88 deltas pending at
         most (``starve``)
       - As above: appends and fetches meet on one row in many cycles, and
         the word taken is the same.
     * - 11: the overflow with 256 deltas pending, held against the 257th
         change (``starve``)
       - The log is full and the fetch row and the append row wrap onto each
         other, but the words taken are again the same.
     * - 26: same-queue events 7 to 12 idle cycles apart, so that the gate
         closes between them (``forwarding``)
       - With the gate open the lane's registers load in idle cycles too,
         but only values that no valid stage uses. The next event finds the
         same record in memory.
     * - 26: the first events after 2,500 idle cycles, with verdicts that
         depend on the occupancy (``idle``)
       - The same: nothing that the gate holds in an idle lane is read.
     * - 26: probes of single queues, each after the lane has emptied, after
         the walk of a core reset (``reset_core``)
       - The same.

  Both change only the power of the block, which the bench does not
  measure. The idle-to-full power ratio is measured on the final netlist
  from the ``idle`` and ``workload`` runs, not from mutants.

Lost resets (14, and 90 in the control draw)
  Mutant 14 takes the reset away from ``wo_valid`` of lane 1
  (``ab_lane.sv`` line 492). At the first edge of a core reset it loads the
  commit of the event in S4, which writes the record at the second edge.
  Mutant 90 takes the reset away from ``s3_valid`` of lane 0 (line 233).
  It loads the S2 valid at the first edge of the reset and loses it at the
  second, when S2 is already clear, and S4 is reset at both.

  .. list-table::
     :header-rows: 1

     * - Attempt
       - Why it missed
     * - Reset at the minimum length at each of 8 offsets of a charge
         pattern, with every total of both sets read from the first cycle
         after the release, and every cut queue probed after the walk
         (``reset_core``)
       - The extra write of mutant 14 carries occupancy only, never a pool
         delta, and lands in set A before the walk, which rewrites every
         record of set A. The stray valid of mutant 90 never reaches S4.
     * - The same with set B active at the reset, then a migration without
         events and probes of set B (``reset_core``)
       - The extra write lands in set B, which is the shadow after the
         reset. The copy rewrites every record of set B before the swap,
         and nothing reads set B before that.
     * - A second reset in the walk of the first, in traffic, with the
         status, the totals and the cut queues of both resets
         (``reset_core``)
       - Events taken in the walk change no record, and the walk restarts
         after the second reset, so both writes are rewritten again.

  A trace would need a core reset of a single core cycle. The interface
  gives 8 core cycles and 4 ``clk_cfg`` cycles as the minimum length, and
  the bench holds every reset to that length.

Limits of the bench
-------------------

- The scan cursor is not visible. The model follows the order that the
  interface states, and the copy is seen through shadow totals,
  ``LOG_HIGH`` and ``MIG_CYCLES``. The older traffic that aims R3 and R11
  (Queues ahead of the copy, and the first, middle and last rows) still
  assumes a copy that reads one row a cycle from a cursor, so it covers
  less of R3 than the new rounds do.
- The bench times every access from exact edge times in picoseconds, and
  places edge k as a simulation without delays does. The case of silicon in
  which a request that changes within the setup window of a ``clk_core``
  edge is resolved one edge later, which moves every access one edge later,
  is not simulated. Note that Verilator truncates ``$realtime`` to whole
  nanoseconds inside a product, so the bench copies it into a real first.
- The edge at which a logged change reaches the shadow totals is not
  stated. Shadow totals are compared only when their pool has had no change
  for 12 cycles before the read's first edge.
- Under traffic with changes logged, the interface gives the swap edge
  only as L + 4 at the earliest, since the replay's pace is not stated, so
  the bench checks no exact length there. In the steady-flow cases the
  swap came 4 or 5 cycles after L + 4.
- Some changes never reach the ports: a log read that the replay does not
  use, a clock gate held open, and the lost reset of a pipeline register
  whose stray value is cleared by the next stage's reset, or written to a
  record that the walk or the next copy overwrites (see Surviving
  mutants).
- The bench names no signal inside ``dut``. The sign-off refuses a bench
  that does, and the same runs are repeated on netlists that no longer
  have those names. The changes above are therefore not checked by
  assertions on internal signals either. For the same reason the bench
  checks the rule that the core's status word changes only with a flip of
  its toggle through ``mig_*`` alone (Status across a core reset). A check
  bound to the two signals is refused by the sign-off's design check
  ("places where the bench reaches inside the design"), and the RTL carries
  the assertion itself (``ab_config``).
- The log threshold is checked from one side only. The replay drains the
  log during the copy at a pace that the interface does not fix (about two
  deltas in three cycles in the design), so 256 changes at full rate leave
  only 88 deltas pending, and no traffic can be sure to fill the log to
  exactly 256 and then append one more. The bench requires that 256
  changes never overflow and that an overflow follows at least 257.
- The totals reach about 2^21 cells, not the 29-bit range, which would take
  millions of events.
- The old set after a swap is accepted at any edge from the swap to the end
  of the drain.
- Scan shift is not simulated here.

Runs of this revision
---------------------

The bench was run on the RTL with the copy that holds no queue off, and on
scratch copies with files of the RTL before it.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``scripts/run_bench.sh`` on the RTL
     - 12 of 12 pass; 795 us simulated over the 12 runs (750 us before
       these tests), about 8 s of run time as before
   * - the same with ``ab_scan.sv``, ``ab_lane.sv`` and
       ``admission_bank.sv`` of the earlier copy
     - ``starve`` fails in all 18 steady cases (result 3, ``MIG_CYCLES``
       2048), ``replay`` fails in the last-record rounds (``LOG_HIGH`` 1
       with nothing logged) and in the shadow totals after a burst
   * - the same with ``ab_config.sv`` of the earlier status sender
     - ``reset_core`` fails in all four rounds of Status across a core
       reset (``mig_*`` read 000 or 100 where the word sent was done or
       abort)
   * - ``workload`` at seeds 1 to 6
     - swap after 374 to 416 cycles, ``LOG_HIGH`` 37 to 62 per lane, 2.000
       events a cycle, no event without a change
   * - ``workload`` with ``+workload_load=old``
     - fails, 2246 events without a change
   * - sign-off checks lock, design, bench, coverage and mutants
     - all pass (``SIGNOFF PARTIAL``, as the other checks were left out);
       mutants 27 of 30 and 19 of 20
