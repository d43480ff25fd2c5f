Admission bank plan
===================

The admission bank is one flat level, ``admission_bank``, built on ASAP7
with OpenROAD-flow-scripts and our own Tcl hooks. Each of its two lanes runs
a pipeline of seven stages against its own five memories, and both lanes
share one pool file that sits between the two memory rows. A migration runs
beside the lanes in the scan engines, the delta logs and the sequencer, and
uses only the memory ports that the lanes leave free. The ports and
registers are specified in Admission bank interface.

Figures marked (estimate) rest on the memory's Liberty view, which is
typical only.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Contents
   * - ``admission_bank``
     - 1
     - top, wiring, lane and migration clock gates
   * - ``ab_lane``
     - 2
     - lane pipeline S1 to retire, forwarding, verdict, commit decisions
   * - ``ab_record_banks``
     - 2
     - the lane's four record memories and their port arbitration
   * - ``ab_scan``
     - 2
     - copy cursors, ``copied`` bitmap, initialisation walk
   * - ``ab_replay``
     - 2
     - delta log memory, append, replay with forwarding, ``fresh`` bitmap
   * - ``ab_pool_file``
     - 1
     - limits, totals and free space of both sets, read ports, pool set
       clock gates
   * - ``ab_sequencer``
     - 1
     - phases, swap, abort causes, timeout, migration cycle count
   * - ``ab_config``
     - 1
     - core side of the register port, registers, status sender,
       configuration clock gate
   * - ``ab_cfg_port``
     - 1
     - ``clk_cfg`` side of the register port and status receiver
   * - ``ab_sram_128x64``
     - 10
     - wrapper of ``fakeregfile_128x64``
   * - ``ab_clock_gate``
     - 7
     - wrapper of the ICG cell
   * - ``ab_sync``
     - several
     - two-flop synchroniser
   * - ``ab_reset_sync``
     - 2
     - reset synchroniser, one for each domain

Size
----

The specification estimates about 48,000 instances. The design has 64,894
instances before scan at 8 pools, the smallest pool count that the
specification accepts (synthesis of run freeze2), and we take that as the
corrected estimate. Two units make up most of the difference:

- The pool file costs about 2,960 cells a pool. Each pool has four totals
  a set in both sets, and each total is a 29-bit accumulate of four deltas
  with its free-space subtract.
- The scan engine's row search costs about 8,000 cells a lane.

Nothing is padded or cut to meet the estimate. The limits allow up to
96,000 cells. Run pool_count in runs/ gives the trial counts.

Lane pipeline
-------------

Edges are counted from the edge at which an event is taken (edge 1).

.. list-table::
   :header-rows: 1

   * - Register
     - Loaded at edge
     - Work in the cycle before
   * - S1
     - 1
     - event taken at the west edge, set number and ``init`` flag captured
   * - S2 (memory address)
     - 2
     - read address to bank ``q[0] ^ q[3]``, row ``q[7:1]``, of the set in
       S1
   * - S3
     - 3
     - read word through the set and bank mux, forwarding match flags
   * - S4
     - 4
     - record forwarded from S5, commit or retire, free space of the
       record's pool and set selected, ``copied`` of the queue sampled
   * - S5
     - 5
     - late select against S5, threshold and minimum compare, new
       occupancy, both splits, pool one-hot, verdict register
   * - commit
     - 6
     - occupancy written (masked write), pool deltas absorbed, log append,
       direct shadow write
   * - retire
     - 7
     - last forwarding source

Forwarding. A record read at edge 2 misses the writes of the four events
ahead of it in its lane, and the write of the fourth lands at the read edge,
which gives an undefined word. In the S3 to S4 cycle the record is taken
from the youngest matching event among S5, commit and retire, else from the
memory. Forwarding carries the whole record (occupancy, minimum, shift and
pool), not the occupancy alone, because a same-edge read returns an
undefined word in every field. A retire match from an event that read the
other set (at a swap) takes the profile from the staging table, whose
entries cannot change while the sequencer is busy. The event one ahead is
still being judged in that cycle. S4 therefore records a match flag, and in
the S4 to S5 cycle the occupancy is taken from S5 (where the verdict of the
event ahead is then registered) when the flag is set.

Commit. In the S4 to S5 cycle each event computes two splits, one under its
record (own set, record pool) and one under the staging profile of its class
(other set, staging pool). S5 holds both as signed reserved and used deltas,
each with a one-hot pool vector, and the flags below. The deltas are
absorbed at edge 6.

.. list-table::
   :header-rows: 1

   * - Flag
     - Decided in S4 to S5 from register values at edge 4
     - Effect at edge 6
   * - ``own``
     - event not in the initialisation walk and changes occupancy
     - own set's bank written (occupancy only), own set's totals moved
   * - ``logged``
     - phase copy, copy not finished, ``copied[q]`` at edge 4 is 1
     - delta appended to the log, other set's totals moved by the staging
       split
   * - ``mirror``
     - copy finished and not swapped, or the event's set is not the
       active set
     - other set's bank written (direct write, occupancy only), other
       set's totals moved by the staging split, ``fresh[q]`` set

Stage budgets
-------------

Every stage has the 1.176 ns period less 35 ps of setup uncertainty, which
is 1141 ps. For a flip-flop we take 80 ps from clock to output and 45 ps of
setup, read from the SS tables of the LVT scan flip-flop (SDFH) at a clock
slew of 20 ps and a load of a few fF. The memory has a typical view only, so
its delays are derated by 10%, and its 218 ps read becomes 240 ps. Its
setup of 50 ps is taken as it stands. Every budget that contains a memory
figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Stage
     - From, to
     - Fixed costs (ps)
     - Left (ps)
     - Work
   * - input
     - port, S1
     - 530 input delay, 45 setup
     - 566
     - input buffer and wire
   * - address
     - S1, memory at edge 2
     - 80, 50 memory setup
     - 1011 (estimate)
     - bank select, port arbitration, wire to the channel
   * - read
     - memory, S3
     - 240 read, 45
     - 856 (estimate)
     - set and bank mux, wire back to the west end
   * - forward
     - S3, S4
     - 80, 45
     - 1016
     - match flags, record select, free-space select in the pool file
       band and back
   * - judge
     - S4, S5
     - 80, 45
     - 1016
     - late select, sums, shift, compares, splits, pool one-hot
   * - output
     - S5, port
     - 80, 590 output delay
     - 471
     - output buffer and wire
   * - commit write
     - S5, memory at edge 6
     - 80, 50 memory setup
     - 1011 (estimate)
     - write port select, wire to the channel
   * - accumulate
     - S5, totals
     - 80, 45
     - 1016
     - wire into the band, delta gating, carry-save of four deltas,
       29-bit add
   * - free space
     - totals, free register
     - 80, 45
     - 1016
     - ``L - U - R`` and clamp

