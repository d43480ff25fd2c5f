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

![Standard cells by unit, run kit7](runs/kit7_units.png)

The picture is the routed ECO layout of run kit7. Lane 0's memories stand
along the north edge and lane 1's along the south edge, with their pin
channels between the pairs. The pool file fills the centre band, each
lane's pipeline sits at the west end of its half, and the scan engines and
replay logs fill the east. The yellow marks are the 54 groups of spare
cells. The clock tree of release 1.3's frozen design is in
`runs/freeze8_clock_tree.png`: the seven unit clock gates are cloned into
27 by region and fed from a spine and a tap for each region, and each
leaf and inner buffer is sized to its load. Its units and scan chains,
stitched leaf by leaf along the tree, are in `runs/freeze8_units.png` and
`runs/freeze8_scan_chains.png`.

## Status: release 1.2, not signed off; release 1.3 half built

Release 1.2 is the ECO'd design of run kit7 and its hand-off views, made
from the frozen design of run freeze7. Both are the runs of one
`make -j2 signoff JOBS=6` from a fresh clone of commit `24a418c` with an
empty `build/` (run record, Release 1.2 clean-checkout sign-off). It is
**not signed off**: the testbench catches 24 of 30 mutants in the draw
over all modules against the 26 that the limits ask for, and clock
network power (2.39 mW on freeze7, 2.43 mW on kit7, against 2.0 mW) and
functional hold buffers (1,214 and 2 shared against 1,100) miss their
targets.

Release 1.3 changes the clock tree stage and the hold repairs alone, with
the RTL and the testbench unchanged (commit `803101f`). Leaf and inner
tree buffers are sized to their load, and hold is repaired with delay
cells at a functional margin of 15 ps (plan, Clock tree and Hold margin).
Its frozen design, run freeze8, is the frozen half of a
`make -j2 signoff JOBS=6` from a fresh clone of `803101f` with an empty
`build/`. On freeze8 the clock network power is 1.81 mW and the
functional hold buffers are 363 and 2 shared, so both release 1.2 misses
are met on the frozen design, and its sign-off is OPEN with mutants the
only open check. The ECO half of that run (kit8) was stopped unfinished at
the end of the working period, since the host ran its stages up to 87%
slower than in release 1.2, so release 1.3 has no ECO design, no hand-off
views and no clean-checkout record yet (run record, Release 1.3 runs).
Release 1.2's views remain the hand-off.

Figures come from the frozen RTL (commit `d8f3376`). Release 1.2's come
from runs freeze7 and kit7, built from commit `24a418c`. Release 1.3's
frozen column comes from run freeze8, built from commit `803101f`, and its
ECO column is empty. Release 1.0's and 1.1's columns are in the runs table
(Runs, Release 1.0 figures and Release 1.1 figures). A row that names
another run says so.

