Admission bank integration notes
================================

The admission bank is a hard block with one copy in each traffic-manager
pipe, eight in the switch. It takes two lanes of events and returns their
verdicts on its west edge at 850 MHz, and has its register port, migration
status and scan ports on its south edge. It contains ten 128 x 64 register
file macros, and its die is 172.368 x 123.12 um (Admission bank plan,
Outline). The LEF gives the final outline. Ports and registers are
specified in Admission bank interface.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional
     - Scan shift
     - Notes
   * - ``clk_core``
     - 850 MHz (1.176 ns)
     - 100 MHz
     - events, verdicts, memories and all core state
   * - ``clk_cfg``
     - 85 to 100 MHz
     - 100 MHz
     - register port and migration status, asynchronous to ``clk_core``

Below 85 MHz the migration status word can change while the ``clk_cfg``
side loads it (Admission bank plan, Clocks and resets).

Both clocks carry 35 ps of setup and 8 ps of hold uncertainty in the block's
constraints, which must cover the jitter of their sources. The block has its
own tree below each clock pin. The Liberty view includes that insertion
delay in its arcs, and the top balances its own tree to the ``clk_core`` pin
with the view's figures. No phase relation between the two clocks is
needed.

The hand-off design's tree (run kit10) gives these latencies from the pin
to the sinks. The routed figures are late arrivals from the project's clock
report on the extracted layout, with the constraints' 5% derate. The
Liberty view's figures are its ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on a rising edge at the smallest input slew,
each view written in a session with its corner alone.

.. list-table:: Clock latency of release 1.6 (ps, estimates: the memory clock pins count 25 fF each)
   :header-rows: 1

   * - Corner
     - ``clk_core``, routed, earliest to latest sink
     - ``clk_core``, Liberty view, min and max
     - ``clk_cfg``, Liberty view, min and max
   * - SS
     - 239.8 to 283.3
     - 208.2, 259.8
     - 52.0, 64.3
   * - TT
     - 185.8 to 214.8
     - 163.6, 198.2
     - 41.7, 52.2
   * - FF
     - 152.0 to 185.5
     - 135.0, 172.0
     - 35.7, 45.6

Release 1.5's views (run kit9) were within 0.2 ps of these: the leakage
recovery leaves the tree's cells as they are, and a flop's slower twin
has a little less clock pin capacitance. Release 1.3's views (run kit8)
gave 204.4 and 256.1 ps at SS for ``clk_core``, within 4 ps of these, and 75.8 and 88.5 ps for ``clk_cfg``,
whose root net release 1.5's clock-slew ECO split in two. Release 1.0's
tree had 336 to 394 ps at SS from the pin to the sinks. A top built for
release 1.0 must move its balance point by about 100 ps.

Resets
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Active
     - Minimum length
     - Clears
   * - ``rst_core_n``
     - low
     - 4 ``clk_cfg`` cycles and 8 ``clk_core`` cycles
     - core state, pipelines, pool file, migration, then the
       initialisation walk runs for 130 core cycles
   * - ``rst_cfg_n``
     - low
     - 4 ``clk_cfg`` cycles and 8 ``clk_core`` cycles
     - register port ``clk_cfg`` side and the migration status outputs

- Both pins may be asserted and released at any time, because each goes
  through a two-flop synchroniser in its own domain. Both clocks must run
  during a reset.
- Either reset may be applied alone. After a ``clk_cfg`` reset software
  reads back its last write: a transfer takes effect once its request has
  passed the core's synchroniser.
- A core reset returns every register to its reset value, including one
  that the core wrote just before the reset, whose ``cfg_ack`` can still
  rise after ``rst_core_n`` falls. Software that must keep a setting
  writes it again after the initialisation walk. An access whose
  ``cfg_ack`` has not risen when the core leaves reset completes then and
  may be done twice; its write reads back, except a ``STAGING`` or
  ``CONTROL`` write, which lands in the initialisation walk and is refused
  or ignored.
- Charges during the initialisation walk are dropped and refunds ignored.
  ``mig_busy`` is 1 until the walk ends.
- A ``clk_cfg`` reset has no effect on events, verdicts or a migration.

The full rules are in Admission bank interface, Resets.

Pins
----

