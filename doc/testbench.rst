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
- The status outputs. Outside a reset and the 8 ``clk_cfg`` cycles after
  one, exactly one of ``mig_busy``, ``mig_done`` and ``mig_abort`` is 1. All
  three may be 0 only after a core reset, until the first migration ends.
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
- A migration in which neither lane takes an event, from the start request
  to its end, swaps with ``MIG_CYCLES`` at most 272, the length that the
  interface gives for a migration without events.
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
     - an event on both lanes in every cycle, random queues and counts,
       mostly charges, refunds above 300 cells; one migration in the middle
       from one pool near full to eight wide ones
     - swap edge pinned to within 40 edges, both sets after the swap, and
       the figures ``sustained_events_per_cycle``, ``migration_cycles``,
       ``load_start_ns`` and ``load_end_ns``
     - R10, throughput, activity for power
   * - ``idle``
     - configuration, then 2,500 cycles with no event and no migration
     - no verdict, status idle and totals 0, with the figures
       ``idle_start_ns`` and ``idle_end_ns``
     - activity for the idle-power ratio
   * - ``forwarding``
     - a profile in which every class differs from its neighbours in pool,
       minimum and shift; same-queue charges and refunds at distances 1 to
       6 on both lanes with the neighbours charged in between; one queue
       and its neighbours at full rate; then every queue refunded to zero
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
       (see Traffic shapes)
     - both sets after each swap, then every queue refunded to zero and
       the totals and ``ERRORS`` compared again; at least one delta logged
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
       alignments of the start; one queue at full rate on lane 0; the same
       with lane 1 at full uniform load and a timeout of 30,000
     - swap, three swaps, timeout with ``MIG_CYCLES`` equal to
       ``TIMEOUT``, log overflow with ``LOG_HIGH`` 256 on lane 1
     - R9, C5
   * - ``registers``
     - every register after reset; unused and read-only addresses; field
       widths; refused staging writes; underflow on each lane; abort while
       idle; a migration without traffic; a migration with only dropped
       charges and refunds to empty queues; a starved migration with
       staging, start and ``TIMEOUT`` written while busy; software aborts
       with bit 1 and with both bits; ``TIMEOUT`` 0; every queue filled with
       its own occupancy and migrated without events; seven starts aimed
       at the drain after two rounds that measure; every ``LIMIT`` written with each bit at 1 and then 0
     - reset values, RW1C, ``LOG_HIGH`` 0 when no queue changes, at least
       128 cycles for a migration without traffic, ``TIMEOUT`` taken at the
       start, result codes; every queue refunded exactly to zero after the
       filled migration; a start taken after a swap no earlier than 7
       cycles after the swap edge; ``LIMIT`` read back
     - register map, C7
   * - ``reset_cfg``
     - ``clk_cfg`` reset alone, in traffic: swept over every cycle of a
       write and of two reads, with a read in the first cycle after; a
       request held through the reset; three starved migrations with two
       to four resets each; three full-load migrations with the reset in
       different phases; three times from a random state with a cut write
     - outcome of the cut transfer, with both cut and completed transfers
       in each sweep; ``TIMEOUT`` unchanged by a request held in reset;
       ``mig_busy`` 1 with ``STATUS`` in copy 8 cycles after each reset in
       a starved migration, and never all status outputs 0 after a reset in
       a running one; verdicts untouched
     - R6, R7, C4
   * - ``reset_core``
     - core reset alone, in traffic: swept in steps of 3 core cycles (31
       points) over a write and over a read held through the reset; in
       four migrations at random points, with a write and events in the
       first cycle after; four times from a random state at the minimum
       length
     - the held access completes, and its outcome; each sweep must see the
       ack both before the reset and after the release; ``mig_busy`` 1
       during the walk and all status outputs 0 after it; reset values;
       the walk's end pinned by verdicts; ``USED`` and ``RESERVED`` of
       pool 0 after each reset in a migration or from a random state; a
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
       rotation at full rate, must end with a swap.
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
  refunds an empty queue of the same bank two cycles later, so the copy can
  read that bank only in the cycle after the charge has left S4. The charged
  row moves two rows every three cycles and starts a few rows behind the
  copy, which reads one row of that bank in the same time. The charged row
  catches up with the copy and then stays on it: the copy skips the charged
  row and reads the next. So the copy meets every other row of the bank
  in the cycle in which a read of it would land at the edge of its commit.
  Four migrations cover both banks of both lanes and both parities of row.
  The refunds of empty queues set the underflow bits, which the model
  follows.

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
  Lane 0 charges queue 34 in every other cycle. The copy never reads a
  queue in that pattern, so the migration waits for it after every other
  record is copied. Its charges are dropped, so nothing is logged. At a
  chosen edge the lane turns to class 3 queues in the other bank, which
  only the new set admits: the swap follows the turn by a fixed number of
  cycles and the verdicts pin it. The second round measures that number and
  the start latency (in the first, an older minimum can still admit class 3
  and delay the swap). The later rounds raise a second ``CONTROL`` start
  first and then place the turn so that the second start reaches the core
  2 to 4 cycles after the swap edge, inside the drain. If ``STATUS`` shows
  a migration running after the first one has ended, the second start was
  taken. The bench then follows it to its own swap, and its start
  (swap edge less ``MIG_CYCLES``) must lie at least 7 cycles after the
  first swap edge: 8 drain cycles, less one edge for where ``MIG_CYCLES``
  counts from.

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
       first possible swap edge; must be 2.0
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

Limits of the bench
-------------------

- The scan cursor is not visible. R11 is aimed by charging the first,
  middle and last rows, and R3 by traffic that the copy itself holds to
  the charged row. That traffic relies on the copy reading rows in order
  from a cursor at one row a cycle. A copy that reads in another order
  still passes, with less of R3 covered.
- The interface leaves the order of the copy open, so a copy that reads
  the same records in another order changes only ``LOG_HIGH`` and the
  length of a migration under traffic, which the interface does not fix.
  The design's own order follows no simple rule that a check could state.
  Without traffic the first pass through each bank reads about three rows
  in five (rows 0, 1, 4, 5, 6, 9 and so on in the even bank), and the rows
  passed over are read after the cursor wraps. A copy that starts at
  another row, or puts one row last, therefore passes.
- Some changes never reach the ports: a log read that the replay does not
  use, a clock gate held open, and the lost reset of a pipeline register
  whose stray value is cleared by the next stage's reset, or written to a
  record that the walk or the next copy overwrites, before it can reach a
  port. A commit write let through in the first cycle of a core reset
  lands in the set that its event read. Set A is rewritten by the walk and
  set B by the next copy before either is read.
- The bench names no signal inside ``dut``. The sign-off refuses a bench
  that does, and the same runs are repeated on netlists that no longer
  have those names. The changes above are therefore not checked by
  assertions on internal signals either.
- The bench holds ``mig_busy``, ``mig_done`` and ``mig_abort`` to be right
  8 ``clk_cfg`` cycles after a reset pin rises, which is tighter than the
  13 cycles that the interface allows. A design that needs 9 to 13 cycles
  would fail the bench although it meets the interface.
- The totals reach about 2^21 cells, not the 29-bit range, which would take
  millions of events.
- The old set after a swap is accepted at any edge from the swap to the end
  of the drain.
- Scan shift is not simulated here.
