Admission bank interface
========================

The admission bank keeps the admission state of one traffic-manager pipe.
It holds a 64-bit record for each of 512 queues (64 ports x 8 classes), and
charges these queues against ``POOLS`` shared buffer pools (8 in this
build). Two event lanes each take one event per cycle with no backpressure,
and every charge is answered with admit or drop at a fixed latency. A
migration moves every queue to a new profile while traffic runs at full
rate, and ends with a swap in one cycle.

This document gives what is seen at the ports and registers. Every number
that a testbench needs is stated here once.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - 
     - Core clock, 850 MHz (1.176 ns)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``evL_valid``
     - in
     - 1
     - ``clk_core``
     - Lane L event present in this cycle (L is 0 or 1)
   * - ``evL_refund``
     - in
     - 1
     - ``clk_core``
     - 1 for a dequeue refund, 0 for a charge
   * - ``evL_queue``
     - in
     - 8
     - ``clk_core``
     - Local queue number ``{port[4:0], class[2:0]}``
   * - ``evL_cells``
     - in
     - 7
     - ``clk_core``
     - Cell count, 1 to 127
   * - ``vdL_valid``
     - out
     - 1
     - ``clk_core``
     - Verdict of a charge present in this cycle
   * - ``vdL_admit``
     - out
     - 1
     - ``clk_core``
     - 1 for admit, 0 for drop; 0 whenever ``vdL_valid`` is 0
   * - ``clk_cfg``
     - in
     - 1
     - 
     - Register port clock, 85 to 100 MHz, asynchronous to ``clk_core``
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``cfg_req``
     - in
     - 1
     - ``clk_cfg``
     - Request, four-phase
   * - ``cfg_write``
     - in
     - 1
     - ``clk_cfg``
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 16
     - ``clk_cfg``
     - Word address
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk_cfg``
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - ``clk_cfg``
     - Acknowledge, four-phase
   * - ``cfg_rdata``
     - out
     - 32
     - ``clk_cfg``
     - Read data, valid while ``cfg_ack`` is 1 after a read
   * - ``mig_busy``
     - out
     - 1
     - ``clk_cfg``
     - Sequencer not idle (initialisation walk or migration)
   * - ``mig_done``
     - out
     - 1
     - ``clk_cfg``
     - The last migration ended with a swap
   * - ``mig_abort``
     - out
     - 1
     - ``clk_cfg``
     - The last migration ended without a swap
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable; held at 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - 
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - 
     - Scan chain outputs

Events and verdicts sit on the west edge in the order of the table, lane 0
to the north. The register port, migration status and scan ports sit on the
south edge.

Events
------

An event is taken at every rising edge of ``clk_core`` at which
``evL_valid`` is 1. Lane 0 serves ports 0 to 31 and lane 1 ports 32 to 63,
so the global queue of a lane-L event is ``256 L + evL_queue``. The class
is ``evL_queue[2:0]``. A cell count of 0 is outside the interface; the bank
applies the rules below with c = 0, so such a charge can still be dropped,
and changes nothing when it is admitted.

The queue record is 64 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - occupancy o (cells)
   * - 39:20
     - minimum reservation m (cells)
   * - 43:40
     - dynamic-threshold shift code s
   * - 48:44
     - pool ID p
   * - 63:49
     - zero

Each pool has, in each of two sets (A and B), a limit L (20 bits, written by
software), a reserved total R and a used total U (29 bits each). The
reserved total counts the cells that its queues hold up to their minimum,
``min(o, m)``, and the used total the cells above it, ``max(o - m, 0)``.
The free space is ``F = max(L - U - R, 0)``. One set is active and the other
is the shadow, which a migration fills.

Charge
  A charge of c cells to a queue with occupancy o, minimum m, shift code s
  and pool p is admitted when all of these hold:

  - the sequencer is not in the initialisation walk when the event is taken;
  - ``o + c < 2^20``;
  - ``o + c <= m``, or ``o + c - m <= (F << 3) >> s``, where F is the free
    space of pool p in the set that the event reads (below).

  An admitted charge sets the occupancy to ``o + c`` and moves the pool's
  totals by the split of the change across m: R by
  ``min(o + c, m) - min(o, m)`` and U by the rest of c. A dropped charge
  changes nothing.