West pins are on M4 and south pins on M5, spread evenly at a whole number
of tracks apart (about 1.44 um on the west edge and 0.58 um on the south
edge).

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
     - Pins
   * - west, north to south
     - lane 0 events
     - ``ev0_valid``, ``ev0_refund``, ``ev0_queue[7:0]``,
       ``ev0_cells[6:0]``
   * -
     - lane 0 verdicts
     - ``vd0_valid``, ``vd0_admit``
   * -
     - core clock and reset
     - ``clk_core``, ``rst_core_n``
   * -
     - lane 1 events
     - ``ev1_valid``, ``ev1_refund``, ``ev1_queue[7:0]``,
       ``ev1_cells[6:0]``
   * -
     - lane 1 verdicts
     - ``vd1_valid``, ``vd1_admit``
   * - south, west to east
     - register port
     - ``cfg_req``, ``cfg_write``, ``cfg_addr[15:0]``, ``cfg_wdata[31:0]``,
       ``cfg_ack``, ``cfg_rdata[31:0]``
   * -
     - migration status
     - ``mig_busy``, ``mig_done``, ``mig_abort``
   * -
     - register clock and reset
     - ``clk_cfg``, ``rst_cfg_n``
   * -
     - scan
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``

Lane 0 serves ports 0 to 31 and lane 1 ports 32 to 63. The south pins lie
east of lane 1's memory row, in the eastern 70 um of the edge.

Event port
----------

Events have no backpressure, and each lane takes one event in every cycle
in which its valid is 1. The verdict of a charge comes exactly five cycles
after its event, whatever the traffic, migration or configuration.

.. list-table::
   :header-rows: 1

   * - Pins
     - Budget on ``clk_core``
     - Assumed outside the block
   * - ``ev0_*``, ``ev1_*``
     - input delay 530 ps
     - driven by ``BUFx4_ASAP7_75t_R``
   * - ``vd0_*``, ``vd1_*``
     - output delay 590 ps
     - 5 fF load

The budgets count from the mean clock arrival at the block's port
registers. So the top has 530 ps from its launching clock edge to the event
pins, and 590 ps from the verdict pins to its capturing register, setup
included. Every event input goes straight to a register, and every verdict
output comes straight from one.

Register port
-------------

The register port is a four-phase request and acknowledge port on
``clk_cfg``.

- The requester sets ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``, raises
  ``cfg_req`` and holds all four until ``cfg_ack`` is 1. The core samples
  the held fields from its own clock domain, so they must not change while
  the request is up.
- ``cfg_rdata`` is valid from the rise of ``cfg_ack`` after a read until the
  next access.
- The requester lowers ``cfg_req``, the block then lowers ``cfg_ack``, and a
  new request may start once ``cfg_ack`` is 0. A transfer takes about seven
  ``clk_cfg`` cycles.
- Inputs and outputs have 4 ns each way on ``clk_cfg``.

``mig_busy``, ``mig_done`` and ``mig_abort`` are ``clk_cfg`` registers. The
core sends a change of its state one core cycle after it, at most once in
32 core cycles, so a change that follows the last one sent by less than 32
core cycles is sent 32 core cycles after it. ``mig_*`` take the word at the
third ``clk_cfg`` edge after the send.

Power
-----

The supplies are ``VDD`` and ``VSS``. Their pins are the M9 straps of the
block's M8 and M9 mesh, which cover the whole block, and the top connects
its grid to them from above. M1 to M7 carry the block's signals and M8 and
M9 its mesh, so no layer is left for top-level signals over the block.

The block's static drop, from its M9 pins to any cell, is at most 2.5% of
the supply on each rail. It is judged at SS (0.63 V, 100 C, so 15.75 mV)
at the power of the workload run, with 2 mW for each memory. The drop of the chip's grid
down to the M9 pins adds to it, and the top must budget that share out of
the chip's own limit.

With no events and no migration the unit clock gates stop every idle
subtree near the root. The target for the block's standard-cell power in
that state is 15% of its full-load figure, measured on the final netlist
from the idle and sustained testbench runs with memory power left out.

Scan
----

