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

![Standard cells by unit, run kit6](runs/kit6_units.png)

The picture is the routed ECO layout of run kit6. Lane 0's memories stand
along the north edge and lane 1's along the south edge, with their pin
channels between the pairs. The pool file fills the centre band, each
lane's pipeline sits at the west end of its half, and the scan engines and
replay logs fill the east. The clock tree of the frozen design is in
`runs/freeze6_clock_tree.png`: the seven unit clock gates are cloned into
27 by region and fed from a spine and a tap for each region.

## Status: release 1.1, not signed off

Release 1.1 is the ECO'd design of run kit6 and its hand-off views, made
from the frozen design of run freeze6. It replaces release 1.0's clock tree
and recovers setup margin, with the RTL and the testbench unchanged. It is
**not signed off**:

- Mutants: the testbench catches 24 of 30 mutants in the draw over all
  modules against the 26 that the limits ask for, on both designs. Each of
  the seven survivors missed three further tests from the interface
  (Admission bank testbench, Surviving mutants).
- The frozen design fails the sign-off's `port_buffers` item: `scan_in[5]`
  feeds its chain's first flip-flop with no buffer between. The ECO buffers
  every such input port, so the hand-off design passes it.
- Clock network power on the workload run is 2.52 mW against the 2.0 mW
  target of release 1.1 (3.01 mW in release 1.0).
- `make signoff` has not been run from an empty `build/` for release 1.1
  (see below).

Figures come from the frozen RTL (commit `d8f3376`). Release 1.0's come from
runs freeze4 and kit4, whose stage inputs are as in commit `f92db20`.
Release 1.1's come from run freeze6, whose stage inputs are as in commit
`cb9780e`, and run kit6, whose ECO stage is that of commit `60a80e4`. A row
that names another run says so.

| Target | Limit | 1.0 frozen (freeze4) | 1.0 ECO (kit4) | 1.1 frozen (freeze6) | 1.1 ECO (kit6) | Measured by |
| --- | --- | --- | --- | --- | --- | --- |
| Sustained events a cycle during a migration | 2.0 | 2.000 | same RTL | 2.000 | same RTL | bench `test=workload` |
| Migration under full uniform load | 1,000 cycles | 287 cycles | same RTL | 287 cycles | same RTL | bench `test=workload` |
| Verdict latency | 6 cycles | 5 cycles | same RTL | 5 cycles | same RTL | every bench run |
| Line and branch coverage | 90% | 99.76%, 99.66% | same RTL | 99.76%, 99.66% | same RTL | signoff coverage |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | 24 of 30 (fails), 19 of 20 | same RTL | 24 of 30 (fails), 19 of 20 | same RTL | signoff mutants |
| Instances before scan | about 48,000 | 64,894 at 8 pools (corrected estimate, see the plan, Size) | | same synthesis | | synthesis of freeze2 |
| Die area, outline | at most 21,600 um2, 1.4:1 | 21,222 um2, 172.368 x 123.12 um, 1.400:1 | unchanged (frozen check) | unchanged | unchanged (frozen check) | signoff goals, floorplan check |
| Utilisation at floorplan | 52% | 52.9% | | 52.9% | | floorplan check |
| Instances, routed | | 70,690 | 71,199 | 68,545 | 68,816 | stage figures |
| Clock tree cells on `clk_core` (with the `clk_cfg` tree) | at most 620 (release 1.1) | 1,214 (1,231) | same tree | 537 (554) | same tree | clock figures |
| Latest `clk_core` sink at SS, on estimates after the tree | at most 300 ps (release 1.1) | 403.4 ps | | 286.5 ps | | clock figures |
| `clk_core` latency at SS, routed | | 336.2 to 394.2 ps | | 233.9 to 281.4 ps | 240.8 to 291.3 ps | own clock report |
| Sign-off setup at SS before any swap of the final stage | at least +18 ps (release 1.1) | -6.8 ps | | +27.9 ps (no swap) | -6.2 ps, +9.2 ps after 3 swaps | final stage log |
| Sign-off setup and hold, every mode and corner | 0 ps | +5.5 ps (func, SS), +16.4 ps (FF) | +5.9 ps (func, SS), +9.6 ps (FF) | +27.9 ps (func, SS), +17.4 ps (FF) | +9.2 ps (func, SS), +6.5 ps (FF) | signoff slack |
| Skew within `clk_core`, SS / TT / FF | 80 ps; 70 ps at SS for release 1.1 | 58.0 / 42.4 / 37.9 ps | 61.5 / 46.4 / 40.9 ps | 47.5 / 39.0 / 36.6 ps | 50.5 / 44.0 / 41.3 ps | own clock report, both modes |
| Clock pin slew at TT | 60 ps | 44.6 ps | 47.0 ps | 54.3 ps | 50.5 ps | own clock report |
| SLVT share of instances | at most 28% | 12.1% | 12.9% | 13.0% | 13.0% | own script |
| Clock network power, workload, TT | at most 2.0 mW (release 1.1) | 3.01 mW | | 2.52 mW (fails) | 2.57 mW | power ratio script's report |
| Standard-cell power at full load, SRAMs excluded | lower than release 1.0 by at least the clock saving | 11.86 mW | 12.22 mW | 10.98 mW (0.88 mW lower, clock 0.50 mW lower) | 11.24 mW (0.98 mW lower than kit4) | own script |
| Idle to full standard-cell power, SRAMs excluded | at most 15% | 5.2% (0.616 mW idle) | 5.2% (0.638 mW idle) | 7.1% (0.774 mW idle) | 7.0% (0.791 mW idle) | own script |
| Scan shift through every chain | all chains | all eight, 0 of 256 bits wrong | all eight, 0 of 256 bits wrong | all eight, 0 of 256 bits wrong | all eight, 0 of 256 bits wrong | own script |
| Control outputs known after reset (four-state) | none unknown | none unknown | same RTL | none unknown | same RTL | `make xcheck` |
| Static IR drop, VDD / VSS | 2.5% | 0.94% / 0.97% | 0.94% / 0.97% | 0.94% / 0.97% | 0.94% / 0.97% | signoff ir |
| Banned cells in the netlist | none | 5,201 `SDFHx1` (kit as installed) | none | 5,201 `SDFHx1` (kit as installed) | none | `make kit-banned-check` |
| ECO changes | | | 5,765 cells resized (5,201 banned flip-flops among them), 153 added, 0 removed, 17,810 nets rerouted | | 5,202 cells resized (5,201 banned flip-flops among them), 271 added, 0 removed, 16,730 nets rerouted | signoff frozen |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, mutants open | SIGNOFF OPEN: 28 checks pass, `frozen` among them, mutants open | SIGNOFF OPEN: 26 checks pass, mutants and `electrical` (`port_buffers`) open | SIGNOFF OPEN: 28 checks pass, `frozen` and `electrical` among them, mutants open | `signoff run --record` |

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
  table (Design review, with the later changes and the release 1.1 clock
  tree) and integration notes.