Refund
  A refund of c cells sets the occupancy to ``max(o - c, 0)`` and moves the
  totals by the split of the actual change. A refund larger than the
  occupancy also sets the lane's sticky underflow bit in ``ERRORS``. A
  refund has no verdict. A refund taken during the initialisation walk is
  ignored.

Verdict timing
  The verdict of a charge taken at edge t is driven on ``vdL_valid`` and
  ``vdL_admit`` from a register that is loaded at edge ``t + 4``. A
  testbench that samples the outputs at rising edges therefore sees it at
  edge ``t + 5``: the verdict latency is 5 cycles, against the limit of 6.
  It does not depend on traffic, migration or configuration.

Order
  Events of one lane take effect in the order in which they are taken.
  Two events to one queue in consecutive cycles, or at any distance, are
  judged as if each had seen the state left by every earlier event of the
  lane. Lanes never share a queue. Within one cycle the two lanes' deltas to
  one pool add, and their order is free because the totals only add.

Free-space age
  The free space F seen by a charge that is taken at edge t reflects the
  deltas of every event of either lane taken at or before edge ``t - 4``,
  and of no later event. So it misses at most three earlier events of its
  own lane and four of the other lane, seven in all. Two lanes can
  therefore both admit into the last free cells of a pool. Over what the
  rule allows at the moment of each decision, the cells admitted above the
  minimums of a pool exceed its free space by at most 7 x 127 = 889 cells.
  Charges below a minimum are not held to the free space, so a pool's
  totals can also exceed its limit by its queues' unfilled minimums.
  Software sizes limits and minimums with that in mind.

Pool IDs
  A profile names one of pools 0 to ``POOLS - 1``. A staging write with a
  larger pool ID is refused (see ``STAGING``), so no record names another.

Register port
-------------

The register port is a four-phase request/acknowledge port on ``clk_cfg``.
The requester drives ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and then
raises ``cfg_req``, holds all four stable until ``cfg_ack`` is 1, then
lowers ``cfg_req``. The bank raises ``cfg_ack`` once the access is done and
lowers it after ``cfg_req`` is low. ``cfg_rdata`` holds the read word from
the edge at which ``cfg_ack`` rises until the next access; after a write it
holds 0. A new request may be raised once ``cfg_ack`` is 0.

The access is made in the core domain. A complete transfer takes about 7
``clk_cfg`` cycles: two to synchronise the request, a few core cycles, and
two to synchronise the acknowledge back. Accesses take effect in the order
of their transfers.

Access timing
  Let edge c be the ``clk_cfg`` edge at which ``cfg_req`` is first sampled
  1, and edge k the first ``clk_core`` edge after ``clk_cfg`` edge c + 1.
  The access then takes effect at fixed ``clk_core`` edges after edge k.

  .. list-table::
     :header-rows: 1

     * - Access
       - Effect
     * - Read of ``LIMIT``, ``USED``, ``RESERVED`` or ``FREE``
       - returns the value held after edge k + 2, which includes every
         change made at edge k + 2 or earlier and none made later
     * - Read of any other register
       - returns the value held after edge k + 3
     * - Write of ``STAGING``, ``TIMEOUT`` or ``ERRORS``
       - the register is loaded at edge k + 3, and a ``STAGING`` write is
         refused when the phase held after edge k + 2 is not idle
     * - Write of ``LIMIT``
       - the limit is loaded at edge k + 4 and the free space at edge k + 5
     * - Write of ``CONTROL`` (start or abort)
       - the phase changes at edge k + 4

  Edge k comes more than one ``clk_cfg`` period and at most one
  ``clk_cfg`` period plus one ``clk_core`` period after edge c. With
  ``clk_cfg`` at 10 ns and ``clk_core`` at 1.176 ns it is the 9th
  ``clk_core`` edge after edge c when the first ``clk_core`` edge after
  edge c comes more than 0.592 ns after it, and the 10th otherwise. In a
  simulation without delays this is exact. In silicon the clocks are
  asynchronous, and a request that changes within the setup window of a
  ``clk_core`` edge can be resolved one edge later, which moves every edge
  of the table one cycle later. Counted in ``clk_core`` edges after edge c,
  a read of ``LIMIT``, ``USED``, ``RESERVED`` or ``FREE`` therefore returns
  the value after the 11th or 12th edge in simulation (13th in silicon at
  the latest), a read of any other register the value after the 12th or
  13th edge (14th), and a ``CONTROL`` write changes the phase at the 13th
  or 14th edge (15th). At another ``clk_cfg`` frequency from 85 to
  100 MHz the edges after edge k are the same, and only the position of
  edge k moves.

  The table holds when edge c is at least the fourth ``clk_cfg`` edge after
  both reset pins are high. A request that is raised earlier, or held
  through a reset, takes effect later, at an edge that the table does not
  fix.

