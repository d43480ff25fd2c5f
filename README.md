# Admission bank

The admission bank keeps the admission state of one traffic-manager pipe:
512 queues (64 ports x 8 classes) charged against 8 shared buffer pools.
Two event lanes each take one charge or refund per cycle at 850 MHz with no
backpressure, and every charge is answered with admit or drop five cycles
after it is taken. A migration moves every queue to a new profile while
traffic runs at full rate and ends with a swap in one cycle. The block is
written in SystemVerilog and implemented flat on ASAP7 with
OpenROAD-flow-scripts and our own Tcl hooks, with ten 1R1W 128x64 register
file macros. A late kit update (x1 flip-flops, x1 clock gates and AOI and OAI
cells of seven or more inputs banned, 12% more wire capacitance on M1 to M5)
is absorbed by ECO on the frozen design's signed-off database.

![Standard cells by unit, run kit8](runs/kit8_units.png)

The picture is the routed ECO layout of run kit8, the hand-off design.
Lane 0's memories stand along the north edge and lane 1's along the south
edge, with their pin channels between the pairs. The pool file fills the
centre band, each lane's pipeline sits at the west end of its half, and the
scan engines and replay logs fill the east. The yellow marks are the 54
groups of spare cells. The clock tree of release 1.3 is in
`runs/freeze8_clock_tree.png`: the seven unit clock gates are cloned into
27 by region and fed from a spine and a tap for each region, and each leaf
and inner buffer is sized to its load. The frozen design's units and scan
chains, stitched leaf by leaf along the tree, are in
`runs/freeze8_units.png` and `runs/freeze8_scan_chains.png`.

## Status: release 1.3 handed off, not signed off; release 1.4's bench landed

Release 1.3 is the ECO'd design of run kit8 and its hand-off views, made
from the frozen design of run freeze8. Both are the runs of one
`make -j2 signoff JOBS=6` from a fresh clone of commit `faeb3d4` with an
empty `build/`, which ended in 4 h 52 min (run record, Release 1.3
clean-checkout sign-off). Release 1.3 is **not signed off**: with its
bench the sign-off's `mutants` check catches 24 of 30 mutants in the draw
over all modules, against 26, and is open on both designs. Every other
check passes, 27 on freeze8 and 28 on kit8, and kit8 meets every target
of releases 1.1 to 1.3, clock network power (1.86 mW) and functional hold
buffers (629 with the shared ones) among them.

Release 1.4 states the copy order in the interface and holds the bench to
it, with the RTL and every flow input unchanged (Design review, Release
1.4). With release 1.4's bench, `make bench` at commit `629f244` catches
27 of 30 and 19 of 20, and `mutants` passes. Release 1.4's own
clean-checkout `make signoff`, which must show SIGNOFF PASS on both
designs, has not been run yet, so no design is signed off.

Figures come from the frozen RTL (commit `d8f3376`) and from runs freeze8
and kit8 of the clean-checkout run of commit `faeb3d4`, apart from the
second mutants figure, which is release 1.4's `make bench`. Release 1.0's
to 1.2's columns are in the runs table (Runs, Release 1.0 figures to
Release 1.2 figures). A row that names another run says so.

