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

![Standard cells by unit, runs kit9 and kit10](runs/kit9_units.png)

The picture is the routed ECO layout of run kit10, the hand-off design of
release 1.6. It was drawn from run kit9 of release 1.5; drawn from kit10 it
is byte for byte the same, since the leakage recovery changes only cell
flavours. Lane 0's memories stand along the north edge and lane 1's
along the south edge, with their pin channels between the pairs. The pool
file fills the centre band, each lane's pipeline sits at the west end of
its half, and the scan engines and replay logs fill the east. The yellow
marks are the 54 groups of spare cells. The frozen design's units, clock
tree and scan chains are in `runs/freeze9_units.png`,
`runs/freeze9_clock_tree.png` and `runs/freeze9_scan_chains.png`.

## Status: release 1.6 (revision 2), both designs SIGNOFF PASS, idle power ratio met on the hand-off design only

Release 1.6 keeps release 1.5's RTL freeze (commit `9107c1e`, with the
simulation-only check of `81c9ac2`) and frozen design, and adds a leakage
recovery to the kit-update ECO for the idle power limit at SS. Revision 2
carries two rules (`TIMEOUT` 0 turns the timeout off, `ID` bits 15:8 read
0x02) and two mends of the migration: a steady flow on one queue no longer
starves the copy, and a core reset no longer changes the status word
without a flip (Design review, Release 1.5). The frozen design is run
freeze9: the flow's routed run (folder `frozen_base`) and a clock-slew ECO
on it (folder `frozen`), which splits three clock nets whose pins exceeded
60 ps at TT. The hand-off design is run kit10, the kit-update ECO on
freeze9, whose final stage now gives cells with setup slack their slower
twin (SLVT to LVT, LVT to RVT).

Both designs were built from nothing in one fresh clone and pass the
sign-off command: `SIGNOFF PASS admission_bank: 28 passed` on freeze9 and
`SIGNOFF PASS admission_bank_eco: 29 passed` on kit10. The idle-to-full
standard-cell power ratio at SS is 14.1% on kit10 against 15%. Release
1.6 is still **not signed off in full**: two of the project's own targets
stand in `signoff/pending`. The frozen design keeps its 17.4% ratio, since
the kit update's rules leave its scripts as they are, and the setup
margin before the final stage's swaps misses the plan's +18 ps on both
designs.

Figures come from runs freeze9 and kit10 of the clean-checkout run (run
record, Release 1.6 runs). Every stage of both designs was built in that
clone; the frozen design at `c35e81e` and the ECO at `c2db2bc`, whose
frozen-design inputs are the same, and the sign-offs at `c5688f2`
(freeze9) and `c2db2bc` (kit10). Later commits change documents and run
records only. freeze9 came out identical to release 1.5's (same figures,
byte-identical netlist). Release 1.5's kit9 stays as a column for
comparison, and the columns of releases 1.0 to 1.3 are in the runs table
(Runs). The IR drop and the idle-to-full power ratio are judged at SS,
0.63 V, 100 C, as the requirements set every target, and the workload run
is the plan's full uniform load. The clock pin slew and clock network
power rows are the project's own targets at TT.