Registers
---------

Addresses are word addresses. A write to a read-only or unused address is
ignored; a read of an unused address returns 0. Fields not listed read 0.
All registers belong to ``clk_core`` and are reset by a core reset only.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - R
     - 0x4142_0100 + ``POOLS`` (revision 1), 0x4142_0200 + ``POOLS``
       (revision 2)
     - identification and pool count
   * - 0x0001
     - ``CONTROL``
     - W
     - 
     - bit 0 start a migration, bit 1 abort it; reads 0
   * - 0x0002
     - ``STATUS``
     - R
     - see text
     - bits 2:0 phase, bit 3 active set (0 is A), bit 4 initialisation
       done, bits 7:5 result of the last migration (0 from a start until
       the migration ends), bit 8 busy
   * - 0x0003
     - ``TIMEOUT``
     - RW
     - 2048
     - bits 15:0 migration timeout in core cycles
   * - 0x0004
     - ``ERRORS``
     - RW1C
     - 0
     - bit 0 lane 0 refund underflow, bit 1 lane 1 refund underflow,
       bit 2 write refused; each bit is cleared by writing 1 to it, and an
       error in the cycle of the clear keeps the bit set. A refund taken at
       edge t sets its underflow bit at edge t + 5
   * - 0x0005
     - ``LOG_HIGH``
     - R
     - 0
     - bits 8:0 lane 0, bits 24:16 lane 1: most deltas pending in each
       log during the last migration (0 to 256); cleared at edge S + 1 and
       follows the log during a migration
   * - 0x0006
     - ``MIG_CYCLES``
     - R
     - 0
     - bits 15:0 core cycles of the last migration, from the start to the
       swap or the abort, saturating at 65535; keeps the previous figure
       until the swap or abort edge
   * - 0x0010 + k
     - ``STAGING[k]``
     - RW
     - 0
     - profile of class k (0 to 7): bits 19:0 minimum, bits 23:20 shift,
       bits 28:24 pool ID
   * - 0x0100 + 128 S + 4 p
     - ``LIMIT[S][p]``
     - RW
     - 0
     - bits 19:0 limit of pool p in set S (0 is A, 1 is B)
   * - 0x0101 + 128 S + 4 p
     - ``USED[S][p]``
     - R
     - 0
     - bits 28:0 used total
   * - 0x0102 + 128 S + 4 p
     - ``RESERVED[S][p]``
     - R
     - 0
     - bits 28:0 reserved total
   * - 0x0103 + 128 S + 4 p
     - ``FREE[S][p]``
     - R
     - 0
     - bits 19:0 free space register

Phase codes are 0 idle, 1 initialisation walk, 2 copy, 3 replay and
4 drain. Result codes are 0 none, 1 swap, 2 log overflow, 3 timeout and
4 software abort.