| Target | Limit | 1.2 frozen (freeze7) | 1.2 ECO (kit7) | 1.3 frozen (freeze8) | 1.3 ECO (kit8) | Measured by |
| --- | --- | --- | --- | --- | --- | --- |
| Sustained events a cycle during a migration | 2.0 | 2.000 | same RTL | 2.000 | same RTL | bench `test=workload` |
| Migration under full uniform load | 1,000 cycles | 287 cycles | same RTL | 287 cycles | same RTL | bench `test=workload` |
| Verdict latency | 6 cycles | 5 cycles | same RTL | 5 cycles | same RTL | every bench run |
| Line and branch coverage | 90% | 99.76%, 99.66% | same RTL | 99.76%, 99.66% | same RTL | signoff coverage |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | 24 of 30 (fails), 19 of 20 | same RTL | 24 of 30 (fails), 19 of 20 | same RTL | signoff mutants |
| Instances before scan | about 48,000 | 64,894 at 8 pools (corrected estimate, see the plan, Size) |  | same synthesis |  | synthesis of freeze2 |
| Die area, outline | at most 21,600 um2, 1.4:1 | 21,222 um2, 172.368 x 123.12 um, 1.400:1 | unchanged (frozen check) | 21,222 um2, 172.368 x 123.12 um, 1.400:1 | not built | signoff goals, floorplan check |
| Utilisation at floorplan | 52% | 52.9% |  | 52.9% |  | floorplan check |
| Instances, routed |  | 65,479 (702 spare and 54 tie cells among them) | 65,745 | 64,630 (702 spare and 54 tie cells among them) | not built | stage figures |
| Clock tree cells on `clk_core` (with the `clk_cfg` tree) | at most 620 (release 1.1) | 549 (574) | same tree | 534 (559) | not built | clock figures |
| Latest `clk_core` sink at SS, on estimates after the tree | at most 300 ps (release 1.1) | 291.9 ps |  | 280.6 ps |  | clock figures |
| `clk_core` latency at SS, routed |  | 233.6 to 287.4 ps | 239.6 to 285.2 ps | 229.7 to 270.2 ps | not built | own clock report |
| Sign-off setup at SS before any swap of the final stage | at least +18 ps (release 1.1) | +33.1 ps (no swap) | -6.6 ps, +7.3 ps after 22 swaps | +42.7 ps (no swap) | not built | final stage log |
| Sign-off setup and hold, every mode and corner | 0 ps | +33.1 ps (func, SS), +6.9 ps (FF) | +12.2 ps (func, SS), +11.4 ps (FF) | +42.7 ps (func, SS), +10.8 ps (FF) | not built | signoff slack |
| Skew within `clk_core`, SS / TT / FF | 80 ps; 70 ps at SS for release 1.1 | 53.8 / 41.1 / 37.9 ps | 45.6 / 33.9 / 31.9 ps | 40.5 / 29.5 / 29.4 ps | not built | own clock report, both modes |
| Clock pin slew at TT | 60 ps | 56.1 ps | 57.0 ps | 49.9 ps | not built | own clock report |
| SLVT share of instances | at most 28% | 13.8% | 13.8% | 13.6% | not built | own script |
| Clock network power, workload, TT | at most 2.0 mW (release 1.1) | 2.39 mW (fails) | 2.43 mW (fails) | 1.81 mW | not built | power ratio script's report |
| Standard-cell power at full load, SRAMs excluded | lower than release 1.0 by at least the clock saving | 10.77 mW (0.21 mW lower than freeze6) | 11.00 mW (0.24 mW lower than kit6) | 10.13 mW (0.64 mW lower than freeze7) | not built | own script |
| Idle to full standard-cell power, SRAMs excluded | at most 15% | 7.2% (0.777 mW idle) | 7.2% (0.790 mW idle) | 6.4% (0.651 mW idle) | not built | own script |
| Hold buffers, shift / functional / both | at most 1,300 for shift; functional and both at most 1,100 (release 1.2) | 34 / 1,214 / 2 (functional misses) | 39 / 1,469 / 2 | 31 / 363 / 2 | not built | clock figures, hold buffers by path |
| Spare cells | about one a hundred instances (release 1.2) | 702 in 54 groups, with 54 tie cells | same cells (frozen check) | 702 in 54 groups, with 54 tie cells | not built | floorplan check, spare cells |
| Scan shift through every chain | all chains | all eight, 0 of 256 bits wrong | all eight, 0 of 256 bits wrong | all eight, 0 of 256 bits wrong | not built | own script |
| Control outputs known after reset (four-state) | none unknown | none unknown | same RTL | none unknown | same RTL | `make xcheck` |
| Static IR drop, VDD / VSS | 2.5% | 0.94% / 0.97% | 0.94% / 0.97% | 0.93% / 0.97% | not built | signoff ir |
| Banned cells in the netlist | none | 5,201 `SDFHx1` (kit as installed) | none | not run | not built | `make kit-banned-check` |
| ECO changes |  |  | 5,223 cells resized (5,201 banned flip-flops and 22 setup swaps among them), 266 added, 0 removed, 13,024 nets rerouted |  | not built | signoff frozen |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, `electrical` among them, mutants open | SIGNOFF OPEN: 28 checks pass, `frozen` and `electrical` among them, mutants open | SIGNOFF OPEN: 27 checks pass, `electrical` among them, mutants open | not built | `signoff run --record` |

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
change, so `eco/` holds no patch.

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
  commit, in 3 h 57 min (run record, Release 1.2 clean-checkout sign-off).
- Our own scripts run in `make signoff` on both runs, each with a failing
  case in `tests/cases/`, followed by the run record's figures (clock,
  tree driver and hold figures). `runs/signoff.csv` is recorded from
  freeze7 and kit7.
- Release 1.3's changes on the frozen design, judged on freeze7's
  placement before the full run (run record, Release 1.3 trials) and
  built in freeze8:
  - leaf and inner tree buffers sized to their load, and each master swap
    estimated again: clock network power 1.81 mW against 2.39 mW, skew at
    SS 40.5 ps against 53.8 ps, latest sink 280.6 ps against 291.9 ps
    (finding J1);
  - functional hold repaired at 15 ps, derived from freeze7's fall to the
    extracted layout, with the kit's delay cells: 363 functional and 2
    shared hold buffers against 1,214 and 2, hold at sign-off +10.8 ps
    against +6.9 ps (J2, plan, Hold margin);
  - every miss that the README lists has its pending row (J3).

Open (each miss stands in `signoff/pending` with its figure):

- Mutants: 24 of 30 caught in the draw over all modules, against 26, after
  three further attempts on each survivor.
- Clock network power and functional hold buffers: met on freeze8, missed
  on release 1.2 (freeze7 and kit7). Release 1.3's ECO (kit8) is not built,
  so the rows stay until it is measured. kit7 carried 0.04 mW more clock
  power than freeze7 and 260 more hold buffers, 208 of them from the ECO's
  own placement estimates (plan, Hold margin).
- The clean-checkout `make signoff` of release 1.3: its frozen half built
  and signed off OPEN with mutants alone open, its ECO half was stopped
  unfinished. Two of our scripts of the release commit failed on freeze8,
  because they took only `BUF` cells for hold buffers and freeze8's are
  `HB4xp67`: `make hold-figures`, run by hand, stopped at its first hold
  buffer, and the run's failing case of the scan link figures stopped on
  a link through a delay cell before the damage it looks for. The
  scripts now take the delay cells (commit `786b00b`), and with them the
  hold figures, the scan link figures and that failing case pass on
  freeze8.

Watch items, not misses:

- Review findings F2 (root and first spine repeater over the slew target
  on estimates, warned by the tree stage) and F3 (memory clock pins early
  on estimates) stay (Design review, Release 1.1 clock tree, J4). The
  routed clock pin slew at TT is 49.9 ps on freeze8, against 60 ps.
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

Stages rerun when the content of their inputs changes. `build/` holds every
result and may be a link to another disk.