| Target | Limit | 1.5 and 1.6 frozen (freeze9) | 1.5 ECO (kit9) | 1.6 ECO (kit10) | Measured by |
| --- | --- | --- | --- | --- | --- |
| Sustained events a cycle during a migration | 2.0 | 2.000 | same RTL | same RTL | bench `test=workload` |
| Migration under full uniform load | 1,000 cycles | 385 cycles (seed 1; 374 to 416 over seeds 1 to 6) | same RTL | same RTL | bench `test=workload` |
| Steady flow on one queue, three events every six or seven cycles | a swap (review case of a steady flow) | swap after 266 to 271 cycles in all 13 phases | same RTL | same RTL | bench `test=starve` |
| Verdict latency | 6 cycles | 5 cycles | same RTL | same RTL | every bench run |
| Line and branch coverage | 90% | 99.76%, 99.66% | same RTL | same RTL | signoff coverage |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | same RTL | same RTL | signoff mutants |
| Instances before scan | about 48,000 | 63,780 cells synthesised | same synthesis | same synthesis | signoff size |
| Die area, outline | at most 21,600 um2, 1.4:1 | 21,222 um2, 172.368 x 123.12 um, 1.400:1 | unchanged (frozen check) | unchanged (frozen check) | signoff goals, floorplan check |
| Utilisation at floorplan | 52% | 52.2% |  |  | floorplan check |
| Instances, routed |  | 63,637 (702 spare and 54 tie cells among them) | 64,099 | 64,099 | stage figures |
| Clock tree cells on `clk_core` (with the `clk_cfg` tree) | at most 620 (release 1.1) | 453 (471) | same tree | same tree | clock figures |
| Latest `clk_core` sink at SS, on estimates after the tree | at most 300 ps (release 1.1) | 282.9 ps |  |  | clock figures |
| `clk_core` latency at SS, routed |  | 235.0 to 278.1 ps | 239.9 to 283.5 ps | 239.8 to 283.3 ps | own clock report |
| Sign-off setup at SS before any swap of the final stage | at least +18 ps (release 1.1) | +0.4 ps routed before the clock-slew ECO, -1.7 ps after it (misses) | -25.7 ps routed, +5.0 ps after 112 cell and 6 flip-flop swaps | -25.9 ps routed after the leakage recovery (-25.7 ps before it), +5.0 ps after 112 cell and 6 flip-flop swaps | final stage log |
| Sign-off setup and hold, every mode and corner | 0 ps | +7.1 ps (func, SS), +8.8 ps (hold) | +5.0 ps (func, SS), +5.5 ps (hold) | +5.0 ps (func, SS), +9.9 ps (hold) | signoff slack |
| Skew within `clk_core`, SS / TT / FF | 80 ps; 70 ps at SS for release 1.1 | 43.1 / 27.7 / 28.8 ps | 43.6 / 29.1 / 33.5 ps | 43.5 / 29.0 / 33.5 ps | own clock report, both modes |
| Clock pin slew at TT | 60 ps | 56.7 ps (64.4 ps before the clock-slew ECO) | 59.5 ps | 59.3 ps | own clock report, signoff clocks |
| SLVT share of instances | at most 28% | 16.6% | 16.7% | 11.4% | own script |
| Clock network power, full uniform load, TT | at most 2.0 mW (release 1.1) | 1.93 mW | 1.98 mW | 1.97 mW | clock figures, power stage |
| Standard-cell power at full uniform load, SRAMs excluded, SS |  | 10.05 mW | 10.32 mW | 9.68 mW | power ratio script |
| Idle to full standard-cell power, SRAMs excluded, SS | at most 15% | 17.4% (1.752 mW idle), misses | 17.4% (1.797 mW idle), misses | 14.1% (1.366 mW idle), meets | power ratio script |
| Hold buffers, shift / functional / both | at most 1,300 for shift; functional and both at most 1,100 (release 1.2) | 21 / 327 / 0 | 24 / 682 / 5 (363 added by the ECO, 332 of them from placement estimates at the old RC) | 24 / 682 / 5, as kit9 (the leakage recovery adds no cell) | clock figures, hold buffers by path |
| Spare cells | about one a hundred instances (release 1.2) | 702 in 54 groups, with 54 tie cells | same cells (frozen check) | same cells (frozen check) | floorplan check, spare cells |
| Scan shift through every chain | all chains | all eight, 0 of 256 bits wrong | all eight, 0 of 256 bits wrong | all eight, 0 of 256 bits wrong | own script |
| Control outputs known after reset (four-state) | none unknown | none unknown | same RTL | same RTL | `make xcheck` |
| Static IR drop at SS, VDD / VSS | 2.5% (15.75 mV) | 1.12% / 1.16% (7.06 / 7.33 mV) | 1.12% / 1.16% (7.07 / 7.33 mV) | 1.12% / 1.16% (7.06 / 7.33 mV) | signoff ir |
| Banned cells in the netlist | none | 5,201 `SDFHx1` (kit as installed) | none in 64,509 instances | none in 64,509 instances | `make kit-banned-check` |
| ECO changes |  | clock-slew ECO: 3 clock nets split, 3 cells added, 9 nets rerouted | 5,218 cells resized (5,201 banned flip-flops among them), 462 added, 0 removed, 11,738 nets rerouted; 0 changes to ports, pins, outline and logic | as kit9, and 11,136 cells given their slower twin by the leakage recovery; 0 changes to ports, pins, outline and logic | ECO logs, signoff frozen |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass | SIGNOFF PASS: 29 checks pass, `frozen` among them | SIGNOFF PASS: 29 checks pass, `frozen` among them | `signoff run --record` |