Register rules
  - ``STAGING`` is refused while the sequencer is not idle, or when the
    written pool ID is ``POOLS`` or more. A refused write changes nothing
    and sets ``ERRORS`` bit 2.
  - ``LIMIT`` of either set may be written at any time. The edges at which
    the limit and the free space change are given under Register port.
  - ``USED``, ``RESERVED`` and ``FREE`` return the totals at the edge given
    under Register port. Read them when no events run for an exact value.
  - ``CONTROL`` start is ignored unless the phase is idle; abort is ignored
    unless the phase is copy or replay. Both bits written together abort.
  - ``TIMEOUT`` takes effect at the next start. In revision 1 a value of 0
    aborts a migration at once. In revision 2 a value of 0 turns the
    timeout off, so the migration ends only at a swap, a log overflow, a
    software abort or a core reset.

Migration
---------

Software writes the staging profile of each class and the shadow set's
limits, then writes ``CONTROL`` bit 0. The migration then runs without
further action.

1. Start. The shadow set's used and reserved totals are cleared, and the
   phase becomes copy.
2. Copy. Every record of the active set is copied into the shadow set under
   the staging profile of its class, with its occupancy. Its new split is
   added to the shadow totals. Charges and refunds that change a queue after
   its copy are logged and also added to the shadow totals. The replay
   applies the logged changes to the shadow records from the first one on,
   during the copy too. A delta is pending from its append until the replay
   takes it.
3. Replay. The replay applies the deltas still pending. From the start of
   this phase every change is also written straight into the shadow record.
4. Swap. In one cycle the shadow set becomes active. From then on every
   charge is judged by the new profile and the other set's limits.
5. Drain. For 8 core cycles the events already in flight finish; the phase
   then becomes idle and ``mig_done`` rises.

A migration has no effect on the events' verdicts or on the latency, and two
events a cycle are taken throughout. A charge that is taken before the swap
is judged by the old set, and one taken after it by the new set; the edge at
which the set changes is the swap edge, which software learns only through
``STATUS``. A charge taken at the swap edge itself is judged by the old set.

At the swap both sets are exact: each shadow total equals the sum over its
queues of the new split of their occupancy, and each occupancy is the same
in both sets. After the swap, the totals of the set that was active take
the changes of the events that it judged, and then hold until the next start
clears them.

Abort
  A migration ends without a swap when a log append finds 256 deltas
  pending (result 2; an overflow by an event taken at edge t aborts the
  migration at edge t + 6), when it has run ``TIMEOUT`` cycles (result 3, in
  revision 2 only with a ``TIMEOUT`` other than 0), or on
  a software abort (result 4). The active set is unchanged, the shadow set
  is left as it is, and the drain phase follows. ``mig_abort`` rises.
  When causes meet in one cycle, the result is overflow before timeout
  before software abort. An abort cause at the swap edge wins, and no swap
  is made. A migration that ends by timeout reads
  ``MIG_CYCLES`` equal to ``TIMEOUT``, or 1 when ``TIMEOUT`` is 0 in
  revision 1. ``MIG_CYCLES`` saturates at 65,535 in both revisions.

Log entries
  Only changes of occupancy are logged, so a refund to an empty queue takes
  no log entry and does not count in ``LOG_HIGH``.

Migration edges
  In the rest of this section edges are counted from edge S, the
  ``clk_core`` edge at which the phase becomes 2. For a ``CONTROL`` start,
  edge S is edge k + 4 of its transfer (see Register port). The shadow
  totals are cleared at edge S + 1. ``MIG_CYCLES`` is the number of the
  swap or abort edge counted from edge S, up to its saturation.

Record placement
  Each lane keeps its 256 records in two banks (0 and 1) of 128 rows. The
  record of local queue ``q = {port[4:0], class[2:0]}`` (``evL_queue``, with
  the global port ``32 L + port``) is in row ``q[7:1]``, which is
  ``{port[4:0], class[2:1]}``, of bank ``q[0] ^ q[3]``, which is
  ``class[0] ^ port[0]``. Row r of bank b therefore holds local queue
  ``2 r + (b ^ r[2])``, of class ``{r[1:0], b ^ r[2]}`` and local port
  ``r[6:2]``. Classes 2j and 2j + 1 of a port share a row, one in each bank,
  with the even class in bank 0 for an even port and in bank 1 for an odd
  port.