The first and the last stage leave room for a buffer and a short wire and
for no logic. So S1 takes the event straight from its pins and S5 drives the
verdict straight to them, and both sit at the west end of their lane.

The pool ID is a field of the record, so the free-space select can start
only when the read word is in S3. The compare needs that free space and the
forwarded occupancy. Merging the forward and judge stages would put the
record select, the trip across the pool file band and back, the shift and
the compares into one stage of 1016 ps. Merging the read with forwarding
would put the 240 ps read and the wire from the channels in front of the
record select. We therefore keep four stages from S1 to S5. The verdict
register S5 is loaded at edge t + 4 for an event taken at edge t, and the
port shows the verdict at edge t + 5, which is five cycles against the limit
of six. We do not use the spare cycle, because a longer pipeline would add a
forwarding source and age the free space by one more cycle.

The accumulate is the likely worst path of the block. Its deltas start in
both lanes' S5 registers and must cross into the band before the carry-save
tree, so the delta fields of S5 are left free to be placed toward the band.

Widths
------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Range and reason
   * - occupancy, minimum, limit
     - 20
     - 0 to 2^20 - 1 cells. A charge with ``o + c >= 2^20`` is dropped, so
       an occupancy never wraps.
   * - ``o + c`` in the judge stage
     - 21
     - up to 2^20 + 126, so that the fit check sees the carry
   * - reserved and used totals
     - 29
     - 512 queues at 2^20 - 1 cells is 536,870,400, below 2^29 =
       536,870,912, so no legal setting wraps a total
   * - ``L - U - R``
     - 30, signed
     - ``U + R`` is the pool's summed occupancy, at most 536,870,400, so
       the difference lies within -2^29 to 2^20
   * - free space F
     - 20
     - at most L after the clamp at 0
   * - ``(F << 3) >> s``
     - 23
     - F shifted left by at most 3
   * - lane delta (reserved, used, log)
     - 8, signed
     - one event changes an occupancy by -127 to +127 cells, and each part
       of its split by no more
   * - scan delta (reserved, used)
     - 20
     - the whole new split of one record, up to 2^20 - 1
   * - log count and high-water mark
     - 9
     - 0 to 256 pending deltas, which is 257 values
   * - timeout
     - 16
     - up to 65,535 cycles, reset value 2048 (see Migration time)
   * - migration cycle count
     - 16
     - saturates at 65,535
   * - pool ID
     - 5
     - up to 32 pools, which covers ``POOLS`` from 8 to 24
   * - bank row
     - 7
     - ``q[7:1]``, 128 rows a bank

Free-space age
--------------

The free space that a charge sees comes out of a short pipeline in the pool
file.

- An event taken at edge a has its deltas registered in S5 at edge a + 4.
- The totals absorb them at edge a + 5.
- The free-space register is loaded from the new totals at edge a + 6.
- An event taken at edge b selects the free-space register in its S3 to S4
  cycle, so it sees the value loaded at edge b + 2.

The event at a is therefore seen exactly when a + 6 <= b + 2, that is when
a <= b - 4, which is the rule of Admission bank interface, Events. The
charge at b misses the three events of its own lane ahead of it (taken at
b - 3 to b - 1) and four of the other lane (taken at b - 3 to b), seven in
all. Each is at most 127 cells, so over what the rule allows at each
decision the cells admitted above the minimums exceed the free space by at
most 7 x 127 = 889 cells. Charges up to a minimum are not held to the free
space, so a pool's totals can exceed its limit by that bound plus the
unfilled minimums of its queues.

Copy point
----------

The scan engine reads an active record at some edge k and sets
``copied[q]`` at the same edge k. An event whose write lands at edge w
samples ``copied[q]`` as it stands at edge 4 of the event (w - 2), and is
logged exactly when k <= w - 2. The word read at k holds the writes that
landed before k, so it misses those at k and k + 1, the events that are in
S5 and in commit while the word is read out. The scan takes the occupancy
of the younger of those two that matches its queue in place of the word's.
The copy then holds every event with w <= k + 1, which are exactly the
events that are not logged, and each event is either wholly in the copy or
wholly in the log.

No queue is held off, so the scan can read any row at any edge at which its
bank's read port is free. Only events that take one bank at every edge can
keep a row of that bank from being copied. Three events to one queue in
every six or seven cycles give a swap after 266 to 271 cycles in the
bench's steady-flow cases, against 262 without events.

Copy ends at the edge after the last shadow write of both lanes' scans. An
event that samples the end at its edge 4 makes a direct write instead of an
append, and its write lands two edges later, so it never meets the scan's
last shadow write on one port.

Memory ports
------------

Each record memory has one read and one write port, and each port takes one
access a cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Users, in priority order
   * - active read
     - lane read, then scan read on the bank that the lane does not read
   * - active write
     - own write of a commit, direct write of a commit that read the old
       set after a swap, initialisation walk (no commits then)
   * - shadow read
     - replay read (the lane and the scan read only the active set)
   * - shadow write
     - own write of a commit that read the old set after a swap, direct
       write, scan write, replay write (waits)

Only one commit lands a cycle, so the own write and the direct write of one
event go to different memories. Scan writes end before direct writes start.
The replay write waits while a direct write takes its bank.

Replay
------

Each lane's log holds two 32-bit deltas a word (``{16'b0, delta[7:0],
queue[7:0]}``, low half first), 256 in all, written by half-word masks. The
replay reads the log in order and, for each delta whose queue is not
``fresh``, reads the shadow record, adds the delta and holds the write in a
pending register until the write port is free. It forwards to the next
delta on a queue match from the pending register and from a last-written
register. The second source covers a third delta that reads a queue at the
edge at which an earlier delta writes it (deltas for q, r, q). A pending
write whose queue has become ``fresh`` is dropped. The replay is idle when
the log is empty and no delta is in flight.

