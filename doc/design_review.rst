Design review
=============

Before design work the plan was checked by working concrete cases through
it, in ordinary operation, at the limits, on errors and across mode
changes, and by recomputing its budgets. Each row below is a case that
failed on the plan as first written, with the fix that the plan or the
interface now carries and the run that covers it. A case is serious when it
gives a wrong verdict, a wrong count or a hang in legal use, and minor when
it breaks an estimate or a stated bound, or needs an unlikely load.

Runs named ``test=...`` are runs of the top testbench. The two Murphi
models, ``model/lane_pipeline.m`` and ``model/migration_messages.m``, are
described in Migration protocol model.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two charges of +10 to one queue at occupancy 40, four cycles apart.
       The second read lands at the edge of the first write and, with
       forwarding from S4, S5 and commit only, finds no source. It writes
       50, while the pool counts 60.
     - serious
     - A fourth forwarding source (retire). A read that meets a same-edge
       write always takes the forwarded value.
     - ``test=forwarding`` (one queue at distances 1 to 6, both lanes),
       ``model/lane_pipeline.m`` (distance 4)
   * - R2
     - Two logged deltas (+5, +3) back to back to one copied queue that no
       later commit touches. The second replay read comes before the first
       replay write lands, so the shadow record gains 3 while the totals
       gain 8.
     - serious
     - The replay holds its write in a pending register until the port
       takes it, and forwards it to the next delta on a queue match.
     - ``test=replay`` (a burst to one queue during copy, then none,
       swap and read back), ``model/migration_messages.m`` (two deltas to
       one queue)
   * - R3
     - The shadow pool delta was decided from ``copied`` at edge 5 and the
       log append at the write edge 6. A queue copied at edge 5 with
       occupancy 30, charged +20 with its write at edge 6, is logged and
       replayed to 50, but the shadow used total misses the 20.
     - serious
     - The log append and the shadow delta come from one sample of
       ``copied`` at edge 4, and a scan read of a queue that is in S5 or
       commit takes its occupancy from the lane (see R16).
     - ``model/lane_pipeline.m`` (a scan read in every cycle of an event in
       flight), ``test=replay`` (charges aimed at the queue under the
       scan cursor, both sets' totals checked against the records after
       every migration)
   * - R4
     - Events that read the old set at the swap edge or one edge before it
       reach S4 after the flip and take the new set's free space with the
       old pool ID.
       A charge that the old set must drop is admitted.
     - serious
     - Each event carries its set number, and its free space, deltas and
       writes follow it. Commits write both sets until the last event that
       read the old set retires.
     - ``test=swap`` (swap at full load with a pool full in the old
       set and empty in the new), ``model/lane_pipeline.m`` (verdicts at
       the swap)
   * - R5
     - With an 18-bit occupancy and a 20-bit limit, a queue at 262,100
       cells that is admitted +100 stores 56 and is then judged nearly
       empty.
     - serious
     - Occupancy and minimum are 20 bits, a charge whose sum does not fit
       is dropped, and the totals are 29 bits (Admission bank plan, Widths).
     - ``test=limits`` (largest limit, minimum and shift code 0, occupancy
       near 2^20 - 1)
   * - R6
     - A ``clk_cfg`` reset just after ``cfg_req`` rises on a write of the
       start bit. The core makes the write, but ``cfg_ack`` never rises, so
       an aborted transfer could not complete without its access. A core
       reset could also repeat a held write.
     - serious
     - A transfer takes effect once its request has passed the core's
       synchroniser. No request reaches the core while the ``clk_cfg`` side
       is in reset. Software reads back after a ``clk_cfg`` reset; a core
       reset clears every register (Admission bank interface, Resets).
     - ``test=reset_cfg``, ``test=reset_core`` (each reset alone in every
       cycle of a read and of a write, then an access in the first cycle
       after the reset ends)
   * - R7
     - A ``clk_cfg`` reset during a migration. The status toggle and its
       stored copy both read 0 afterwards, so ``mig_busy`` stays 0 until the
       migration ends. A core reset alone leaves the ``clk_cfg`` side
       showing busy.
     - serious
     - The core sends the status word again with a flip whenever either
       domain leaves reset, and holds it for at least three ``clk_cfg``
       cycles after each flip.
     - ``test=reset_cfg``, ``test=reset_core`` (each reset alone during
       copy and during replay, ``mig_*`` checked against the core's state)
   * - R8
     - Two queues of one pool whose minimums add up to its limit. Charges
       below a minimum are not held to the free space, so the totals exceed
       the limit by far more than the stated bound.
     - minor
     - The bound of 7 x 127 = 889 cells is stated for admissions above the
       minimums, and the pool's unfilled minimums come on top
       (Admission bank interface, Events).
     - ``test=limits`` (bound checked with and without minimums)
   * - R9
     - All traffic on one class at full rate, with the bank chosen by
       ``class[0]``, reads one bank only. The scan starves and every
       migration times out.
     - minor
     - The bank is ``q[0] ^ q[3]``. One queue at full rate still starves
       its bank, and that migration ends by timeout with the cause
       reported.
     - ``test=starve`` (one class at full rate swaps, one queue at full
       rate ends with result 3)
   * - R10
     - Direct writes take a shadow bank in every cycle, so the replay
       drains about half a delta a cycle, not one. A migration takes about
       500 cycles, not 420.
     - minor
     - The estimate is corrected, either delta of a log word may go first,
       and the timeout's reset value of 2048 is derived from 500 cycles
       (Admission bank plan, Migration time).
     - ``test=workload`` (``migration_cycles`` against 1,000)
   * - R11
     - The scan's last shadow write and the first direct write meet on one
       shadow write port. A commit to the last queue copied is neither
       logged nor written.
     - minor
     - Copy ends at the edge after the last shadow write. Commits that land
       before it are logged, and direct writes start after it.
     - ``model/lane_pipeline.m`` (across the change from copy to replay),
       ``test=replay`` (traffic to the last queue copied)
   * - R12
     - Two events to one queue four cycles apart. The second read returns
       an undefined word in every field, and forwarding of the occupancy
       alone leaves minimum, shift and pool undefined.
     - serious
     - Forwarding from retire carries the whole record
       (Admission bank plan, Lane pipeline).
     - ``test=forwarding`` (distance 4 on both lanes),
       ``model/lane_pipeline.m``
   * - R13
     - Replay of deltas for q, r, q. The third delta reads q at the edge at
       which the first one's write lands, after the pending register has
       moved on to r, so it reads an undefined word.
     - serious
     - The replay forwards from a last-written register as well as from
       the pending one (Admission bank plan, Replay).
     - ``model/migration_messages.m`` (deltas q, r, q), ``test=replay``
       (alternating charges to two copied queues during copy)
   * - R14
     - A core reset during a register access. If the core takes a request
       after its reset only once it has seen ``cfg_req`` low, a requester
       that holds ``cfg_req`` high until ``cfg_ack`` waits for ever.
     - serious
     - The ``clk_cfg`` side withdraws its request while the core is in
       reset and presents it again afterwards, so the access completes and
       may be done twice (Admission bank interface, Resets).
     - ``test=reset_core`` (a core reset in every cycle of a read and of a
       write), ``test=reset_both``
   * - R15
     - A ``clk_cfg`` reset alone with the status toggle at 1. A receiver
       whose toggle synchroniser and last-seen flip-flop reset to 0 can
       miss the flip to 0 that the core sends after the reset, and keep the
       reset values of ``mig_*``.
     - serious
     - The receiver's toggle synchroniser and last-seen flip-flop have no
       reset, and the minimum reset length lets them settle
       (Admission bank interface, Resets).
     - ``test=reset_cfg`` (reset at the minimum length with the toggle at
       0 and at 1, during copy and replay), ``test=reset_both``
   * - R16
     - One queue with an event every seven cycles. A hold-off from S1 to
       retire keeps the scan off that queue in every cycle, so the copy
       never ends and the migration times out.
     - minor
     - No queue is held off. The scan takes the occupancy of the events in
       S5 and commit of its lane, whose writes the word read misses, and
       both copy decisions come from one sample at edge 4 (Admission bank
       plan, Copy point). Only a bank that is busy at every edge can keep a
       row from being copied (see S1).
     - ``test=starve`` (a queue charged every seven cycles during copy
       swaps), the steady-flow cases of S1, ``model/lane_pipeline.m``

The other runs cover no single row. ``test=random`` mixes charges,
refunds, register access and migrations, ``test=idle`` gives the idle
activity for power, and ``test=registers`` covers the register rules, the
software abort and the log overflow.

The same check found these parts of the plan sound: the outline arithmetic,
the pin counts, the five-cycle verdict latency with the 530 ps and 590 ps
port paths from registers at the west end, the one-cycle accumulate of four
deltas, the 256-entry log against about 130 to 170 deltas, the copy point
for reads clear of commits, the skipping of ``fresh`` queues against direct
writes, the scan chains split by clock, and the x2 replacements of the ECO.

Later changes
-------------

The 1.4:1 die, the clock rows at the memory channels' ends with the higher
leaf target, and the kit-update ECO stage were checked the same way, on the
plan and the scripts, with the placed database of run freeze4 and a trial
of the ECO stage on freeze3e.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Nets that the ECO's repair makes before its incremental global route
       starts get no guides. The detailed router ends with 0 markers and
       leaves 11 of 71,042 signal nets without a wire, each an open.
     - serious
     - A global route of the whole layout follows every edit, and the stage
       fails on any signal net of two or more pins without a wire
       (Admission bank plan, Kit update ECO).
     - ECO stage of run kit4, sign-off ``lvs`` on kit4
   * - E2
     - The ECO's repair runs with extracted parasitics read in, and the
       resizer times the nets that it makes on wire load models
       (``EST-0027``), so the repair's slack is not the basis that its margin
       assumes.
     - serious
     - No extracted parasitics are read in the ECO session. The repair
       times every net on placement estimates with the new layer RC, and
       the sign-off on the extracted ECO layout is the measure.
     - sign-off ``slack`` on kit4
   * - E3
     - The ECO sets only the kit's 65 bans, so the resizer may use the
       flow's own banned cells (``HB1xp67`` appeared 11 times in the trial).
     - minor
     - The flow's don't-use list is applied in the ECO session too.
     - banned-cell check on kit4's netlist
   * - E4
     - The plan's pin table gave the first outline's spans and pitches.
     - minor
     - Table taken from run freeze4.
     - floorplan check on freeze4
   * - E5
     - The plan said the new margins keep the core on every vertical track
       grid, which is false for M7 and M9.
     - minor
     - Reworded. Only sites, M1, M3 and M5 are claimed, and no pin uses
       M7 or M9.
     - none needed
   * - E6
     - The plan still placed hold buffers for the memory inputs inside the
       14 um channels, which hold no cells.
     - minor
     - Reworded: they stand at the channel's mouth or in the rows at its
       end.
     - floorplan check, ``channels``
   * - E7
     - Antenna violations left after the ECO's repair loop did not stop the
       stage.
     - minor
     - The stage fails on any antenna violation left.
     - ECO stage of run kit4, sign-off ``antenna``

The same check found sound: the outline arithmetic (21,222 um2 under the
21,600 um2 goal), the clock rows' taps, rails and keep-out, the leaf
buffers' distance to the memory clock pins (1.6 to 2.8 um), the stop on a
banned cell with no legal twin, the legalisation of the 5,201 wider scan
flip-flops, the net signature that picks the nets to route again, and the
``[frozen]`` keep list against what the ECO changes.

Release 1.1 clock tree
----------------------

The tree by region (Admission bank plan, Clock tree) was checked on the
scripts and on the tree and global-route databases of run freeze5, which
has the same tree stage as freeze6: every clone's inputs traced back to its
gate's drivers, every sink walked from the clock port in the placed and
the later databases, and the slews, enable checks and memory clock pins
timed at SS on estimates. The routed database was not part of this check.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The clones take their gate's enable and test enable nets as they
       are. The two migration gates share one ``NAND2x1`` enable driver,
       which then drives seven gates across the die: 866 ps of slew at
       ``ENA`` against the 320 ps limit, and 30 slew and 1 capacitance
       violations in the tree stage's database. The stage's enable checks
       and repair run on those edges.
     - serious
     - Closed in release 1.2. The tree stage runs ``repair_design`` once
       the tree is built, before timing repair, so the shared enable nets
       are buffered before they are timed.
     - ``report_check_types`` on the tree stage's and global route's
       databases; sign-off ``electrical`` and ``slack`` on the routed run
   * - F2
     - The root and the first spine repeater drive about 92 and 94 um of
       wire, and give 47 to 49 ps of slew at SS on estimates against the
       35 ps target, with both already ``BUFx16f``. The tree slew step
       counts them as sized up and says nothing. With every tree cell in
       SLVT, the clock-slew ECO stage has no faster twin left to swap in.
     - risk
     - Open, accepted. The tree stage now warns when a tree buffer at its
       largest size misses the slew target (FLW-0972). A repeater every
       45 um instead of 60 um met the target (34 ps on run t13) but made
       every gate's clock about 20 ps later, and the latest sink reached
       298 ps against the 300 ps limit (run t14), so the hop stays 60 um.
       The routed clock pin slew at TT is the measure.
     - own clock report on the routed run
   * - F3
     - Memory clock leaves are hung after the long-wire repeaters, and
       some are driven from 57 to 68 um away. Eight of the 20 memory clock
       pins are more than 10 ps early against the mean of all sinks (at
       most 22.4 ps at global route), where the plan aims at no offset.
     - minor
     - Open, accepted. Hung before the long-wire step, the far memory
       leaves got repeaters of their own and came out up to 60 ps late
       (one ``wclk`` at 322.9 ps against a 262 ps target on run t13), worse
       than early, so the order stays. Skew stays within the limit.
     - own clock report on the routed run
   * - F4
     - Moving outlying sinks to nearer leaves emptied one leaf of the
       free-running tree (``clkbuf_4_3_0_clk_core``), which is then clocked
       with no load. One free-running sink stands 54 um from its leaf,
       beyond the 30 um reach, because its branch has no nearer leaf.
     - minor
     - Closed in release 1.2. The tree stage removes a leaf buffer that
       has no load left (one on run t13).
     - clock figures, tree cells by role
   * - F5
     - The new tree buffers have no supply connections until the final
       stage's global connection (11,046 unconnected supply pins in the
       tree stage's database, 15,732 in freeze4's).
     - note
     - As in release 1.0: the final stage joins them.
     - sign-off ``lvs`` and ``grid`` on the routed run
   * - F6
     - The plan's cell target halved 1,231 cells, which include the
       ``clk_cfg`` tree's 17. A comment in ``flow/cts.tcl`` places each
       clone at the centre of its sinks with the memory clock pins, while
       the tree builder moves it to its flip-flops' bounding-box centre.
     - minor
     - The plan gives both counts (1,214 on ``clk_core``). The comment is
       corrected in release 1.2.
     - none needed
   * - F7
     - Found by the sign-off of freeze6, not by the review: ``scan_in[5]``
       feeds its chain's first flip-flop with no buffer between
       (``port_buffers``). Scan stitching buffers every scan output but no
       scan input. In release 1.0 a hold buffer stood on every scan input,
       and with the new tree's skew hold repair put none on this one.
     - serious
     - The kit-update ECO buffers every input port whose net reaches logic
       directly. In release 1.2 scan stitching buffers every scan input
       (finding H1).
     - sign-off ``electrical`` on kit6 and on freeze6