Flat timing across a hierarchy does not apply: the bank is a single flat
level.

SRAM-based estimates. The memory has a typical-only timing view, which the
sign-off derates by 10% at every corner, so every figure that includes a
memory path is an estimate, and so are the clock tree's latency and skew,
which count each memory clock pin at 25 fF. The IR analysis takes each
memory at 2 mW, and power counts the memory only as its Liberty view states.

## RTL freeze

Release 1.5's RTL is frozen at commit `9107c1e` (rtl/ and the memory model
in sim/); commit `81c9ac2` adds a check that synthesis skips, and the
netlist is the same. Releases 1.0 to 1.4 were frozen at `d8f3376`. A later
RTL change needs a reason from a report, a review finding or a failing
test, named in its commit. The kit update needs no RTL or test change.
The patches and make targets of the metal-only fix that revision 2 was
first planned as (`eco/`) are no longer built or run in CI; they apply to
the tree of commit `ce2bfb2`, where `make fix-sources` and
`make fix-bench-quick` ran them.

## What is closed and what is open

Closed:

- Specification (Admission bank interface, Admission bank plan), review
  table (Design review, with every later release), integration notes,
  and the Murphi models of the migration protocol and of one lane's
  pipeline, each with deliberate faults that they catch (Migration
  protocol models).
- Release 1.5's design faults (Design review, Release 1.5):
  - S1: a steady flow no longer starves the copy. The scan takes the
    occupancy of the lane's events in S5 and commit instead of holding
    their queue off. The 18 steady-flow cases of `starve` swap and time out
    on the RTL before the mend, and the lane model checks the copy point,
    with faults for missing, partial and misordered forwarding.
  - S2: the status word changes only with a flip of its toggle, also in a
    core reset. The RTL's `status_word_with_flip` assertion and four
    `reset_core` rounds fail on the RTL before the mend.
  - Revision 2's rules (`TIMEOUT` 0, `ID`) are in the RTL and the bench,
    and the bench fails on revision 1's rules.
- Release 1.5's checks at the required corner and load (S3 to S5): the
  `ir` check at SS with the locked `[power] corner`, the power ratio at
  SS, and the workload at full uniform load, which fails when an event
  leaves an occupancy unchanged (its old load stays as the failing case).
- Release 1.5's documents: the interface's copy order without hold-off,
  status timing and `clk_cfg` range (85 to 100 MHz), the plan's copy
  point, migration time and status timing, and the integration notes.
- freeze9 gives SIGNOFF PASS (run record, Release 1.5 runs), after a
  clock-slew ECO that splits three clock nets, and gave it again, with the
  same figures, from a clean checkout (run record, Release 1.6 runs).
- kit10 gives SIGNOFF PASS with the `frozen` check's 0 changes to ports,
  pins, pin order, outline and logic, and its idle-to-full power ratio at
  SS is 14.1% against 15%, after the ECO's leakage recovery.
- The clean-checkout run (Design review, K5): every stage of both designs
  was built from nothing in one fresh clone, and both sign-offs and our
  scripts ran there (run record, Release 1.6 runs).
- Our own scripts run in `make signoff` on both designs, each with a
  failing case in `tests/cases/`, followed by the run record's figures.
  They run under `-k`, so one miss hides no other, and the failing cases
  run after the scripts.
- `.ci/run` passed in a fresh clone of `ef37f14` with an empty HOME, in
  831 s, and CI passed on the landing of `80430a2`.

Open:

- The idle-to-full power ratio of the frozen design at SS: 17.4% on
  freeze9 against 15%. 1.35 mW of its 1.75 mW idle figure is leakage. The
  kit update's rules keep the frozen design's scripts as they are, so the
  leakage recovery runs only in the ECO, whose design is the hand-off.