The replay runs from the first logging cycle, not only in the replay phase,
so that full-rate traffic to queues copied early cannot fill the log before
copy ends. A delta of zero is not appended. An abort in copy sends the scans
a stop pulse, so that no scan read, write or split is in flight when the
migration clock gate closes.

Sequencer
---------

.. list-table::
   :header-rows: 1

   * - Phase
     - Ends when
     - Next
   * - initialisation (after a core reset)
     - both scans have written every active record
     - idle
   * - idle
     - start written
     - copy (shadow totals, ``copied`` and ``fresh`` cleared first)
   * - copy
     - both scans done, or abort
     - replay, or drain
   * - replay
     - both logs empty and no replay in flight (swap at that edge), or
       abort
     - drain
   * - drain
     - 8 cycles
     - idle

Abort causes are a log append with 256 deltas pending, the timeout and a
software abort. The timeout counts from the start.

Migration time
--------------

We work the figures at full uniform load. Each lane takes one event a cycle,
spread evenly over its 256 queues, and every event changes an occupancy.

Copy. In every cycle the lane reads one bank at random and the scan engine
reads the other, so each cycle gives one scan read to one bank. Each bank
needs 128 reads. Once one bank is done, the other advances only in the
cycles in which the lane leaves it free. From the binomial distribution the
expected length is 268.8 cycles for one lane and 274.4 cycles for the later
of the two lanes, and the later lane is done within 304 cycles in 99% of
migrations. With about three cycles from the last scan read to the end of
copy, the copy phase takes about 275 to 310 cycles.

Log. A commit is logged when its queue is already copied at its edge 4. The
copied fraction rises about evenly from 0 to 1 during the copy, so a lane
logs about half its events of that phase, about 130 to 170 deltas. The
replay takes them from the first one on (Replay). During the copy the scan
writes one shadow bank in most cycles and the replay takes the other, so
the deltas pending stay far below the log's 256 and grow only late in the
copy, when most queues are copied. ``LOG_HIGH`` reports the most pending
for every migration.

Replay. From the end of copy every commit makes a direct write, which takes
the write port of one shadow bank. A replay write can use only the other
bank, so with one delta to choose from it goes in half the cycles. Either
delta of a log word may go first. While both wait, one of them goes with a
probability of 3/4, and the remaining one then with 1/2, which is 10/3
cycles a word or 0.6 deltas a cycle. The 40 to 60 deltas pending at the end
of copy then take about 70 to 100 cycles, less where queues have turned
``fresh``.

Total. One cycle to clear the shadow totals, 275 to 310 cycles of copy and
70 to 100 of replay give about 350 to 410 cycles from the start to the
swap, against the limit of 1,000. The workload run measures 374 to 416
cycles over seeds 1 to 6, with ``LOG_HIGH`` 37 to 62 a lane, and its
``migration_cycles`` figure (seed 1, 385 cycles) is the one that sign-off
reads.

Timeout. ``TIMEOUT`` resets to 2048 cycles, the first power of two above
four times the expected 400. A migration that the 1,000-cycle limit accepts
is never cut short by it, and a migration starved by one hot queue ends
within 2.4 us.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 1.176 ns (850 MHz)
     - lanes, pool file, memories, migration, configuration registers
   * - ``clk_cfg``
     - 10 ns
     - register port handshake and migration status, asynchronous to
       ``clk_core``

Modes are ``func`` and ``shift`` (both clocks at 10 ns, ``scan_en`` high).
Clock gates behind ``ab_clock_gate`` have their test enable on ``scan_en``,
so every gated clock runs during shift.

.. list-table::
   :header-rows: 1

   * - Gate
     - Instance in
     - Enable
     - Clocks
   * - lane L
     - ``admission_bank``
     - any valid in S1 to retire, or the sequencer busy
     - lane L S2 to retire, its record memories
   * - migration L
     - ``admission_bank``
     - sequencer busy
     - scan and replay of lane L, bitmaps, log memory
   * - pool set S
     - ``ab_pool_file``
     - any delta to set S in S5, a limit write, a clear, or the free space
       not yet settled
     - totals and free space of set S
   * - configuration
     - ``ab_config``
     - a register access in progress
     - configuration registers

The lanes' S1 registers, the sequencer, the reset synchronisers and the
core side of the register port handshake run on the free clock.

Crossings. The ``clk_cfg`` side holds the request's address, data and
direction in registers while its request is up, and the core synchronises
the request and reads the held fields (qualified). The core holds the read
word and its acknowledge, and the ``clk_cfg`` side synchronises the
acknowledge and loads the word (qualified). The core's status word and
toggle cross the same way. The receiver's toggle synchroniser and
last-seen flip-flop have no reset, so they follow the toggle during a
``clk_cfg`` reset and see the flip that the core sends when that reset
ends. Each domain's out-of-reset state is synchronised into the other. The
``clk_cfg`` side presents its request to the core only while it sees the
core out of reset. A request whose acknowledge the ``clk_cfg`` side has not
seen when it sees the core in reset is therefore withdrawn and presented
again when the core leaves reset. One whose acknowledge it sees first
ends, and the core reset clears what it wrote. The core never waits for a
``cfg_req`` that the requester holds high, and an access that it had done
before its reset is then done a second time.

Status timing. The core changes its status word only at an edge at which it
flips the toggle, and then holds both for 32 core cycles (37.6 ns). The
status word has no reset, and a core reset restarts the hold count, so a
reset just after a flip leaves the word as it is. The ``clk_cfg`` side loads
``mig_*`` at the third ``clk_cfg`` edge after the flip, up to three
``clk_cfg`` periods later. These set the range of ``clk_cfg``.

- Three periods must end within the 37.6 ns hold, less the synchroniser's
  setup, so below about 82 MHz the word can change while it is loaded.
- Two flips 32 core cycles apart must fall in different ``clk_cfg``
  periods, so below about 27 MHz a status change can be lost.
