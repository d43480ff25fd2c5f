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
cells. The clock tree of the frozen design is in
`runs/freeze7_clock_tree.png`: the seven unit clock gates are cloned into
27 by region and fed from a spine and a tap for each region. Its scan
chains, stitched leaf by leaf along the tree, are in
`runs/freeze7_scan_chains.png`.

## Status: release 1.2, not signed off

Release 1.2 is the ECO'd design of run kit7 and its hand-off views, made
from the frozen design of run freeze7. Both are the runs of one
`make -j2 signoff JOBS=6` from a fresh clone of commit `24a418c` with an
empty `build/` (run record, Release 1.2 clean-checkout sign-off). Release
1.2 buffers every scan input, stitches the scan chains again along the
clock tree with a hold margin of their own, puts delay cells into the tree
and adds spare cells, with the RTL and the testbench unchanged. It is
**not signed off**:

- Mutants: the testbench catches 24 of 30 mutants in the draw over all
  modules against the 26 that the limits ask for, on both designs. Each of
  the seven survivors missed three further tests from the interface
  (Admission bank testbench, Surviving mutants).
- Clock network power on the workload run is 2.39 mW on freeze7 and
  2.43 mW on kit7 against the 2.0 mW target, after two attempts.
- Functional hold buffers: 1,214 (and 2 shared with scan inputs) against
  the 1,100 of freeze6 that release 1.2 asks not to exceed.

Figures come from the frozen RTL (commit `d8f3376`). Release 1.1's come
from run freeze6, whose stage inputs are as in commit `cb9780e`, and run
kit6, whose ECO stage is that of commit `60a80e4`. Release 1.2's come from
runs freeze7 and kit7, built from commit `24a418c`. Release 1.0's columns
are in the runs table (Runs, Release 1.0 figures). A row that names
another run says so.