The same check found sound: the clones' enable and test enable trace to
their gates' drivers (27 of 27), every ``SE`` reaches ``scan_en``, all 5,223
sinks sit under the same gate family as before or under none (120
free-running), no sink is reached through two gates, each gate stands
within 1.2 um of its flip-flops' bounding-box centre, enable hold is at
least 138 ps, and on a netlist of the global-route database the scan shift
script passes on all eight chains and every enable holds 0 through the
idle window of the bench.

Release 1.2
-----------

Findings from reading release 1.1's runs, scripts and records. The fixes
went into the tree stage and the placement, were judged on freeze6's
placement (runs t13 and t14) and then built in full in runs freeze7 and
kit7 (the run records give their figures).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The frozen design fails ``port_buffers``: ``scan_in[5]`` feeds its
       chain's first flip-flop directly. Scan stitching gives every scan
       output a port buffer and no scan input one.
     - serious
     - Scan stitching puts a buffer of its own after every ``scan_in``
       port, and the chain starts on its output. It is not dont_touch,
       because hold repair at a port whose only load is dont_touch stops
       the stage (RSZ-3009 on run t13).
     - sign-off ``electrical`` on freeze7; floorplan check, chains
   * - H2
     - freeze6 carries 4,012 hold buffers for shift mode alone. Chains
       are stitched by location before the tree exists, so 1,033 links
       share only the root or the trunk, and 3,580 links lie under the
       25 ps hold margin before repair, although only 95 fail hold.
     - serious
     - The tree stage stitches the chains again by leaf, gate clone and
       location, and scan inputs are repaired at a hold margin of 12 ps
       after the functional paths at 25 ps (plan, Scan chains).
     - ``make scan-link-figures``, clock figures (hold buffers by path),
       own scan shift script, sign-off ``slack`` (shift, FF) on freeze7
   * - H3
     - Clock network power is 2.52 mW against 2.0 mW after one attempt.
     - serious
     - Second attempt: delay chains and leaf delays of ``HB1xp67`` delay
       cells, with F1 and F4 fixed. The figure and its cause are in the
       run record of freeze7 and on the pending row.
     - clock figures, power; own power ratio script
   * - H4
     - The block has no spare cells, so no fix after hand-off can be made
       in metal only.
     - serious
     - 54 groups of 13 spare cells and a tie cell on a 16 um grid, fixed
       before global placement (plan, Spare cells).
     - floorplan check, spare cells; sign-off ``equiv``, ``gatesim``,
       ``electrical`` and ``lvs`` on freeze7 and kit7
   * - H5
     - The key of an ECO run's final stage digests the path of the
       variant extraction rules, not their content, so a moved checkout
       reruns that stage.
     - minor
     - The final stage's key digests the rules' content.
     - clean-checkout ``make signoff`` (run record)
   * - H6
     - Hold on the ECO is +6.5 ps against +9.6 ps in release 1.0, and the
       ECO's hold repair stopped at +4.7 ps on estimates, short of its
       10 ps margin.
     - watch
     - The kit6 log shows the repair reaching +10.0 ps, and the
       legalisation of 5,472 resized and added cells (up to 31 um) taking
       it back to +4.7 ps. The ECO now repairs hold once more on the legal
       placement.
     - ECO log figures after each repair; sign-off ``slack`` on kit7