- After a core reset the word is sent 32 core cycles after the core leaves
  reset, about 41 ns after the pin rises, and loaded within three periods.
  After a ``clk_cfg`` reset the core sees the ready flag about four periods
  after the pin rises and sends within 36 core cycles (42.3 ns), and the
  word is loaded within three more periods. Both come within 13 ``clk_cfg``
  cycles up to about 140 MHz.

The constraints time ``clk_cfg`` at 100 MHz, so the interface states 85 to
100 MHz.

Clock tree
----------

``clk_core`` enters mid-west, between the two lanes' pin groups, and clocks
about 5,100 sinks: 5,063 flip-flops and the 20 memory clock pins. Each of
the seven unit gates clocks sinks spread over most of the die. The
placement of run freeze4 gives these spreads:

.. list-table::
   :header-rows: 1

   * - Gate
     - Sinks
     - Centre (um)
     - x, 10% to 90% (um)
     - y, 10% to 90% (um)
   * - lane 0, lane 1
     - 576 each
     - (31, 85), (30, 37)
     - 5 to 58, 5 to 69
     - 72 to 110, 22 to 52
   * - migration 0, migration 1
     - 941 each
     - (103, 93), (106, 23)
     - 34 to 144, 17 to 160
     - 74 to 112, 10 to 42
   * - pool set 0, pool set 1
     - 785 each
     - (118, 74), (117, 52)
     - 70 to 163, 68 to 161
     - 64 to 84, 41 to 63
   * - configuration
     - 359
     - (56, 52)
     - 11 to 113
     - 34 to 70
   * - free-running
     - 120
     - (69, 46)
     - 4 to 107
     - 34 to 74

In release 1.0 the gates stood together at the root, and each gate's tree
ran out from there to its sinks in up to 12 levels. The latest branch at
SS reached 343 ps on estimates, and 517 leaf delay buffers lifted the early
sinks towards it (run record, Release 1.0 clock tree and setup loss). We
now build the tree in three tiers from the floorplan:

- Gates by region. The core is cut into three columns and two rows. Each
  gate gets a clone in every region that holds 8 or more of its sinks, and
  a smaller group joins the nearest region that has one. A clone takes
  its gate's enable and test enable. The sign-off proves clock gates as
  enables and allows cloned gates. The tree builder then places each gate
  at the centre of its sinks' bounding box, so that no gated tree crosses
  the die.
- Trunk. A root buffer at the pin drives a spine that runs east along the
  pin's row, with a repeater every 60 um. The gates of each region hang on
  a tap buffer at their centre, and each tap's line leaves the spine at
  the last spine repeater short of the tap, with a repeater every 60 um.
  The root and the first spine repeater drive about 92 um of wire each and
  give 47 to 49 ps of slew at SS on estimates, over the 35 ps target at
  their largest size, and the tree stage warns of it (Design review, F2).
  A repeater every 45 um kept them under 34 ps on run t13, but the extra
  repeaters made every gate's clock about 20 ps later, and the latest sink
  reached 298 ps against the 300 ps limit on run t14, so we keep 60 um. The
  trunk, taps and gates are ``ICGx4`` and ``BUFx16f`` in SLVT, because the
  gates' own delay (41 ps in ``ICGx2`` RVT) and the trunk's set most of the
  latency.
- Subtrees. The builder makes each gate's tree with leaf clusters of at
  most 30 sinks within 50 um, and the free-running registers' tree on
  ``clk_core`` alone. It gives every leaf and inner buffer one size,
  ``BUFx12`` in SLVT.
- Sizes by load. Each leaf is then taken down to the smallest size that
  keeps its sinks within 45 ps of slew at SS on estimates, and each inner
  buffer of the builder to the smallest size that keeps the latest sink
  below it within 2 ps of its arrival before. Release 1.2 left 188 of its
  274 leaves at ``BUFx12``, 127 of them on under 20 fF, and the leaves
  carried 0.73 mW of internal power (tree driver figures of freeze7).

Each branch, a gate's tree or the free-running tree, is then brought to
the latest branch's mean latency by a delay chain at its head. A leaf that
misses that target by more than 10 ps takes the smallest size whose
sinks' mean falls within 10 ps of it, and a leaf that sizing leaves early
gets one delay cell. Every master swap estimates the cell's nets again at
once, because a swap drops the placement estimate of the input net and
made a swapped leaf look faster than it was; with that fixed the trim
added 61 leaf delay cells on freeze7's placement instead of 124. Only the chain's last
cell, next to the branch's loads, is a ``BUFx4``. The rest of the chain
and the leaf delays are ``HB1xp67`` delay cells, which give 9 to 11 ps a
cell at SS on estimates, against 13 to 16 ps for a ``BUFx4``, for a quarter
of its internal energy. ``HB2xp67`` gave 35 ps a step at SS, too coarse for the
10 ps tolerance: leaves that one step made late stayed late. A leaf that
gives all its sinks to nearer leaves is removed (Design review, F4).

- Every memory has two clock pins (``rclk``, ``wclk``) of 25 fF each
  (estimate), so each gets its own leaf buffer. We build the tree on the
  registers first and hang the memory clock pins on it afterwards, each
  from the nearest register leaf of its own gate and region, and trim them
  with the register leaves. We aim at no offset for the memories, and the
  stage budgets assume none. On run freeze5 eight of the 20 pins came out
  10 to 22 ps early on estimates (Design review, F3).
- No sink is skewed on purpose. The worst setup paths start at the
  sequencer's ``active_set`` on the free-running tree and end in the pool
  file under the pool set gates, and the worst hold paths are scan links
  inside one leaf, so an offset would buy one side only what it costs the
  other.
- Skew within ``clk_core`` is at most 80 ps over all its sinks, memory clock
  pins included. We build to 70 ps at SS on the routed layout, which leaves
  room for the kit update's 6 ps.
- A gate sees the clock earlier than its registers by the latency of its
  own tree, and its enable is checked at the gate. Each enable is taken
  from registers through a few gates at most. A gate's clones share its
  enable net, and the tree stage repairs slew and capacitance on every
  data net once the tree is built, so that the enables are buffered before
  the tree stage times them (Design review, F1).