| Target | Limit | 1.3 frozen (freeze8) | 1.3 ECO (kit8) | Measured by |
| --- | --- | --- | --- | --- |
| Sustained events a cycle during a migration | 2.0 | 2.000 | same RTL | bench `test=workload` |
| Migration under full uniform load | 1,000 cycles | 287 cycles | same RTL | bench `test=workload` |
| Verdict latency | 6 cycles | 5 cycles | same RTL | every bench run |
| Line and branch coverage | 90% | 99.76%, 99.66% | same RTL | signoff coverage |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | 24 of 30 (fails), 19 of 20; 27 of 30, 19 of 20 with release 1.4's bench | same RTL | signoff mutants |
| Instances before scan | about 48,000 | 64,894 at 8 pools (corrected estimate, see the plan, Size) | same synthesis | synthesis of freeze2 |
| Die area, outline | at most 21,600 um2, 1.4:1 | 21,222 um2, 172.368 x 123.12 um, 1.400:1 | unchanged (frozen check) | signoff goals, floorplan check |
| Utilisation at floorplan | 52% | 52.9% |  | floorplan check |
| Instances, routed |  | 64,630 (702 spare and 54 tie cells among them) | 64,988 | stage figures |
| Clock tree cells on `clk_core` (with the `clk_cfg` tree) | at most 620 (release 1.1) | 534 (559) | same tree | clock figures |
| Latest `clk_core` sink at SS, on estimates after the tree | at most 300 ps (release 1.1) | 280.6 ps |  | clock figures |
| `clk_core` latency at SS, routed |  | 229.7 to 270.2 ps | 235.6 to 279.5 ps | own clock report |
| Sign-off setup at SS before any swap of the final stage | at least +18 ps (release 1.1) | +42.7 ps (no swap) | -3.0 ps, +19.0 ps after 70 swaps | final stage log |
| Sign-off setup and hold, every mode and corner | 0 ps | +42.7 ps (func, SS), +10.8 ps (FF) | +19.0 ps (func, SS), +10.7 ps (FF) | signoff slack |
| Skew within `clk_core`, SS / TT / FF | 80 ps; 70 ps at SS for release 1.1 | 40.5 / 29.5 / 29.4 ps | 43.9 / 31.0 / 29.7 ps | own clock report, both modes |
| Clock pin slew at TT | 60 ps | 49.9 ps | 59.3 ps | own clock report |
| SLVT share of instances | at most 28% | 13.6% | 13.7% | own script |
| Clock network power, workload, TT | at most 2.0 mW (release 1.1) | 1.81 mW | 1.86 mW | power ratio script's report |
| Standard-cell power at full load, SRAMs excluded | lower than release 1.0 by at least the clock saving | 10.13 mW (0.64 mW lower than freeze7) | 10.39 mW (0.61 mW lower than kit7) | own script |
| Idle to full standard-cell power, SRAMs excluded | at most 15% | 6.4% (0.651 mW idle) | 6.4% (0.668 mW idle) | own script |
| Hold buffers, shift / functional / both | at most 1,300 for shift; functional and both at most 1,100 (release 1.2) | 31 / 363 / 2 | 34 / 625 / 4 | clock figures, hold buffers by path |
| Spare cells | about one a hundred instances (release 1.2) | 702 in 54 groups, with 54 tie cells | same cells (frozen check) | floorplan check, spare cells |
| Scan shift through every chain | all chains | all eight, 0 of 256 bits wrong | all eight, 0 of 256 bits wrong | own script |
| Control outputs known after reset (four-state) | none unknown | none unknown | same RTL | `make xcheck` |
| Static IR drop, VDD / VSS | 2.5% | 0.93% / 0.97% | 0.93% / 0.97% | signoff ir |
| Banned cells in the netlist | none | 5,201 `SDFHx1` (kit as installed) | none | `make kit-banned-check` |
| ECO changes |  |  | 5,272 cells resized (5,201 banned flip-flops and 70 setup swaps among them), 358 added, 0 removed, 13,161 nets rerouted | signoff frozen |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, `electrical` among them, mutants open | SIGNOFF OPEN: 28 checks pass, `frozen` and `electrical` among them, mutants open | `signoff run --record` |

Flat timing across a hierarchy does not apply: the bank is a single flat
level.

SRAM-based estimates. The memory has a typical-only timing view, which the
sign-off derates by 10% at every corner, so every figure that includes a
memory path is an estimate, and so are the clock tree's latency and skew,
which count each memory clock pin at 25 fF. The IR analysis takes each
memory at 2 mW, and power counts the memory only as its Liberty view states.

## RTL freeze

