Migration protocol models
=========================

The migration protocol (copy point, delta log, replay, direct shadow writes,
swap and abort) is checked in two Murphi models before its RTL. Both are
synchronous: one rule fires once per ``clk_core`` edge and computes every
register from the values before the edge, so a model trace reads like a
waveform. ``make model`` checks both with rumur, and ``make model-faults``
checks that each deliberate fault below is caught.

Message model
-------------

``model/migration_messages.m`` holds the sequencer, and for each of two
lanes the scan engine, the commit decision of the lane and the delta log
with its replay. Each unit is a state machine, and every signal that one
unit sends another is a message that the receiver must expect in its
present state. A message that a state does not list is an error.

.. list-table::
   :header-rows: 1

   * - Message
     - From, to
     - Expected in
   * - start request, abort request
     - registers, sequencer
     - every phase (ignored outside idle, and outside copy and replay)
   * - start_init
     - sequencer, scan
     - scan idle (walk), scan copying or done (stop at an abort in copy)
   * - start_copy
     - sequencer, scan and log
     - scan idle or done; log idle, filling or aborted
   * - copy done
     - scan, sequencer
     - read in copy only, and never in the cycle of the start_copy pulse
   * - log append
     - lane, log
     - filling, the first replay cycle, or after an abort
   * - overflow
     - log, sequencer
     - copy and replay (abort), drain after an abort (ignored)
   * - direct write (fresh)
     - lane, log
     - replay, drain after an abort, after a swap
   * - replay enable, replay empty
     - sequencer and log
     - copy after its first cycle, and replay
   * - timeout
     - sequencer
     - copy and replay

Data is abstract here. Each queue carries a copied bit, its count of logged
deltas not yet replayed, its fresh bit and a stale bit that is set when a
change can no longer reach the shadow record (a commit to a copied queue
that is neither logged nor written directly, a refused append, or a delta
logged before the copy of its queue). At the swap every queue must be
copied and not stale, and be fresh or have nothing outstanding. When the
drain ends the migration clock stops, so no scan may then be copying or
have a write in flight.

Size: lane 0 has two queues and lane 1 one, each log holds two deltas, the
initialisation walk is two rows, the drain is 8 cycles. In copy a step of a
lane goes to its scan or else to its replay. The start state chooses whether
software aborts and timeouts may happen at all, so that the liveness property
(every migration reaches drain or idle) is not met by a timeout alone.

Lane pipeline model
-------------------

``model/lane_pipeline.m`` is one lane cycle by cycle with all its tables:

- the S1, S2 (read word), S3, S4, S5, commit and retire registers, each
  with queue, set read, record, and in S5 the old occupancy and the
  ``logged`` and ``mirror`` flags;
- the record memories of both sets as 1R1W memories, where a read of an
  address written at the same edge returns an undefined word in every field;
- the pool totals (reserved and used) of both sets for one pool;
- the ``copied`` and ``fresh`` bits, the scan cursors and the scan's read
  and write registers;
- the log as a 1R1W memory of two-entry rows, with the same undefined-read
  rule, and the replay's log word, shadow read, two pending writes and the
  last-written register;
- the sequencer phases idle, start cycle, copy, replay, drain (8 cycles).

Only the stalls and bypasses of the Admission bank plan are in it: forwarding from S5,
commit and retire with the S4 late select, the scan's occupancy from S5 or
commit, direct writes ahead of replay writes, and the copy end at the edge
after the last shadow write. An event arrives, or not, in every cycle.

No queue is held off. The scan reads the first row at or after its cursor
that is not copied. In the cycle after the read it takes the occupancy of
the younger of S5 and commit whose queue matches, in place of the word's,
because the word misses the writes of those two events and neither of them
is logged.

Size: queues 0 and 1 in bank 0 and queue 2 in bank 1, one pool, occupancy
modulo 2 (an admitted event adds one cell, so a wrap stands for a refund),
minimums 0 to 2 with a different old and staging profile for every queue.
The start state chooses one of three traffic patterns:

.. list-table::
   :header-rows: 1

   * - Pattern
     - Events
     - Log capacity
     - Replay
   * - free
     - queue 0, queue 1 or none in every cycle
     - 2
     - from the end of copy
   * - periodic
     - queue 0 in every seventh cycle, nothing else
     - 2
     - from the first logging cycle
   * - sparse
     - queue 0 or 1, when the pipeline is empty; scan and replay may stall
     - 4 (two rows)
     - from the first logging cycle

Checks, all as assertions at the edge where they apply:

- ownership: at most one write and one read per record memory and edge;
  the replay writes only into a free port;
- copy point: in the cycle after each scan read, the copied occupancy is
  defined and equals the occupancy that the lane's events up to the one in
  S5 left, so the copy holds every change that is not logged and none that
  is;
- data: every judged record is defined in every field, has the occupancy
  that the lane's earlier events left (order) and the profile of the set that
  the event read; the active totals always equal the split of the active
  records; at the swap both sets' occupancies are equal, the shadow records
  hold the staging profile, and both sets' totals equal the split of their
  records; the drain ends only after every event that read the old set has
  retired;
- order: each replay result equals the occupancy that its logged commit
  left, so deltas to one queue are applied in log order;
- deadlock: from every state the migration can reach its end (liveness).

Twenty-two cover points in the lane model and twelve in the message model
(forwarding from each source, the late select and forwarding across the
swap, the scan's occupancy from S5, from commit over an undefined word and
from S5 ahead of a matching commit, a replay write that waits for a direct
write, forwarding from the pending and last-written registers, an append in
the first replay cycle and during a running replay, overflow in copy and in
replay, a swap with events in flight, a copy stopped by an abort) must each
be reached, or the run fails.

What the models leave out
-------------------------

- Free space and the admit decision. Every event is admitted, because a
  nondeterministic verdict made the lane model too large (more than 60
  million states). A dropped charge writes nothing and is forwarded like any
  other record, so only its zero delta is missing. The RTL does not log a
  zero delta at all.
- Refunds as their own event type, underflow, and the 20-bit width rule.
  The occupancy wraps instead, which gives negative deltas.
- Traffic to the bank 1 queue. With it, at modulo 3, the lane model had not
  finished after ten minutes. Queue 2 is copied on the bank that the lane
  leaves free, which is what lets the last copy end while a logged commit is
  in flight.
- The replay during copy under the free pattern, which took the lane model
  past 100 million states. The periodic and sparse patterns run it.
- The RTL's registered search. The scan engine reads the first of two
  candidate rows found a cycle ahead. That row is not copied, as in the
  model, but the model takes the first uncopied row at the cursor at the
  read edge. The scan's occupancy does not depend on which row is read.