- With no events and no migration the gates stop their trees, and only
  the trunk, the taps, the gates' clock pins and the free-running tree are
  clocked. The idle-to-full power limit leaves room for that.
- ``clk_cfg`` enters on the south edge and clocks only the ``clk_cfg``
  logic in the south-east corner. It is not balanced with ``clk_core``.
- No tree buffer drives a load more than 40 um away inside a gate's tree,
  and no trunk line runs more than 60 um between repeaters, so that every
  clock pin stays under the 60 ps slew limit at TT once routed.
- The final stage of every run swaps a clock driver to its SLVT twin where
  a routed clock pin sees more than 55 ps at TT. Where the driver has no
  faster twin, the frozen design's clock-slew ECO splits its net: a second
  driver of the same master on the same input net takes the farther half
  of the loads, and only the changed nets are routed again.
- The memory clock pins of the north row lie 32 um deep in their pin
  channels. The rows at each channel's end keep their rails and taps, and
  are blocked only while the global placer runs, so that each memory clock
  leaf buffer stands beside its pin. Fed from the channel's mouth, two of
  these pins reached 61.4 ps at TT on run freeze3e.

Tree targets. The kit update's 12% more capacitance on M1 to M5 lands on
the clock wires too. Re-extracted with it, the routed freeze3e layout
gained 6.2 ps of skew at SS (77.4 to 83.6 ps), 2.9 ps at TT and 2.4 ps at
FF, and its worst clock pin slew at TT rose by 0.7 ps (run record, Frozen
layout at the kit update's capacitance). We build the frozen tree to these
targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Reason
   * - cells on ``clk_core``
     - at most 620
     - about half of release 1.0's 1,214 (1,231 with the ``clk_cfg``
       tree's 17), for clock power
   * - latest sink at SS
     - at most 300 ps on estimates
     - 5% derate on each side of a path between branches costs a tenth of
       the latency after their common point
   * - leaf latency
     - within 10 ps of the latest branch's mean
     - on estimates, for a routed skew under 70 ps at SS
   * - clock net slew, trunk and inner nets
     - 35 ps at SS on estimates
     - routed clock nets come out up to 30 ps slower than estimated
   * - clock net slew, leaf nets
     - 45 ps at SS on estimates
     - a leaf net's routed slew at TT came out at 0.82 of its estimate at
       SS on average and 1.25 times at most on freeze7, so 45 ps keeps
       the 60 ps limit at TT
   * - inner buffer sizing
     - 2 ps on the latest sink below
     - smaller inner buffers must not move the latency target
   * - setup repair margin
     - 45 ps
     - setup fell 14 ps from the tree to global route and 16 ps more to the
       routed layout on freeze4, and the frozen layout must keep 18 ps at
       SS before any swap of the final stage, so that the kit update's
       18 ps leaves the ECO without misses

Scan chains
-----------

Full scan turns every flip-flop into an SDFH cell, in eight chains
(``scan_in[7:0]``, ``scan_out[7:0]``). Chains 0 to 6 hold the ``clk_core``
flip-flops in equal parts, chain 7 the ``clk_cfg`` ones, and no chain
mixes clocks or ends on a synchroniser's first stage. Each ``scan_in``
port drives a buffer of its own, whose output starts the chain. Each
``scan_out`` port is driven by a buffer of its own, which later repair may
not remove, because the last flip-flop of a chain also feeds the logic.

Placement stitches the chains by location, in 5.4 um bands, because the
tree does not exist yet. The tree stage stitches them again once the tree
is built: flip-flop by flip-flop within a leaf, leaf by leaf within a gate
clone, and clone by clone, each step to the nearest item left. A link then
shares its clock path down to the leaf driver, and the skew, the 5% derate
of the non-common path and the 8 ps uncertainty apply to a few ps of leaf
wire only.

Shift hold before repair, by the common point of a link's clock paths (FF,
placement estimates, all hold buffers taken out, ``make scan-link-figures``):

.. list-table::
   :header-rows: 1

   * - Common point
     - Links, freeze6
     - Below 0 / 25 ps, freeze6
     - Links, t13
     - Below 0 / 25 ps, t13
   * - same leaf driver
     - 2,651 + 80
     - 0 / 1,654
     - 4,821 + 124
     - 0 / 2,952
   * - same gate clone or ungated branch
     - 1,372 + 59
     - 6 / 1,058
     - 209 + 15
     - 0 / 139
   * - root and trunk only
     - 1,033
     - 89 / 868
     - 26
     - 1 / 17

The second figure of a link count is ``clk_cfg``. On freeze6 only 95 of
5,195 links failed hold, but 3,580 lay under the 25 ps repair margin, and
that margin set its 3,894 shift hold buffers at the tree stage. A link
within one leaf has about 39 ps of clock-to-output and wire against 23 ps of
derated skew and hold time, so re-stitching alone leaves the same-leaf
links near 25 ps and does not remove the buffers.