- The setup margin before the final stage's swaps: +0.4 ps routed on
  freeze9's flow run against the plan's +18 ps for the kit update.
  kit10 closed at +5.0 ps after the final stage's swaps.
- The clean-checkout run was not one `make signoff` of a single commit:
  the clone moved from `c35e81e` to `c2db2bc` between its steps, and the
  ECO stage ran twice, since its key changed with the leakage settings
  (run record, Release 1.6 runs).

Weaknesses and watch items, not misses:

- kit10's clock pin slew at TT is 59.3 ps against 60 ps (59.5 ps on
  kit9), at lane 1's replay flop behind the split driver `clock_split_1`,
  which has no faster twin; the kit ECO does not size or split the tree.
- Setup closes by flavour swaps of the final stage: +7.1 ps on freeze9
  and +5.0 ps on kit10. The worst path runs from `active_set` through
  the record word select to the scan's new split.
- The leakage recovery judges setup at SS alone; hold at FF and the clock
  pin slew at TT rest on the sign-off and the clock report. Its check
  allows the worst slack to fall by up to 1 ps, since a slower slew
  reaches further than the nets that it judges (it fell by 0.2 ps in the
  clean run, before the final report's swaps).
- The lane model's liveness check does not catch the steady-flow
  starvation that S1 mends; a pattern that does also gives a second
  failure to one of its faults, so it was left out (Migration protocol
  models). The bench's steady-flow cases catch it.
- The bench's "queues ahead of the copy" rounds of `replay` now mostly
  log their charges and copy about one charge a lane in flight, so the
  copy from the lane rests mainly on the single-charge and last-record
  rounds (Admission bank testbench).
- The kit ECO's hold repair runs on placement estimates, and it puts a
  port buffer ahead of each input port delay cell. The functional hold
  repair at global route still uses `BUFx2`, because ORFS sets the
  don't-use list again there.
- Review findings F2 (root and first spine repeater over the slew target
  on estimates) and F3 (memory clock pins early on estimates) stay
  (Design review, Release 1.1 clock tree, J4).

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
| `make frozen` | the frozen design to GDS and views: the flow in `build/flow/frozen_base`, then the clock-slew ECO in `build/flow/frozen` |
| `make kit-platform` | the kit update's variant platform, in `build/kit_update` |
| `make kit` | the kit-update ECO on the frozen design's final database, with the leakage recovery in its final stage, to GDS and views, in `build/flow/kit` |
| `make signoff` | both of the above, the full `signoff run` with `--record` on each, and our own scripts with their failing cases (hours; outside CI); with `-j2` the frozen design's sign-off runs beside the ECO |
| `make clock-figures RUN=run STAGE=cts\|grt\|final\|power\|cts_power` | clock tree cells by role, latency per subtree, clock and data parts of the 20 worst setup paths, hold buffers by path, and clock power by role (`power` reads the power ratio script's activity, `cts_power` judges the tree stage on estimates) |
| `make tree-driver-figures RUN=run STAGE=cts\|final` | every leaf and inner buffer of the `clk_core` tree with its sinks, load, slew and delay at SS and TT, power on the workload activity, and the smallest size within the leaf slew target |
| `make hold-figures RUN=run` | functional hold fall from the tree stage and global route to the extracted layout, and the functional hold buffers by the common point of their clock paths; with `KIT_FROM=run`, the cause of each hold buffer that the ECO added |
| `make scan-link-figures RUN=run` | shift hold of every scan link before repair, by the common point of its clock paths, on the tree stage's database |
| `make banned-cells NETLIST=file` | fails on any banned cell in a netlist |
| `make pictures RUN=run` | pictures of the units with the spare cells, of the clock tree and of the scan chains |
| `make gds RUN=new ECO_FROM=run` | clock-slew ECO stage (`flow/eco.tcl`: flavour swap, then load split with incremental routing) on the routed database of `run` |
| `make model` | both Murphi models (rumur) |
| `make model-faults` | each deliberate model fault must fail |
| `make xcheck` | four-state Icarus check of the control outputs after reset |
| `scripts/run_bench.sh . DIR` | the bench's runs of `design.json` on the RTL, built with Verilator in `DIR`, for quick runs outside the sign-off |

Stages rerun when the content of their inputs changes. `build/` holds every
result and may be a link to another disk.