- A second migration in the lane model (the message model has any number),
  the initialisation walk in the lane model (the RTL keeps its events out
  of the scan's occupancy), limit writes and the register port.
- Loads that starve the scan. The liveness property asks only that the end
  can be reached, and under the free and sparse patterns the traffic can
  stop. Only the periodic pattern keeps its load to the end. The model
  therefore passed the earlier hold-off of queues in S4 and S5, which three
  events to one queue in every seven cycles defeat. A fourth pattern with
  exactly that load (queue 0 in three cycles running of every seven) fails
  the liveness property with the hold-off put back (9,185,571 states,
  215 s, without the scan's three covers, which the hold-off cannot reach)
  and passes with the design (4,658,073 states, 112 s). It is not in the
  model, because it gives lane fault 6 a second failure (two writes to one
  record memory at one edge) at the same depth, and the threads' order
  then decides which of the two is reported.
- Modulo 2 occupancy misses two errors that cancel. At modulo 3 the lane
  model took about 200 s with two queues and more than five minutes with
  three.

Results
-------

Both models pass with the design settings (``FAULT`` is 0), on three
threads. About half of the lane model's time (55 s) is rumur's
single-threaded liveness pass. With the hold-off the lane model had
9,185,403 states and took 199 s.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - migration_messages
     - 1,538,412
     - 31,058,350
     - 89 s
   * - lane_pipeline
     - 4,657,505
     - 12,540,048
     - 107 s

Each model has a ``FAULT`` constant. Every value other than 0 puts back one
rule that the plan rejects, or one that we first wrote, and must fail:

.. list-table::
   :header-rows: 1

   * - Model, fault
     - Rule put back
     - Failure
     - States, time
   * - lane 1
     - retire forwarding carries the occupancy only
     - judged record holds an undefined field
     - 161,800, 1 s
   * - lane 2
     - no last-written register in the replay
     - replay reads a record at the edge of its own write
     - 33,572, 0 s
   * - lane 3
     - the scan takes the word's occupancy, with no forwarding
     - copied word lacks a change that is not logged
     - 480, 0 s
   * - lane 4
     - the scan forwards from S5 only
     - copied word was read at the edge of a lane write
     - 710, 0 s
   * - lane 5
     - a match across the swap forwards the whole record
     - event judged on the wrong profile
     - 1,456,652, 16 s
   * - lane 6
     - copy ends at the edge of the last scan read
     - undefined shadow record at the swap
     - 693, 0 s
   * - lane 7
     - replay empty ignores the append in flight
     - occupancies of the two sets differ at the swap
     - 1,178, 1 s
   * - lane 8
     - replay reads the log row that an append writes
     - log word read at the edge of an append
     - 3,904, 0 s
   * - lane 9
     - the scan takes commit ahead of S5 when both match
     - forwarded occupancy lacks a change that is not logged
     - 12,596, 0 s
   * - messages 1
     - replay empty ignores the append in flight
     - shadow record not exact at the swap
     - 55,116, 2 s
   * - messages 2
     - copy done taken in the start cycle
     - replay enabled outside the fill
     - 23, 0 s
   * - messages 3
     - commits logged in the start cycle
     - shadow record not exact at the swap
     - 311,939, 10 s
   * - messages 4
     - scans not stopped at an abort in copy
     - migration clock stops with a copy under way
     - 10,979, 0 s

The state counts of the faults change from run to run, because the three
threads share the search in a different order each time. Lane fault 3 can
also stop one edge later at the check for a word read at the edge of a lane
write, so ``make model-faults`` accepts either copied-word failure for it.
It gave the first in each of 18 runs. With the scan's two checks of the copied
occupancy taken out, lane 9 is caught at the swap as occupancies that
differ (367,887 states, 6 s).

Decisions
---------

The models forced these rules, which the RTL follows and the interface
specification must state:

- The start_copy pulse is high in the first cycle of copy. In that cycle
  ``copy_logging`` is 0 and the sequencer does not look at the scans' done,
  because ``copied`` and done still hold the previous migration's values
  until the pulse has been taken (messages 2 and 3).
- The replay runs from the first logging cycle, in copy as well as in
  replay. A logged delta is appended at least two edges after the shadow
  write of its queue's copy, so it always finds the copied record. Without
  this a load whose queues are copied early logs nearly one delta a cycle
  for the whole copy and overflows the 256-entry log. The replay drains up
  to two deltas in three cycles during copy, so the log now grows only under
  a long copy in which nearly every event is logged.
- The replay is empty only when no append is in flight. The last logged
  commit is decided in the cycle before copy ends and lands at the edge
  after it, in the first replay cycle (lane 7, messages 1). For the same
  reason the replay never reads a log row at the edge at which an append
  writes that row (lane 8).
- The replay keeps two pending writes and reads a shadow record only when
  at most one write will be pending after that edge, so a delta a cycle
  drains when the ports are free. The last-written register holds the write
  of the last edge only, which is the one write that a read at that edge
  cannot see (lane 2).
- Forwarding carries the whole record. A match on an event that read the
  other set takes its occupancy only, with the profile from the staging
  table, from every source (S5, commit, retire and the late select), not
  only from retire (lane 5).
- No queue is held off. In the cycle after a scan read, the scan takes the
  occupancy of the younger of S5 and commit whose queue matches (lanes 3, 4
  and 9). Both events sampled ``copied`` before the read edge and are not
  logged, so each change is either in the copy or in the log.
- In one cycle the abort causes come first, in the order overflow, timeout,
  software abort, and only then copy end or swap.
- At an abort in copy the sequencer sends start_init again, and the scans
  stop with nothing in flight. The migration clock stops when the drain
  ends, and a scan write or split pulse left high would be taken by the
  record memories and the pool file in every idle cycle (messages 4).
- After an abort, appends and overflow pulses of events already in flight
  still arrive during drain. They are ignored, and the next start empties
  the log. After a swap none can arrive.
- The drain's 8 cycles cover the last event that read the old set, which
  retires 6 edges after the swap, and the last late overflow pulse.
- A commit whose delta is zero (a refund of an empty queue) is not logged,
  so ``LOG_HIGH`` counts occupancy changes only.

Test cases from the counterexamples
-----------------------------------

No register shows a record, so the top testbench checks a queue's occupancy
after a migration by refunding exactly the occupancy that its own model
expects and checking that the pool totals of the active set fall by the
split under the new profile and that ``ERRORS`` shows no underflow. The
totals of both sets are read after every migration and compared with the
model's sums. Each case uses a staging profile that differs from the old
one in minimum and pool for every class.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Check
   * - retire forwarding (lane 1)
     - lane 0 charges queue 9 at cycle t and again at t + 4, with charges to
       other queues of the same bank at t + 1 to t + 3; repeat for distances
       1 to 6 and on lane 1
     - second verdict, the record, the totals
   * - replay forwarding (lane 2)
     - during copy, after the queues are copied, charge queue A, then queue B
       of the same bank, then A again, three times over in a burst; no
       traffic in replay. Repeat with three charges to A and charges to B
       during replay, so that direct writes hold the replay writes back
     - A and B after the swap
   * - periodic queues (R16)
     - one queue charged and refunded in alternation every seventh cycle;
       then seven queues over both banks in rotation, one event a cycle
     - the migration ends with a swap, not by timeout or overflow
   * - copy point (lanes 3, 4 and 9, R3)
     - one charge, or two in consecutive cycles, to queue 0 or 1 of a lane
       at each offset from 0 to 12 core cycles after the ``CONTROL`` start
       write is seen, one migration per offset; the scan reads row 0 first
     - records and both sets' totals after the swap
   * - profile across the swap (lane 5, R4)
     - during replay, charges to one queue every second and every third
       cycle on both lanes, with the old pool full and the new pool empty
     - verdicts of the charges taken after the swap edge follow the new
       profile, those before it the old one
   * - copy end (lane 6, R11)
     - charges every third cycle to the two queues of row 127 (local queues
       254 and 255), which the scan copies last on an idle lane
     - records of 254 and 255 and the totals after the swap
   * - append in the first replay cycle (lane 7, lane 8, messages 1)
     - no traffic except a charge to queue 0 every seventh cycle, over seven
       migrations that shift its phase against the copy end by one cycle
       each
     - queue 0 after the swap and the shadow totals
   * - back-to-back migrations (messages 2 and 3)
     - a second start written as soon as ``mig_done`` rises, with charges in
       the first cycles after that start
     - every record takes the second staging profile, totals exact
   * - restart after aborts (messages 4)
     - a software abort in copy under load, idle for some cycles, then a new
       start; an overflow abort (``TIMEOUT`` at its largest, a long copy with
       nearly every event logged), then a new start
     - results 4 and 2 in ``STATUS``, shadow totals unchanged while idle,
       then a swap with exact sets