Scan inputs therefore get a hold margin of their own, 12 ps against the
functional paths' 15 ps (25 ps up to release 1.2, see Hold margin). The tree stage and global route repair the
functional paths first, with a hold false path to every SI pin that
serves that repair alone, and then the scan inputs at 12 ps. The margin
rests on freeze6, whose shift links were repaired to 25 ps on estimates
and whose worst shift hold at sign-off was +17.4 ps at FF: the step from
estimates to the extracted layout cost those links at most 7.6 ps. On
t13 (freeze6's placement, this tree stage) the worst same-leaf link
stands at +14.4 ps before repair, and the stage adds 21 shift hold
buffers against freeze6's 3,894 and 402 that served both modes. The routed
frozen design of release 1.2 (freeze7) carries 34 shift hold buffers and 2
shared ones, and its hold at sign-off is +6.9 ps at FF in both modes.

Hold margin
-----------

Functional hold is repaired twice, at the tree stage on placement
estimates and at global route on the router's estimates, and not again on
the routed layout. The margin of the last repair must therefore cover the
fall of an endpoint's hold slack from global route to the extracted
layout. ``make hold-figures`` times every functional endpoint whose hold
slack at FF is under 30 ps at any stage, on the three databases of a run.
On freeze7 these were 596 of 6,369 endpoints (fall in ps, stage slack less
final slack):

.. list-table::
   :header-rows: 1

   * - From
     - Endpoints
     - Mean
     - 99th percentile
     - Largest
   * - tree stage, paths unchanged since
     - 536
     - -3.0
     - 7.2
     - 21.4
   * - global route
     - 596
     - -0.3
     - 6.2
     - 10.3
   * - global route, same leaf driver
     - 189
     - 1.3
     - 3.9
     - 3.9
   * - global route, same gate clone
     - 47
     - 1.7
     - 4.6
     - 4.6
   * - global route, root and trunk only
     - 300
     - -1.9
     - 6.8
     - 10.3

The largest falls are on paths that share only the root and trunk and end
at a memory's address or data pins, whose timing is an estimate. We repair
functional hold at 15 ps at both stages: the largest fall from global
route, 10.3 ps, and about 5 ps for the spread between runs, since the
figures rest on one run. The tree stage takes the same margin, because a
smaller one only leaves more work for global route, and its own larger
falls (21.4 ps at most) are covered by global route's repair.

The functional hold buffers of freeze7 (1,214 and 2 shared, against the
1,100 of freeze6) split by the common point of their worst path: 725 on
paths that share only the root and trunk, 299 on 81 input port paths, 144
within a gate clone, 42 within a leaf and 6 others. The input port paths
fail at 0 ps whatever the margin, because their minimum input delay is 0
against the clock's mean arrival, and each took three or four ``BUFx2``.
Both repairs now use the kit's delay cells (``HB1xp67`` to ``HB4xp67`` in
RVT), which the platform bars from every repair and which the hold repairs
allow for themselves alone. The repair picks ``HB4xp67``, 103 ps at SS, so
it runs with the 45 ps setup margin, which keeps the cell off any path
with less setup slack than that.

The kit-update ECO repairs hold at 10 ps against placement estimates of
the routed layout. On kit7 it added 260 hold buffers: 208 of them served
endpoints that those estimates read under 10 ps while the extracted
layout of freeze7 gave them 21.6 ps at least, mostly memory data inputs
behind the root and trunk. The 12% more capacitance accounted for 4, the
flip-flop swap for 34 (``make hold-figures`` on kit7).

Outline
-------

The core is sized from the cells and memories of the frozen RTL's synthesis
at 52% utilisation, and both the core and the die are 1.4:1 rectangles.
The synthesis of the freeze candidate (run freeze1, see the runs table)
gave 10,451 um2 of cells and memories (7,642 and 2,809). The core height
and the north and south margins are whole multiples of 2.16 um, the common
multiple of the 0.27 um row and the 48 nm M4 track pitch, so that the pins
of both memory rows, flush with the north and south core edges, lie on M4
tracks. The east and west margins make the die 1.4:1 too. At 3.024 um they
are 56 sites, 63 M5 tracks and 84 M1 and M3 tracks, so the core keeps its
place on the site grid and on the M1, M3 and M5 tracks. M7 and M9 carry no
pins, and the M7 straps were off their track grid before as well.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - synthesised cells and memories
     - 10,451 um2
   * - core, 3080 sites by 440 rows
     - 166.32 x 118.8 um, 52.9%, 1.400:1
   * - margins
     - 3.024 um east and west, 2.16 um north and south
   * - die
     - 172.368 x 123.12 um, 21,222 um2, 1.400:1

Runs up to freeze3 had 2.16 um on every side, a die of 170.64 x 123.12 um
(1.386:1). The floorplan check tests the ratio of the core and of the die.

Memory rows. Each lane's row starts 20 um from the core's west edge. Record
memories are paired with their pin edges facing one common channel, one in
MY and one in R0, and the pairs stand back to back.

.. list-table::
   :header-rows: 1

   * - x from the core's west edge (um)
     - Content
     - Orientation
   * - 20.00 to 28.36
     - set A even
     - MY, pins east
   * - 28.36 to 42.36
     - channel, 14 um
     -
   * - 42.36 to 50.72
     - set B even
     - R0, pins west
   * - 50.72 to 59.08
     - set A odd
     - MY, pins east
   * - 59.08 to 73.08
     - channel, 14 um
     -
   * - 73.08 to 81.44
     - set B odd
     - R0, pins west
   * - 81.44 to 89.80
     - log
     - MY, pins east to the open core

The row ends at 89.80 um, which leaves 70.58 um of the core's width east of
it. A record memory needs 118 signal nets (49 read and 49 write data bits,
since bits 63:49 are zero, 14 address bits, two enables, two clocks and a
write mask in two groups), so a pair's channel carries about 236 nets out
of its south end. The vertical layers M3, M5 and M7 give 64 tracks a um. At
half of them usable, 236 nets need 7.4 um. The 14 um channel leaves room
for the pin escapes. Hold buffers at the memory inputs, whose 50 ps hold
applies at every corner (estimate), stand at the channel's mouth or in the
rows at its end. The log needs about 84 nets, which leave its east edge
into the open core.

Pins. Pins go on the M4 tracks of the west edge and the M5 tracks of the
south edge, both at a pitch of 48 nm, and are spread evenly at a whole
number of tracks apart. The west pins take the middle half of the edge. The
south pins start 4 um east of lane 1's row and end 4 um short of the core's
east edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span
     - Pitch
     - Needed at two tracks
   * - west
     - 40 (19 a lane, ``clk_core``, ``rst_core_n``)
     - 59.904 um
     - 1.536 um (32 tracks)
     - 3.8 um
   * - south
     - 105 (83 register port, 3 status, ``clk_cfg``, ``rst_cfg_n``,
       17 scan)
     - 64.896 um
     - 0.624 um (13 tracks)
     - 10.1 um

The spans and pitches are those of run freeze4. The order on each edge is
given in Admission bank integration notes, Pins.

Floorplan
---------

- Lane 0's five memories stand in a row along the north edge and lane 1's
  along the south edge, flush with the core edge. Set A even shares a
  channel with set B even, and set A odd with set B odd, because the scan
  copies a bank into the bank of the same parity and a direct write goes to
  the same bank of the other set. So each pair shares its row address and
  write data. The log is last in the row, with its pins turned east to the
  open core, where the replay sits. M1 to M4 are blocked over the
  macros, and M5 to M7 are free apart from the M5 straps.
