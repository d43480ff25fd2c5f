# Admission bank

The admission bank keeps the admission state of one traffic-manager pipe:
512 queues (64 ports x 8 classes) charged against 8 shared buffer pools.
Two event lanes each take one charge or refund per cycle at 850 MHz with no
backpressure, and every charge is answered with admit or drop five cycles
after it is taken. A migration moves every queue to a new profile while
traffic runs at full rate and ends with a swap in one cycle. The block is
written in SystemVerilog and implemented flat on ASAP7 with
OpenROAD-flow-scripts and our own Tcl hooks, with ten 1R1W 128x64 register
file macros.

![Final layout of run freeze3e](runs/freeze3e_final.png)

The picture is the routed design of run freeze3e (Second full
pass): lane 0's memories in the north-west, lane 1's in the south-west, the
pool file in the band between them and the lanes' logic to the east. The
straps are the M5 to M9 power grid.

## Status

The design is **not signed off**. Bench figures come from the frozen RTL
(commit `d8f3376`). Flow figures come from run freeze3e, the ECO stage of
the flow of commit `bbadd70` on run freeze3 (that RTL with the flow of
commit `bbadd70`, synthesis and floorplan of run freeze2), unless a row
names another run.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Sustained events a cycle during a migration | 2.0 | 2.000 | bench `test=workload` |
| Migration under full uniform load | 1,000 cycles | 287 cycles | bench `test=workload` |
| Verdict latency | 6 cycles | 5 cycles | every bench run |
| Line and branch coverage | 90% | 99.8%, 99.7% | signoff coverage, RTL |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | 24 of 30 (fails), 19 of 20 | signoff mutants, RTL |
| Instances before scan | about 48,000 | 64,894 at 8 pools (the smallest accepted) | synthesis of freeze2 |
| Utilisation at floorplan | 52% | 52.9% | floorplan check, freeze2 |
| Outline | 1.4:1 | core 166.32 x 118.8 um (1.400:1) | floorplan check, freeze2 |
| Setup and hold after the clock tree | 0 ps | +23.6 ps, +22.1 ps | freeze3 |
| Setup and hold at global route, overflow | 0 ps, 0 | +20.1 ps, +22.7 ps, 0 | freeze3 |
| Router markers, antenna | 0 | 0, 0 | freeze3 |
| Sign-off setup and hold, every mode and corner | 0 ps | +12.0 ps (func, SS), +16.5 ps (FF); 36 of 36 items pass | signoff slack, freeze3e |
| Skew within `clk_core`, memory clock pins included | 80 ps | 77.4 ps SS, 62.4 ps TT, 54.6 ps FF | own clock report, freeze3e |
| Clock pin slew at TT | 60 ps | 61.4 ps and 60.3 ps at two memory clock pins of 7,113 tree pins (fails) | own clock report, freeze3e |
| SLVT share of instances | at most 28% | 11.6% | own script, freeze3e |
| Idle to full standard-cell power, SRAMs excluded | at most 15% | 4.9% (0.575 mW idle, 11.65 mW full) | own script, freeze3e |
| Scan shift through every chain, final netlist | all chains | all eight chains, 0 of 256 bits wrong | own script, freeze3e |
| Control outputs known after reset (four-state) | none unknown | none unknown | `make xcheck`, RTL |
| Static IR drop | 2.5% per rail | 0.94% VDD, 0.97% VSS | signoff ir, freeze3e |
| Sign-off, frozen design | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, mutants open (pending) | signoff, freeze3e |
| Sign-off, ECO | SIGNOFF PASS | not started | |

Flat timing across a hierarchy does not apply: the bank is a single flat
level. Figures that include memory paths rest on the macro's typical-only
timing view with a 10% derate and are estimates; so are the power and IR
figures, which count the memory only as its Liberty view states.

## RTL freeze

The RTL is frozen at commit `d8f3376` (rtl/ and the memory model in sim/).
A later RTL change needs a reason from a report, a review finding or a
failing test, named in its commit. The constraints and flow scripts are not
frozen.

## What is closed and what is open

Closed:

- Specification (Admission bank interface, Admission bank plan), review
  table (Design review) and integration notes.
- Murphi models of the migration protocol and of one lane's pipeline, each
  with deliberate faults that they catch (Migration protocol models).
- Full RTL at 8 pools and the self-checking testbench with its reference
  model; bench, coverage and gatesim pass.
- The frozen RTL routed to GDS (runs freeze2, freeze2e, freeze3 and
  freeze3e) with every sign-off check but mutants passing on freeze2e and
  freeze3e: rtl, equiv, crossings,
  slack in both modes at every corner, electrical, routing, drc, lvs, grid,
  ir and power among them. `runs/signoff.csv` is recorded from freeze3e.
- Our own scripts run in `make signoff`, each with a failing case in
  `tests/cases/`.

Open (each miss stands in `signoff/pending` with its figure):

- Mutants: 24 of 30 caught in the draw over all modules, against 26. The
  six survivors, and one in the control draw, change no port in a way that
  the interface fixes (Limits of the bench, in Admission bank testbench).
- Clock pin slew at TT: two memory clock pins at 61.4 and 60.3 ps on
  freeze3e (60 ps). Their buffers stand at the mouth of the cell-free pin
  channel, 34 um from the pins, and the wire sets the slew; a buffer beside
  the pin needs an opening in the channel blockage (Second full pass). The
  skew at SS, 77.4 ps, is close to its 80 ps limit.
- The instance count is 35% over the 48,000 estimate even at the smallest
  accepted pool count; the scan engine's row search (about 8,000 cells a
  lane) is the largest share after the pool file.
- The late kit update (ECO) has not been started.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts at `$FLOW_HOME` with
its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout and, outside CI, rumur for the protocol models.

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
| `make cts route final gds views` | back end and hand-off views |
| `make gds RUN=new ECO_FROM=run` | ECO stage (`flow/eco.tcl`) on the routed database of `run`, then the final stage and GDS |
| `make signoff RUN=run` | every stage to GDS and views, the full `signoff run`, and our own scripts with their failing cases (hours; outside CI) |
| `make model` | both Murphi models (rumur) |
| `make model-faults` | each deliberate model fault must fail |
| `make xcheck` | four-state Icarus check of the control outputs after reset |

Stages rerun when the content of their inputs changes. `build/` holds every
result and may be a link to another disk.