``scan_en`` is 0 in functional use. For shift it is 1 and both clocks run
at 100 MHz. The flip-flops then form eight chains from ``scan_in[i]`` to
``scan_out[i]``. Chain 7 holds only ``clk_cfg`` flip-flops, and no chain
mixes clocks. Every scan port has a buffer of its own inside the block.
The chain order follows the clock tree (leaf by leaf), so it changes with
every build: ``scan_chains.txt`` in the build's results lists each chain's
flip-flops in shift order, and the scan report gives the lengths and
polarities. ``scan_en`` also drives the test enable of every clock gate, so
all gated clocks run during shift. The scan ports are constrained in shift
only, at 4 ns each way, and capture cycles with ``scan_en`` at 0 are covered
by the functional constraints.

Spare cells
-----------

The block carries 54 groups of spare cells for metal-only fixes, each of
one ``SDFHx2``, two ``NAND2x1``, two ``NOR2x1``, two ``INVx2``, one each of
``XOR2x2``, ``AO22x1``, ``AO21x1``, ``OA21x2``, ``OA22x2`` and ``BUFx2``,
all RVT, and a ``TIELOx1`` whose net ``spare_N_low`` holds every input of
group N low. The cells are named ``spare_N_I`` and are fixed and
dont_touch. Their outputs are open, and no spare flip-flop is on a scan
chain. A fix connects a spare's inputs away from its tie net and its output
to the logic, in the metal layers alone.

Revisions
---------

Revision 2 is the design of release 1.5, laid out anew. For software it
changes these things (Admission bank interface, Revisions).

- A ``TIMEOUT`` of 0 turns the migration timeout off, as 0 does in other
  register maps. In revision 1 it aborts every migration at once. With
  the timeout off, a migration that one hot queue starves stays in the
  copy phase until software aborts it, so software that writes 0 must
  watch ``STATUS`` and abort a migration that does not end.
- ``ID`` reads 0x4142_0208 in revision 2 and 0x4142_0108 in revision 1
  (8 pools). Software tells the revisions apart by bits 15:8.
- A steady flow of events to one queue no longer keeps the migration from
  ending, unless it takes one bank in every cycle.
- After a core reset ``mig_*`` keep the word sent before the reset until
  the core sends its status again, 32 core cycles after it leaves reset.

The outline, pins and base layers are those of revision 1. The timing
views, clock latency and netlist are release 1.6's.

Hand-off views
--------------

The Makefile writes the views from the ECO'd database, which is the design
that is handed over, together with the timing reports of its sign-off run.
``make kit`` builds them in ``build/flow/kit/views`` (the run that the ECO
stage makes from the frozen run ``frozen``), and ``make signoff`` adds the
sign-off timing reports there under ``signoff_timing``. The frozen design's
views, built with the kit as installed, stand in ``build/flow/frozen/views``
for comparison only.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - routed layout. The memories appear as empty cells of
       ``fakeregfile_128x64``, because the kit has no layout for them, and
       the chip's merge must supply it.
   * - LEF
     - abstract with the outline, signal pins on M4 and M5, supply pins on
       M9 and obstructions over the block
   * - Liberty
     - timing model at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
       (0.77 V, 0 C), each written in a session with that corner alone,
       and with no driving cell counted into its arcs
   * - netlist
     - final Verilog netlist with scan
   * - SPEF
     - parasitics extracted with the kit update's rules (12% more
       capacitance on M1 to M5). The kit has a single set of extraction
       rules, so the three files (``admission_bank_SS.spef``, ``_TT`` and
       ``_FF``) come from the same rules and hold the same wire values. They
       differ in name only, and the corners differ in their cells.
   * - SDC
     - constraints of the ``func`` and ``shift`` modes

Estimates
---------

The memory's Liberty view is typical only, and the sign-off derates it by
10% at every corner. These figures rest on it and are estimates.

- Every path to or from a memory, at SS and FF. The read is taken as
  218 ps (240 ps derated), and setup and hold as 50 ps at every corner.
- The clock tree's insertion delay and skew, which count each memory clock
  pin at 25 fF, and so the clock latency inside the Liberty view.
- The memory's share of the block's power.

The IR drop takes each memory at 2 mW, which is a planning figure and not
from the model. The idle-to-full power ratio leaves memory power out. The
port paths start and end at registers and pass no memory. The verdict
latency, the throughput and the migration cycle counts come from the
testbench and do not depend on memory timing.