The RTL is frozen at commit `d8f3376` (rtl/ and the memory model in sim/).
A later RTL change needs a reason from a report, a review finding or a
failing test, named in its commit. The kit update needs no RTL or test
change. Revision 2 (the `TIMEOUT` 0 rule and the new `ID`) is made as
patches in `eco/`, which `make fix-sources` applies to a copy under
`build/fix`; the frozen RTL and bench stay as they are.

## What is closed and what is open

Closed:

- Specification (Admission bank interface, Admission bank plan), review
  table (Design review, with the later changes, the release 1.1 clock tree
  and release 1.2) and integration notes.
- Murphi models of the migration protocol and of one lane's pipeline, each
  with deliberate faults that they catch (Migration protocol models).
- The clock tree by region (plan, Clock tree), chosen over twelve trials on
  freeze4's placement (run record, Clock tree trials).
- Release 1.2's changes, judged at the tree stage and global route on
  freeze6's placement before the full run (run record, Release 1.2 trials):
  - every `scan_in` port has a buffer of its own, and the frozen design
    passes `electrical` (finding H1);
  - the chains are stitched again along the tree and the scan inputs are
    repaired at a hold margin of 12 ps: 34 shift hold buffers on freeze7
    against 4,012 on freeze6 (H2, plan, Scan chains);
  - 702 spare cells in 54 groups, fixed, tied, off the chains, for a
    metal-only fix after hand-off (H4, plan, Spare cells);
  - the final stage's key digests the extraction rules' content (H5);
  - the ECO repairs hold once more on the legal placement (H6);
  - review findings F1 (clone enables repaired in the tree stage) and F4
    (emptied leaves removed).
- `make signoff` from a fresh clone with an empty `build/`, at the release
  commit: release 1.2 in 3 h 57 min, release 1.3 in 4 h 52 min (run
  records, Release 1.2 and Release 1.3 clean-checkout sign-off). The
  second build of freeze8 repeats the first to the byte.
- Our own scripts run in `make signoff` on both runs, each with a failing
  case in `tests/cases/`, followed by the run record's figures (clock,
  tree driver and hold figures). `runs/signoff.csv` is recorded from
  freeze8 and kit8.
- Release 1.3's changes, judged on freeze7's placement before the full
  run (run record, Release 1.3 trials) and built in freeze8 and kit8:
  - leaf and inner tree buffers sized to their load, and each master swap
    estimated again: clock network power 1.81 mW on freeze8 and 1.86 mW
    on kit8, against 2.39 and 2.43 mW on release 1.2 (finding J1);
  - functional hold repaired at 15 ps, derived from freeze7's fall to the
    extracted layout, with the kit's delay cells: 363 functional and 2
    shared hold buffers on freeze8 and 625 and 4 on kit8, against 1,214
    and 2 on freeze7 (J2, plan, Hold margin);
  - every miss that the README lists has its pending row (J3); the
    clock power and hold buffer rows are removed, since kit8 meets both.
- Release 1.4's specification and bench (Design review, Release 1.4, K1
  to K4): the interface states the copy order and the register access
  edges, read against the RTL by a reviewer who wrote none of it; the
  model follows the order, and new rounds of `registers` and `replay`
  written from the text catch mutants 4, 20 and 27. Mutants 27 of 30 and
  19 of 20, and the `mutants` pending row is removed.

Open:

- Release 1.4's clean-checkout `make signoff` (K5), which must give
  SIGNOFF PASS on `admission_bank` and `admission_bank_eco`. Until it runs,
  the recorded sign-offs are release 1.3's, OPEN on mutants.
- Revision 2, the metal-only fix of the `TIMEOUT` 0 rule with the spare
  cells: only the RTL and bench patches in `eco/` exist, with the patched
  bench passing on the patched RTL and each new case failing on the
  unpatched RTL (`make fix-bench-quick`). The interface and integration
  notes state both revisions, and the plan's Revision 2 section gives a
  mapping onto 22 spare cells found on kit8's database, not yet reviewed,
  routed or timed. The layout ECO script, its sign-off level and its
  record are not started.