- The pool file fills the central band, 46.74 um tall between the rows,
  where both lanes' free-space muxes and delta fanout meet. The free-space
  registers and the lanes' free-space muxes sit at the band's west end,
  and the totals and accumulators fill it toward the east.
- Each lane's input, forwarding and verdict registers sit in the 20 um west
  of its row, near its pins and its channels.
- The scan engine of each lane sits along its row, and the replay east of
  the log at the row's east end.
- The sequencer, staging profile, configuration registers and the
  ``clk_cfg`` logic sit in the south-east corner, near the south pins,
  which are placed east of lane 1's row.
- Rows cut short by the macros get their own tap cells, so that every cell
  is within 30 um of a tap along both wells.

Spare cells
-----------

The block carries spare cells so that a functional fix after hand-off can
be made in the metal layers alone. They stand in groups on a grid over the
logic, and are fixed before global placement, so that the placer works
around them. Every group holds the same cells, all RVT:

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - Use in a fix
   * - ``SDFHx2``
     - 1
     - a missing pipeline or state bit
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - gating and qualifying terms
   * - ``INVx2``
     - 2
     - polarity, and the inverted select of a mux
   * - ``XOR2x2``
     - 1
     - parity, compare and conditional inversion
   * - ``AO22x1``
     - 1
     - 2:1 mux, with one of the inverters for the select
   * - ``AO21x1``, ``OA21x2``, ``OA22x2``
     - 1 each
     - AND-OR and OR-AND terms of enables and next-state logic
   * - ``BUFx2``
     - 1
     - a rewired or lengthened net, or a hold fix
   * - ``TIELOx1``
     - 1
     - holds every input of the group low

- The flip-flop is an ``SDFH`` like every other flip-flop of the design, at
  x2 because the kit update bans x1 flip-flops. ``XOR2x2`` is narrower
  than ``XOR2x1`` in this library, and ``OA21`` and ``OA22`` come only in
  x2.
- ASAP7 has no mux cell, so ``AO22x1`` and an inverter stand in for one.
- We leave out clock gates, because ``ICG`` cells are on the flow's don't-use
  list and a gate added in metal would unbalance the clock tree. The kinds
  that the kit update bans (x1 flip-flops and clock gates, AOI and OAI cells
  of seven or more inputs) are left out as well.
- We take RVT, the flavour of least leakage among those the flow uses,
  because the fixes we expect are functional and a metal-only change cannot
  swap a flavour later anyway.

Grid and count. ``SPARE_GRID`` (16 um) cuts the core into 10 columns by 7
lines, and each point gets one group. A point that lies over a memory, its
halo, a pin channel or a blocked row gets none. The others take the free
span in a row nearest to the point, within half a pitch, clear of taps and
end caps. On run t_spare 54 of the 70 points hold a group: 702 spare cells
and 54 tie cells in 86 um2, 0.43% of the core. That is about one spare for
every hundred instances of the routed design (68,545 on freeze6). The
kinds are ``SPARE_CELLS`` and the flavour ``SPARE_VT``, both in the
floorplan section of the flow configuration.

Ties and names. Each group's tie cell drives one net (``spare_N_low``) to
every input of the group, so the flip-flop's clock, scan enable, scan input
and data are all low and it never switches. No input needs a high level to
be safe. Outputs are left open, with no net. Cells are named
``spare_N_I``, the tie cell ``spare_N_tie``, and scan stitching and our
checks pass over everything named ``spare_``. No spare flip-flop is on a
chain.

Stage. The groups are placed at the end of the tap cell step of the
floorplan stage, after the taps and the rows cut at the channels, and
before the power grid, so that the follow-pin rails cover them. They are
FIXED, and their supply pins are joined to VDD and VSS by odb, because the
power grid's global connection passes over dont_touch cells. The cells,
their tie cells and their tie nets are dont_touch, so that repair, tie
fanout repair, buffer removal and the kit update's resizing leave them
alone.

The floorplan check fails unless every group holds the configured kinds
and a tie cell, every spare is fixed and dont_touch, every input is on its
group's tie net, no output has a load and no spare flip-flop is on a chain.

.. list-table::
   :header-rows: 1

   * - Figure
     - freeze6
     - t_spare
   * - cell area at floorplan
     - 10,923 um2
     - 11,009 um2
   * - wire length (HPWL) after detailed placement
     - 316,694 um
     - 319,754 um
   * - legal placement
     - yes
     - yes

The sign-off's logic checks were run on freeze6's final database with 19
groups (247 spare cells) added where the fill left room (run spare_probe).
Structure, equivalence, crossings and constrained pass. Electrical fails
only ``port_buffers`` on ``scan_in[5]``, as on freeze6. The checks see no
logic in the spares: equivalence proves the same 5,236 registers as on
freeze6, no register clock pin lacks a clock, and the timer counts the
same 23,150 endpoints. No kind had to be left out for the sign-off.

Power grid
----------

- M1 and M2 follow-pin rails on every row.
- M5 vertical and M6 horizontal straps over the core. Over the macros only
  M5 runs, and it lands on the memory's M4 supply stripes, with at least two
  straps of each net across every memory.
- M7 straps every 10.8 um (0.544 um wide), joined to M6 and M8 by via
  stacks. The tracks between them carry signals.
- An M8 horizontal and M9 vertical mesh over the whole block. The M9 straps
  are the block's VDD and VSS pins.

The static drop is judged at SS (0.63 V, 100 C), where 2.5% of the supply
is 15.75 mV on each rail. Each memory is taken at 2 mW, which is 2.9 mA, and
28.6 mA for the ten. Because the M9 pins cover the block, no cell is far
from a feed point, and we plan the drop as about 3 mV in the M8 and M9
mesh, 6 mV in the M5 and M6 straps and their stacks, and 6.75 mV in the
rails. The cells' share comes from the workload run.

RTL freeze
----------

The RTL of releases 1.0 to 1.4 was frozen at commit ``d8f3376``, the
freeze candidate of run freeze1. Release 1.5 is a new freeze at commit
``9107c1e``: it carries revision 2's two rules and mends the copy's
starvation by a steady flow and the status word's change in a core reset
(Design review, Release 1.5). A later change to the RTL needs a reason
from a report, a review finding or a failing test.