| Target | Limit | 1.1 frozen (freeze6) | 1.1 ECO (kit6) | 1.2 frozen (freeze7) | 1.2 ECO (kit7) | Measured by |
| --- | --- | --- | --- | --- | --- | --- |
| Sustained events a cycle during a migration | 2.0 | 2.000 | same RTL | 2.000 | same RTL | bench `test=workload` |
| Migration under full uniform load | 1,000 cycles | 287 cycles | same RTL | 287 cycles | same RTL | bench `test=workload` |
| Verdict latency | 6 cycles | 5 cycles | same RTL | 5 cycles | same RTL | every bench run |
| Line and branch coverage | 90% | 99.76%, 99.66% | same RTL | 99.76%, 99.66% | same RTL | signoff coverage |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | 24 of 30 (fails), 19 of 20 | same RTL | 24 of 30 (fails), 19 of 20 | same RTL | signoff mutants |
| Instances before scan | about 48,000 | 64,894 at 8 pools (corrected estimate, see the plan, Size) |  | same synthesis |  | synthesis of freeze2 |
| Die area, outline | at most 21,600 um2, 1.4:1 | 21,222 um2, 172.368 x 123.12 um, 1.400:1 | unchanged (frozen check) | 21,222 um2, 172.368 x 123.12 um, 1.400:1 | unchanged (frozen check) | signoff goals, floorplan check |
| Utilisation at floorplan | 52% | 52.9% |  | 52.9% |  | floorplan check |
| Instances, routed |  | 68,545 | 68,816 | 65,479 (702 spare and 54 tie cells among them) | 65,745 | stage figures |
| Clock tree cells on `clk_core` (with the `clk_cfg` tree) | at most 620 (release 1.1) | 537 (554) | same tree | 549 (574) | same tree | clock figures |
| Latest `clk_core` sink at SS, on estimates after the tree | at most 300 ps (release 1.1) | 286.5 ps |  | 291.9 ps |  | clock figures |
| `clk_core` latency at SS, routed |  | 233.9 to 281.4 ps | 240.8 to 291.3 ps | 233.6 to 287.4 ps | 239.6 to 285.2 ps | own clock report |
| Sign-off setup at SS before any swap of the final stage | at least +18 ps (release 1.1) | +27.9 ps (no swap) | -6.2 ps, +9.2 ps after 3 swaps | +33.1 ps (no swap) | -6.6 ps, +7.3 ps after 22 swaps | final stage log |
| Sign-off setup and hold, every mode and corner | 0 ps | +27.9 ps (func, SS), +17.4 ps (FF) | +9.2 ps (func, SS), +6.5 ps (FF) | +33.1 ps (func, SS), +6.9 ps (FF) | +12.2 ps (func, SS), +11.4 ps (FF) | signoff slack |
| Skew within `clk_core`, SS / TT / FF | 80 ps; 70 ps at SS for release 1.1 | 47.5 / 39.0 / 36.6 ps | 50.5 / 44.0 / 41.3 ps | 53.8 / 41.1 / 37.9 ps | 45.6 / 33.9 / 31.9 ps | own clock report, both modes |
| Clock pin slew at TT | 60 ps | 54.3 ps | 50.5 ps | 56.1 ps | 57.0 ps | own clock report |
| SLVT share of instances | at most 28% | 13.0% | 13.0% | 13.8% | 13.8% | own script |
| Clock network power, workload, TT | at most 2.0 mW (release 1.1) | 2.52 mW (fails) | 2.57 mW | 2.39 mW (fails) | 2.43 mW | power ratio script's report |
| Standard-cell power at full load, SRAMs excluded | lower than release 1.0 by at least the clock saving | 10.98 mW (0.88 mW lower, clock 0.50 mW lower) | 11.24 mW (0.98 mW lower than kit4) | 10.77 mW (0.21 mW lower than freeze6) | 11.00 mW (0.24 mW lower than kit6) | own script |
| Idle to full standard-cell power, SRAMs excluded | at most 15% | 7.1% (0.774 mW idle) | 7.0% (0.791 mW idle) | 7.2% (0.777 mW idle) | 7.2% (0.790 mW idle) | own script |
| Hold buffers, shift / functional / both | at most 1,300 for shift; functional and both at most 1,100 (release 1.2) | 4,012 / 679 / 421 | | 34 / 1,214 / 2 (functional misses) | 39 / 1,469 / 2 | clock figures, hold buffers by path |
| Spare cells | about one a hundred instances (release 1.2) | none | none | 702 in 54 groups, with 54 tie cells | same cells (frozen check) | floorplan check, spare cells |
| Scan shift through every chain | all chains | all eight, 0 of 256 bits wrong | all eight, 0 of 256 bits wrong | all eight, 0 of 256 bits wrong | all eight, 0 of 256 bits wrong | own script |
| Control outputs known after reset (four-state) | none unknown | none unknown | same RTL | none unknown | same RTL | `make xcheck` |
| Static IR drop, VDD / VSS | 2.5% | 0.94% / 0.97% | 0.94% / 0.97% | 0.94% / 0.97% | 0.94% / 0.97% | signoff ir |
| Banned cells in the netlist | none | 5,201 `SDFHx1` (kit as installed) | none | 5,201 `SDFHx1` (kit as installed) | none | `make kit-banned-check` |
| ECO changes |  |  | 5,202 cells resized (5,201 banned flip-flops among them), 271 added, 0 removed, 16,730 nets rerouted |  | 5,223 cells resized (5,201 banned flip-flops and 22 setup swaps among them), 266 added, 0 removed, 13,024 nets rerouted | signoff frozen |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass, mutants and `electrical` (`port_buffers`) open | SIGNOFF OPEN: 28 checks pass, `frozen` and `electrical` among them, mutants open | SIGNOFF OPEN: 27 checks pass, `electrical` among them, mutants open | SIGNOFF OPEN: 28 checks pass, `frozen` and `electrical` among them, mutants open | `signoff run --record` |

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
  case in `tests/cases/`. `runs/signoff.csv` is recorded from freeze7 and
  kit7.

Open (each miss stands in `signoff/pending` with its figure):

- Mutants: 24 of 30 caught in the draw over all modules, against 26, after
  three further attempts on each survivor.
- Clock network power: 2.39 mW against 2.0 mW after two attempts (run
  record, Release 1.2 runs). The leaf drivers keep 1.65 mW.
- Functional hold buffers: 1,214 and 2 shared, against 1,100. The
  functional endpoints that shared a buffer with a scan input on freeze6
  now need one of their own.
- Review findings F2 (root and first spine repeater over the slew target
  on estimates, warned by the tree stage) and F3 (memory clock pins early
  on estimates) stay, after the fixes tried on t13 made the latency worse
  (Design review, Release 1.1 clock tree). The routed clock pin slew at TT
  is 56.1 ps on freeze7, against 60 ps.
- Hold at sign-off is thinner than in release 1.1: +6.9 ps at FF on the
  frozen design (freeze6 +17.4 ps) and +11.4 ps on the ECO.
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
| `make scan-link-figures RUN=run` | shift hold of every scan link before repair, by the common point of its clock paths, on the tree stage's database |
| `make banned-cells NETLIST=file` | fails on any banned cell in a netlist |
| `make pictures RUN=run` | pictures of the units with the spare cells, of the clock tree and of the scan chains |
| `make gds RUN=new ECO_FROM=run` | clock-slew ECO stage (`flow/eco.tcl`) on the routed database of `run` |
| `make model` | both Murphi models (rumur) |
| `make model-faults` | each deliberate model fault must fail |
| `make xcheck` | four-state Icarus check of the control outputs after reset |

Stages rerun when the content of their inputs changes. `build/` holds every
result and may be a link to another disk.