Copy order
  Each lane copies its own 256 records, at most one at each edge, and the
  two lanes do not affect each other. Each bank has a cursor, a count of
  copied rows and up to two candidate rows, which are chosen one edge
  ahead. Each lane also has a prefer flag that names one of its banks. At
  edge S + 1 no row is copied, both cursors are at row 0, neither bank has
  a candidate and the prefer flag names bank 0. At every edge e from S + 2
  on, while the phase is 2, a lane takes these steps. Every step reads the
  state left by edge e - 1, so the cursor, candidates, copied rows and
  prefer flag that a step names are those held before edge e.

  1. Traffic. Every event that the lane took at edge e - 1 (charge or
     refund, admitted or not) uses the read port of its record's bank at
     edge e, and that bank is busy. Nothing else makes a bank busy.
  2. Read. A bank is ready when it is not busy and has a candidate. It is
     read at its first candidate. When both banks are ready,
     the bank with fewer copied rows is read, or on a tie the bank that the
     prefer flag names. Whenever both banks are ready, with a tie or not,
     the prefer flag then names the bank not read. When one bank is ready,
     it is read, and the prefer flag is unchanged. The row r read counts as
     copied from edge e on, and the cursor of its bank becomes row r + 1
     (row 0 after row 127) for edge e + 1.
  3. Search. Each bank chooses its candidates for edge e + 1. They are the
     first two rows, in the order c, c + 1, ..., 127, 0, ..., c - 1, where
     c is the cursor held before edge e, that were not copied before edge
     e, leaving out its present candidates when the bank is not busy at
     edge e.
     When fewer rows qualify, the bank has fewer candidates.
  4. Shadow. The record read at edge e holds the change of every event
     that the lane took up to edge e - 4, and of none taken later. It is
     written into the shadow set under the staging profile of its class,
     and its new split is added to the shadow totals at edge e + 2. When an abort makes the phase 4 at edge e,
     the record read at edge e is neither written nor added.

  So the first candidates are chosen at edge S + 2 and the first record is
  read at edge S + 3. The phase becomes 3 at edge L + 3, where L is the edge
  of the last read of the lane that finishes later, unless the migration
  is aborted at that edge or earlier. The swap is made at edge L + 4 at the
  earliest, and exactly then when no change was logged. No record is read
  after the edge at which an abort or a core reset ends the copy.

Copy without events
  When neither lane takes an event from edge S - 2 on, both lanes read the
  same rows at the same edges, one record each at every edge from S + 3 to
  S + 258. Bank 0 is read at edges S + 3, S + 5, ..., S + 253, S + 256 and
  S + 258, and bank 1 at edges S + 4, S + 6, ..., S + 254, S + 255 and
  S + 257. After edge x, for x from S + 5 to S + 260, the shadow totals hold
  the new splits of the x - S - 4 records of each lane read up to edge
  x - 2. The table gives the first edges, with the candidates chosen at each
  edge for the next one and local queue numbers, which are the same in both
  lanes.

  .. list-table::
     :header-rows: 1

     * - Edge
       - Candidates, bank 0
       - Candidates, bank 1
       - Record read
       - Shadow totals after the edge
     * - S
       - 
       - 
       - 
       - unchanged
     * - S + 1
       - none
       - none
       - 
       - cleared
     * - S + 2
       - 0, 1
       - 0, 1
       - 
       - 0
     * - S + 3
       - 2, 3
       - 2, 3
       - bank 0, row 0, queue 0
       - 0
     * - S + 4
       - 1, 4
       - 0, 1
       - bank 1, row 2, queue 5
       - 0
     * - S + 5
       - 2, 3
       - 3, 4
       - bank 0, row 1, queue 2
       - plus the splits of queue 0 of each lane
     * - S + 6
       - 4, 5
       - 5, 6
       - bank 1, row 3, queue 7
       - plus the splits of queue 5
     * - S + 7
       - 2, 3
       - 4, 7
       - bank 0, row 4, queue 9
       - plus the splits of queue 2
     * - S + 8
       - 5, 6
       - 5, 6
       - bank 1, row 4, queue 8
       - plus the splits of queue 7
     * - S + 9
       - 7, 8
       - 7, 8
       - bank 0, row 5, queue 11
       - plus the splits of queue 9
     * - S + 10
       - 6, 9
       - 5, 6
       - bank 1, row 7, queue 14
       - plus the splits of queue 8

  In its first pass bank 0 reads rows 0 and 1 and then, in increasing
  order, the rows from 4 to 126 whose remainder modulo 5 is 4, 0 or 1, the
  last at edge S + 155. Bank 1 reads the rows from 2 to 127 whose remainder
  modulo 5 is 2, 3 or 4, the last at edge S + 154. The remaining rows follow
  in the order below, which follows from the steps above.

  - Bank 0, from edge S + 157: 3, 7, 8, 17, 18, 22, 28, 32, 33, 42, 43, 47,
    53, 57, 58, 67, 68, 72, 78, 82, 83, 92, 93, 97, 103, 107, 108, 117, 118,
    122, 2, 12, 13, 37, 38, 48, 63, 73, 77, 98, 102, 112, 127, 23, 27, 87,
    88, 113, 62, 123, 52.
  - Bank 1, from edge S + 156: 0, 1, 10, 11, 15, 21, 25, 26, 35, 36, 40, 46,
    50, 51, 60, 61, 65, 71, 75, 76, 85, 86, 90, 96, 100, 101, 110, 111, 115,
    121, 125, 126, 16, 20, 30, 45, 55, 56, 80, 81, 91, 106, 116, 120, 31,
    41, 66, 105, 5, 6, 70, 95.

  The last record (bank 0, row 52, queue 105) is read at edge S + 258 and
  its split is added at edge S + 260. The phase becomes 3 at edge S + 261,
  and the swap is made at edge S + 262.