Release 1.3
-----------

Findings from reading release 1.2's runs and records. The fixes went into
the tree stage and the hold repairs, were judged on freeze7's placement
(runs t15 to t35, run record, Release 1.3 trials) and then built in full
in run freeze8.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - Clock network power is 2.39 mW on freeze7 against 2.0 mW after two
       attempts. The 274 leaf drivers, about 18.5 sinks each, are
       ``BUFx10`` to ``BUFx16f`` in SLVT and carry 0.73 mW of internal
       power.
     - serious
     - The builder gives every buffer ``BUFx12``, and 188 leaves kept it,
       127 of them on under 20 fF. Leaves are now sized down to a 45 ps
       leaf slew target, inner buffers down while the latest sink below
       them moves 2 ps at most, and the trim takes the smallest size in
       its tolerance. Each master swap estimates the cell's nets again,
       since a swap dropped its input net's wire. LVT leaves and larger
       clusters were tried and not kept (plan, Clock tree).
     - tree driver figures and clock figures of t34 and freeze8; own power
       ratio script on freeze8
   * - J2
     - Functional hold buffers are 1,214 and 2 shared on freeze7 against
       1,100, and hold at sign-off fell to +6.9 ps. The 25 ps functional
       margin rests on an early run whose tree had twice as many cells.
     - serious
     - On freeze7 functional hold fell at most 10.3 ps from global route
       to the extracted layout, and 299 buffers served 81 input port paths
       that fail at 0 ps. The margin is now 15 ps (plan, Hold margin), and
       the hold repairs use the kit's ``HB`` delay cells under the 45 ps
       setup margin. kit7's 260 added hold buffers came mostly from the
       ECO's placement estimates of the routed layout (208), the
       capacitance accounting for 4.
     - hold figures of freeze7, kit7 and freeze8; clock figures, hold
       buffers by path; sign-off ``slack``
   * - J3
     - The README lists the functional hold buffer miss, which has no
       pending row.
     - minor
     - Every miss that the README lists stands in ``signoff/pending`` with
       its figure and run, under a key of our own.
     - reading the README against ``signoff/pending``
   * - J4
     - F2 and F3 stay open, and a change to the trunk would move them.
     - watch
     - The release 1.3 changes leave the root, spine and taps as they
       were. The tree stage of t34 warns of the root and the first spine
       repeater at 48.8 and 46.6 ps, as on freeze7.
     - ``FLW-0972`` in the tree stage's log of every run