Weaknesses and watch items, not misses:

- Clock pin slew at TT on kit8 is 59.3 ps against 60 ps, at one flop of
  lane 0's scan engine. The leaf drivers are sized on the installed
  capacitance, and the ECO does not size the tree (run record, Release
  1.3 clean-checkout sign-off).
- The kit ECO's hold repair runs on placement estimates and adds buffers
  that the extracted layout does not need (225 of kit8's 267), and it puts
  a port buffer ahead of each of 84 input port delay cells.
- The functional hold repair at global route still uses `BUFx2`, because
  ORFS sets the don't-use list again there. The 15 ps functional margin
  rests on freeze7's figures.
- Review findings F2 (root and first spine repeater over the slew target
  on estimates, warned by the tree stage) and F3 (memory clock pins early
  on estimates) stay (Design review, Release 1.1 clock tree, J4).
- The kit update's runs freeze4 and kit4 were not rebuilt; their figures
  are release 1.0's records.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts at `$FLOW_HOME` with
its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 and, outside CI, rumur for the protocol models.

## Test command

```
make ci
```

It runs `signoff run signoff/admission_bank.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement, `signoff run --early` on the placed
database, the failing case of the register renaming after synthesis, the
floorplan and scan check (and its failing case), and the four-state check.
`.ci/run` calls it.

## Other targets

| Target | What it does |
| --- | --- |
| `make synth floorplan place` | front end, in `build/flow/$(RUN)` (default `base`) |
| `make cts route final gds views` | back end and hand-off views of `$(RUN)` |
| `make frozen` | the frozen design to GDS and views, in `build/flow/frozen` |
| `make kit-platform` | the kit update's variant platform, in `build/kit_update` |
| `make kit` | the kit-update ECO on the frozen design's final database, to GDS and views, in `build/flow/kit` |
| `make signoff` | both of the above, the full `signoff run` with `--record` on each, and our own scripts with their failing cases (hours; outside CI); with `-j2` the frozen design's sign-off runs beside the ECO |
| `make clock-figures RUN=run STAGE=cts\|grt\|final\|power\|cts_power` | clock tree cells by role, latency per subtree, clock and data parts of the 20 worst setup paths, hold buffers by path, and clock power by role (`power` reads the power ratio script's activity, `cts_power` judges the tree stage on estimates) |
| `make tree-driver-figures RUN=run STAGE=cts\|final` | every leaf and inner buffer of the `clk_core` tree with its sinks, load, slew and delay at SS and TT, power on the workload activity, and the smallest size within the leaf slew target |
| `make hold-figures RUN=run` | functional hold fall from the tree stage and global route to the extracted layout, and the functional hold buffers by the common point of their clock paths; with `KIT_FROM=run`, the cause of each hold buffer that the ECO added |
| `make scan-link-figures RUN=run` | shift hold of every scan link before repair, by the common point of its clock paths, on the tree stage's database |
| `make banned-cells NETLIST=file` | fails on any banned cell in a netlist |
| `make pictures RUN=run` | pictures of the units with the spare cells, of the clock tree and of the scan chains |
| `make gds RUN=new ECO_FROM=run` | clock-slew ECO stage (`flow/eco.tcl`) on the routed database of `run` |
| `make model` | both Murphi models (rumur) |
| `make model-faults` | each deliberate model fault must fail |
| `make xcheck` | four-state Icarus check of the control outputs after reset |
| `make fix-sources` | revision 2's RTL and bench: the patches in `eco/` applied to a copy in `build/fix/src` |
| `make fix-bench-quick` | the patched bench's twelve runs on the patched RTL, in `build/fix/bench` |

Stages rerun when the content of their inputs changes. `build/` holds every
result and may be a link to another disk.