Copy under traffic
  Under traffic the steps above still give the order exactly, edge by edge,
  but it depends on the bank and queue of every event of the lane from edge
  S - 2 on, so it has no closed form. A testbench predicts it by running the
  steps beside its own events. For any traffic the following holds.

  - The queue of an event taken at edge t is never read at edge t + 1,
    since its bank is busy then. No other edge is closed to a queue.
  - The change made by an event taken at edge t is logged, and added to
    the shadow totals, exactly when the phase held after edge t + 3 is 2
    and its queue was read at edge t + 3 or earlier. A record read at edge
    t + 4 or later holds the change. When the phase held after edge
    t + 3 is 3, the change is written straight into the shadow record and
    its totals. After an abort the shadow set takes only two more changes:
    the split of a record read at the edge before the abort edge is added
    at the edge after it, and the change whose append overflows the log is
    added to the shadow totals without being logged.
  - A lane reads nothing at an edge at which neither bank is ready, even
    when rows are left, for example when one bank is busy and the other has
    no candidate.

Expected length
  When neither lane takes an event from edge S - 2 on and ``TIMEOUT`` is
  263 or more (or 0 in revision 2), a migration takes exactly 262 core
  cycles from edge S to the swap (``MIG_CYCLES`` reads 262). With a
  ``TIMEOUT`` of 262 or less it ends by timeout, except for 0 in revision
  2. Under full uniform load on both lanes a migration takes about 370 to
  420 core cycles and logs about 130 to 170 deltas per lane, of which at
  most about 60 are pending at once. Only events that take one bank of a
  lane at every edge can keep a row from being copied. One queue with an
  event in every cycle does so for the other queues of its bank, so such a
  migration ends by timeout, and events that take one bank in every cycle
  hold back the replay of that bank's logged changes in the same way. Any
  other load only lengthens the migration. Three events to one queue in
  every six or seven cycles give a swap after 262 to 275 cycles, and five
  queues in rotation at full rate on one lane, three of them in one bank,
  after about 340 to 480 cycles, depending on the queues. In revision 2
  with a ``TIMEOUT`` of 0 it stays in the copy phase until software aborts
  it or a core reset ends it.

Initialisation walk
  After a core reset the phase is 1 for 130 core cycles while every active
  record is set to occupancy 0 and the staging profile (reset value 0: pool
  0, shift 0, minimum 0). In a simulation without delays the phase is 1
  from the third ``clk_core`` edge after ``rst_core_n`` rises and 0 from the
  133rd. Charges taken during the walk are dropped and refunds ignored. ``STATUS`` bit 4 rises when it ends, and ``mig_busy``
  is 1 during it. After a core reset the active set is A, and every limit
  and total is 0.