- Murphi models of the migration protocol and of one lane's pipeline, each
  with deliberate faults that they catch (Migration protocol models).
- Release 1.0's clock tree and setup loss measured on freeze4, rebuilt from
  its commit (run record, Release 1.0 clock tree and setup loss).
- The clock tree by region (plan, Clock tree), chosen over twelve trials on
  freeze4's placement (run record, Clock tree trials): 537 cells on
  `clk_core`, the latest sink at 286.5 ps at SS after the tree, 47.5 ps of
  skew routed.
- Setup margin: the frozen design of run freeze6 keeps +27.9 ps at SS with
  no swap in its final stage (run record, Release 1.1 frozen design).
- The kit-update ECO (run kit6) on freeze6's final database, which now also
  buffers any input port that meets logic directly.
- Our own scripts run in `make signoff` on both runs, each with a failing
  case in `tests/cases/`. `runs/signoff.csv` is recorded from freeze6 and
  kit6.

Open (each miss stands in `signoff/pending` with its figure):

- Mutants: 24 of 30 caught in the draw over all modules, against 26, after
  three further attempts on each survivor.
- `port_buffers` on the frozen design (freeze6): `scan_in[5]` has no buffer
  before its chain's first flip-flop. Release 1.0 had a hold buffer on every
  scan input. Scan stitching does not yet buffer scan inputs as it does
  scan outputs, and the next frozen run needs that change.
- Clock network power: 2.52 mW against 2.0 mW, after one full attempt.
- Review findings F1 to F4 of the new tree (Design review, Release 1.1
  clock tree): the enable nets of the clones are unbuffered until global
  route, the root and first spine repeater miss the slew target on
  estimates, eight memory clock pins are 10 to 22 ps early on estimates,
  and one emptied leaf buffer stays clocked. None breaks a limit on the
  routed runs, and each is for the next change to the tree stage.
- `make signoff` has not been run from an empty `build/` for release 1.1.
  A clean run of release 1.0 took 7 h 9 min at 8 threads, longer than a
  working session here. Release 1.1's runs were made by the same make
  targets, stage by stage, and `make -j2 signoff` then ran on them with
  `build/flow/frozen` and `build/flow/kit` linked to freeze6 and kit6 and
  every stage up to date by its content key. `make -j2 signoff` runs the
  frozen design's sign-off beside the ECO.
- The ECO run kit4 was not rebuilt for measurement: its rebuild was stopped
  to keep memory for freeze6's routing. Its figures in the table are
  release 1.0's records.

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
| `make clock-figures RUN=run STAGE=cts\|grt\|final\|power` | clock tree cells by role, latency per subtree, clock and data parts of the 20 worst setup paths, hold buffers by path, and clock power by role (`power` reads the power ratio script's activity) |
| `make banned-cells NETLIST=file` | fails on any banned cell in a netlist |
| `make pictures RUN=run` | pictures of the units and of the clock tree |
| `make gds RUN=new ECO_FROM=run` | clock-slew ECO stage (`flow/eco.tcl`) on the routed database of `run` |
| `make model` | both Murphi models (rumur) |
| `make model-faults` | each deliberate model fault must fail |
| `make xcheck` | four-state Icarus check of the control outputs after reset |

Stages rerun when the content of their inputs changes. `build/` holds every
result and may be a link to another disk.