Kit update ECO
--------------

The kit's yield release bans, in every Vt, x1 flip-flops, x1 clock gates and
AOI and OAI cells of seven or more inputs, and raises the wire capacitance
per unit length on M1 to M5 by 12%. We absorb it by ECO on the frozen
design's final, signed-off database. Outline, pins and memory placement
stay as they are. The frozen design's RTL, scripts and database are not
changed, so that make still rebuilds it.

Technology set-up. ``make kit-platform`` writes a variant platform under
``build/kit_update`` from the installed kit. Nothing of the kit is kept in
the repository.

- The banned cells are found by query in every Liberty file of the kit. A
  flip-flop is a cell with an ``ff`` group, a clock gate one with the
  ``clock_gating_integrated_cell`` attribute, and the inputs of an AOI or
  OAI cell are counted from its pins. The query finds 65 cells: 29 x1
  flip-flops, 4 x1 clock gates and 32 AOI and OAI cells (AOI322, AOI331,
  AOI332, AOI333 and their OAI twins) over the LVT, RVT, SLVT and SRAM
  flavours.
- The layer RC for estimates gets 12% more capacitance on M1 to M5 and on
  the platform's signal and clock averages. The extraction rules get 12%
  more coupling and fringe capacitance in every table of Metal 1 to Metal 5
  (1,228 rows), with resistance unchanged. The technology LEF carries no
  wire capacitance, so its run-time copy is the kit's.

In the frozen design only one banned cell is used: 5,201 ``SDFHx1`` scan
flip-flops (LVT). Its clock gates are ``ICGx4`` (``ICGx2`` in release 1.0)
and the platform's own ban
of the ``xp`` cells already keeps out every banned AOI and OAI cell.

ECO stage. ``make gds RUN=kit KIT_FROM=frozen`` runs the stage in a run
folder of its own, on the frozen run's ``6_final.odb``:

1. The start is read at SS and FF with the variant layer RC, and the kit's
   bans join the flow's own don't-use list.
2. Fill is removed and the whole layout is routed globally. Every net is
   timed on its global route, and every edit falls inside one incremental
   global route, which routes the nets that the edits make or move.
3. Each banned instance takes the smallest legal drive of its own family and
   flavour (``SDFHx1`` becomes ``SDFHx2``, one site wider). A family with
   no legal drive stops the stage. An input port whose net reaches logic
   with no buffer between gets a buffer beside the port, which the
   sign-off's port buffer item asks for.
4. Slew and capacitance repair, then setup and hold repair, at the new
   capacitance with margins of 15 ps and 10 ps.
5. Only new and resized cells move: every other cell is locked while the
   detailed placer runs. An incremental global route follows each
   legalisation.
6. Every net whose pins changed master, place or membership loses its wires
   and is routed again by the detailed router, followed by antenna repair.
   The stage fails on a router marker, an antenna violation or a net left
   without a wire.
7. The stock final stage follows, with fill, extraction with the variant
   rules and GDS.
8. In that final stage, after the clock drivers' swap, the leakage
   recovery (``flow/leakage_recovery.tcl``) gives cells off the clock tree
   their slower twin (SLVT to LVT, LVT to RVT) where setup at SS allows,
   for the idle power limit. Twins share footprint and pins, so no wire
   changes. It swaps in rounds from 200 ps of slack down to 10 ps, and
   takes a swap back when the cell is left with less than 10 ps on any net
   on its pins or on its loads' outputs (static timing gives an output the
   worst slew of all its inputs), or over the slew limit. Drivers of clock
   nets and clock gates keep their flavour; a flop may change, since its
   slower twin has less clock pin capacitance. The stage fails if the
   worst setup slack falls by more than 1 ps (a slew still reaches a little
   further) or a slew or capacitance miss appears. It runs
   only in the ECO, so the frozen design's scripts stay as they are.

The ECO has its own sign-off configuration with the same limits. Its
``[frozen]`` table holds ports, pins, pin order, outline and logic against
the frozen database (only sizes, flavours and buffers may differ), and the floorplan
check holds the memories' placement on the ECO's database. A script reads
the ECO netlist and fails on any banned instance.

Results. Run kit4 is the ECO of release 1.0 on run freeze4 (run record,
Kit-update ECO), and run kit6 that of release 1.1 on run freeze6 (run
record, Release 1.1 ECO).

.. list-table::
   :header-rows: 1

   * - Figure
     - freeze4
     - kit4
     - freeze6
     - kit6
   * - banned instances
     - 5,201 ``SDFHx1``
     - none
     - 5,201 ``SDFHx1``
     - none
   * - cells resized, added, removed
     -
     - 5,765, 153, 0
     -
     - 5,202, 271, 0
   * - nets routed again
     -
     - 17,810
     -
     - 16,730
   * - sign-off setup (func, SS), hold (FF)
     - +5.5 ps, +16.4 ps
     - +5.9 ps, +9.6 ps
     - +27.9 ps, +17.4 ps
     - +9.2 ps, +6.5 ps
   * - clk_core skew at SS, clock pin slew at TT
     - 58.0 ps, 44.6 ps
     - 61.5 ps, 47.0 ps
     - 47.5 ps, 54.3 ps
     - 50.5 ps, 50.5 ps

The placement estimates of the ECO's repair read 35 ps better than the
extracted layout at the new capacitance, so the repair's 15 ps margin was
not enough. The final stage of an ECO run therefore also swaps to SLVT the
flip-flops of paths whose logic is SLVT already, and takes the swap back if
hold suffers.

Revision 2
----------

Revision 2 makes a ``TIMEOUT`` of 0 turn the migration timeout off and
changes ``ID`` bits 15:8 to 0x02 (Admission bank interface, Revisions).
It was planned as a metal-only fix of run kit8 with 22 spare cells. The
two mends of release 1.5 change the scan engine and the lane's ports, which
the spares cannot build, so revision 2 is laid out anew with them from the
RTL freeze of release 1.5, through the same flow and kit-update ECO as
release 1.3. The patches of the metal-only fix stay in ``eco/``, outside
the build and CI. They apply to the tree of commit ``ce2bfb2``, whose plan
gives the spare-cell mapping.