Migration status
----------------

``mig_busy``, ``mig_done`` and ``mig_abort`` are registers on ``clk_cfg``
that follow the core's status. The core sends a change of its status one
core cycle after it, at most once in 32 core cycles, so a change that
follows the last one sent by less than 32 core cycles is sent 32 core
cycles after it. ``mig_*`` take the word at the third ``clk_cfg`` edge
after the send. ``mig_done`` and ``mig_abort`` keep the result of the last
migration until the next start. After a core reset the core sends its
status 32 core cycles after it leaves reset, and until then ``mig_*`` keep
the word sent before the reset.

Resets
------

Each reset pin is sampled by a two-flop synchroniser in its own domain, so
each domain enters and leaves reset two or three of its own cycles after the
pin changes.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_core_n``
     - 4 ``clk_cfg`` cycles and 8 ``clk_core`` cycles
     - every core register, the pipelines, the pool file, the migration;
       then the initialisation walk runs
   * - ``rst_cfg_n``
     - 4 ``clk_cfg`` cycles and 8 ``clk_core`` cycles
     - the register port's ``clk_cfg`` side and the migration status
       outputs

Both clocks run during a reset. The minimum length lets the other domain see
the reset through its own synchroniser.

A reset of one domain alone follows these rules.

- A transfer takes effect once its request has passed the ``clk_core``
  synchroniser, whatever ``clk_cfg`` reset follows. Software reads back
  after a ``clk_cfg`` reset.
- While the ``clk_cfg`` side is in reset, ``cfg_ack`` is 0 and no request
  reaches the core.
- A core reset clears every register, a write that the core has done
  before the reset included, even when ``cfg_ack`` rises after
  ``rst_core_n`` falls. While the core is in reset, a pending request
  waits. A ``cfg_req`` that is still 1 and not yet acknowledged when the
  core leaves reset is presented again and completes, and its write reads
  back, except a ``STAGING`` or ``CONTROL`` write, which lands in the
  initialisation walk and is refused or ignored. An access that the core
  had already done before its reset is then done a second time.
- The core sends the status word again whenever either domain leaves reset,
  so ``mig_busy``, ``mig_done`` and ``mig_abort`` are right within 13
  ``clk_cfg`` cycles after either reset pin rises.
- A core reset during a migration ends it, and the initialisation walk runs.
  ``mig_busy`` is 1 during the walk.
- A ``clk_cfg`` reset has no effect on the events, the verdicts or a
  migration.

Revisions
---------

Revision 1 is the design as handed off in release 1.3. Revision 2 is the
design of release 1.5, laid out anew, and differs in these rules.

.. list-table::
   :header-rows: 1

   * - Rule
     - Revision 1
     - Revision 2
   * - ``TIMEOUT`` of 0
     - aborts every migration at the first cycle (result 3,
       ``MIG_CYCLES`` 1)
     - turns the timeout off
   * - ``ID`` bits 15:8
     - 0x01
     - 0x02
   * - Copy under traffic
     - the queue of an event taken at edge e - 4 is held off at edge e, so
       three events to one queue in every six or seven cycles stop the copy
     - no queue is held off (Copy order)
   * - Status word in a core reset
     - cleared, with or without a flip of the toggle
     - kept, and sent again 32 core cycles after the core leaves reset

Every other rule of this document holds for both revisions. Software tells
them apart by ``ID`` bits 15:8.

Scan
----

With ``scan_en`` at 1 and both clocks at 10 ns, the flip-flops of the bank
form eight chains from ``scan_in[i]`` to ``scan_out[i]``. Chain 7 holds only
``clk_cfg`` flip-flops, and no chain mixes clocks. Every scan flip-flop has
an inverting output, so a chain passes its input inverted when it holds an
odd number of inversions; the chain lengths and polarities are listed in the
scan report of each build. ``scan_en`` is 0 in functional operation.