Release 1.4
-----------

Release 1.4 states the copy order in the interface and holds the bench to
it. The RTL and every flow input are unchanged, so release 1.3's layouts
stand. The interface text was read against the RTL by a reviewer who wrote
none of it, and the tests were written from the text alone.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The interface leaves the copy order free, so three mutants that copy
       every record once in another order (4, 20 and 27) cannot be caught
       by any test written from it. It also gives no edge for a register
       access, so a read during a copy cannot be tied to an edge.
     - serious
     - The interface now gives the record placement by lane, bank and row,
       the per-edge steps of each lane's copy, the whole order of a copy
       without events with its exact length of 262 cycles, the rules that
       hold under any traffic, and the edges at which each register access
       takes effect. The review of the text against the RTL, with its own
       simulations, reported 17 differences. The three that were wrong (the
       first access after a reset, events taken in the initialisation walk,
       which hold nothing off, and the 262 cycles, which need a
       ``TIMEOUT`` of 263 or more) and the ambiguous ones (the prefer flag,
       the cursor that the search uses, the edge L when one lane never
       finishes) are corrected. The bench then showed that a charge at the
       swap edge is judged by the old set, which the text now states.
     - the review's simulations; the bench's copy-order checks in 85
       migrations of the twelve runs
   * - K2
     - A test of the order must read every order but the stated one
       differently within the access window.
     - serious
     - The model steps each lane's copy as stated. The ``registers`` run
       reads shadow ``USED`` and ``RESERVED`` at five known edges of two
       copies without events, with occupancies that differ by row, bank and
       lane. The ``replay`` run places single charges, held-off last
       records and a burst at chosen edges of twelve copies and checks
       ``LOG_HIGH``, ``MIG_CYCLES`` and the shadow totals. On four wrong
       orders made by hand in a scratch copy of the model (lane 1's bank 1
       or bank 0 starting at row 16, row 59 of lane 1's bank 1 copied after
       the wrap, lane 0's cursor compare with bit 1 at 1), the shadow reads
       failed on all four, the single changes on all four, the burst on all
       four and the held-off last record on two. The first bench version
       accepted a start one edge late, because Verilator truncates
       ``$realtime`` to whole nanoseconds inside a product; the bench's
       clock times now copy it first.
     - ``registers`` and ``replay`` runs; the failing runs of the wrong
       orders
   * - K3
     - New tests could change the workload and idle stimulus, and so the
       bench goals and the power figures.
     - minor
     - The new rounds come after the existing ones of their runs, and no
       existing test was removed. The workload and idle figures are
       unchanged (287 migration cycles, 2.0 events a cycle, latency 5,
       and the four power window times).
     - the sign-off's bench figures
   * - K4
     - Mutants were 24 of 30 against 26.
     - serious
     - 27 of 30 and 19 of 20 with the bench of release 1.4. Mutants 4, 20
       and 27 fail the shadow reads of ``registers``. 11 and 26 (power
       only) and 14 and 90 (lost resets that need a reset under the
       8-cycle minimum) survive, with their reasons in the testbench's
       Surviving mutants. The ``mutants`` pending row is removed.
     - ``make bench``, ``signoff run --only
       lock,design,bench,coverage,mutants``
   * - K5
     - No clean-checkout run has given SIGNOFF PASS.
     - serious
     - Release 1.6 built every stage of both designs from nothing in one
       fresh clone, and both sign-offs and the project's scripts ran
       there: freeze9 gave SIGNOFF PASS with release 1.5's figures and a
       byte-identical netlist, and kit10 SIGNOFF PASS. The clone moved
       from ``c35e81e`` to ``c2db2bc`` between the steps, whose inputs to
       the frozen design are the same, so it was not one ``make
       signoff`` of a single commit.
     - run record, Release 1.6 runs

Release 1.5
-----------

Release 1.5 lays out revision 2 anew from a new RTL freeze, with two mends
of the migration's RTL, and takes every target at the corner and load that
the requirements set.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Lane 0 takes three events to one queue at edges t, t + 1 and t + 2
       of every seven (or six) cycles, each changing its occupancy. The
       scan held that queue off at t + 4 and t + 5 after each event, and its
       bank was busy at t + 1 to t + 3, so the queue's row was never read
       and every migration timed out. Five queues in rotation at full rate,
       three of them in one bank, did the same.
     - serious
     - No queue is held off. A read at edge k takes the occupancy of the
       lane's events in S5 and commit, whose writes the word misses, so
       only a bank that is busy at every edge can keep a row from being
       copied (Admission bank plan, Copy point; Admission bank interface,
       Copy order).
     - ``test=starve``: the three loads at every alignment to the start
       (18 cases) swap, and time out on the RTL before the mend;
       ``model/lane_pipeline.m``
   * - S2
     - A migration ends and the core flips the status toggle to 0. A core
       reset 10 to 25 ns later cleared the status word with the toggle at
       0, a change without a flip, which the ``clk_cfg`` side could load
       while it settled.
     - minor
     - The word has no reset and the hold count restarts in reset, so the
       word changes only with a flip and is held 32 core cycles after it
       (plan, Clocks and resets). The crossing's reason says so.
     - the RTL's ``status_word_with_flip`` assertion in every bench run;
       it fails the ``reset_core`` run on the RTL before the mend
   * - S3
     - The static IR drop was judged at TT, 17.5 mV, where the requirement
       sets 2.5% of 0.63 V at SS, 15.75 mV.
     - minor
     - The locked limits set the power corner to SS, and the documents
       state the SS limit.
     - the ``ir`` check of both sign-offs
   * - S4
     - The idle-to-full power ratio was measured at TT, where leakage is
       far lower than at SS, 100 C.
     - minor
     - The power ratio script reads the SS libraries.
     - ``make signoff``'s power ratio on both designs
   * - S5
     - The workload run dropped most charges near a full pool and refunded
       only small queues, so its 287-cycle migration and the power figures
       rested on a lighter load than full uniform load.
     - minor
     - The workload runs at the plan's full uniform load and fails when an
       event leaves an occupancy unchanged.
     - ``test=workload``, and its failing case with the old load

Revision 2 was first planned as a metal-only fix of run kit8 with the
spare cells, and its plan was reviewed as such. The two mends of S1 and S2
change the scan engine and the lane's ports, so revision 2 is laid out anew
with them, and no metal-only fix is built. The rows below stay for the
patches in ``eco/``, which apply to commit ``ce2bfb2``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A ``[frozen] layers`` list of the signal layers M1 to M7 holds
       exactly the wires that the fix must change, so ``frozen`` fails on
       the first spare input taken off its tie cell.
     - serious
     - For a metal-only fix, ``layers`` would name only the masks that stay
       (M8, M9 and their vias at least). No metal-only fix is built.
     - not run: no fix level exists
   * - V2
     - The fix's start database, kit8, had not been built when it was
       planned.
     - serious
     - kit8 was built by release 1.3's clean run. Release 1.5 starts from
       its own new layout instead.
     - Release 1.3 clean-checkout sign-off; not needed for release 1.5
   * - V3
     - An incremental ``detailed_route`` after reconnecting the spares
       also moves neighbours and clock trunks near the sequencer.
     - serious
     - For a metal-only fix, only the changed nets would be routed, with
       every other net held as special wiring. No metal-only fix is
       built.
     - not run
   * - V4
     - The registers test kept "``TIMEOUT`` 0 aborts at once" and the old
       ``ID``, so the bench failed on revision 2.
     - serious
     - The bench now holds revision 2's rules: ``TIMEOUT`` 0 with a swap at
       262 and with a software abort, ``TIMEOUT`` 1 timing out at 1, a
       starved migration at ``TIMEOUT`` 0 open for 3,500 cycles and then
       aborted, and the new ``ID``.
     - the bench on the RTL, synthesis and netlists of release 1.5 (the
       sign-off's bench and gatesim checks); the same bench on revision 1's
       two rules, where ``registers`` and ``starve`` fail
   * - V5
     - "The kit's extraction rules" would time the fix at the installed
       capacitance, and the final stage swaps Vt, which is a resize.
     - minor
     - Release 1.5's kit-update ECO times every corner with the kit
       update's rules, as every ECO run does. No metal-only fix is built.
     - the ECO's sign-off configuration
   * - V6
     - With ``TIMEOUT`` 0 a core reset also ends a migration, which the
       plan left out.
     - minor
     - Added to the interface (Expected length).
     - interface text; the reset tests in mid-migration
