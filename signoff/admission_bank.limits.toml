kind = "block"
kit = "asap7"
cells = 96000                      # ceiling: twice the planned 48,000 instances

[limits]
ir_drop_pct = 2.5                  # per rail

[[corner]]
name = "SS"                        # 0.63 V, 100 C: setup and hold
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"                        # hold
role = "fast"

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176                  # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.035]

# PORTS
[[timing.port]]
name = ["ev0_*", "ev1_*"]          # events from the adjacent enqueue stage
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = ["vd0_*", "vd1_*"]          # verdicts
modes = ["func"]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["cfg_*", "mig_*"]          # register port and migration status, on clk_cfg
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ROUTING AND POWER
[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"                      # every target at SS, 0.63 V, 100 C: the IR-drop limit too

[power.macro_mw]
fakeregfile_128x64 = 2.0

# GOALS
[[goal]]
figure = "bench_sustained_events_per_cycle"    # two events per cycle during a migration
min = 2.0

[[goal]]
figure = "bench_migration_cycles"              # full uniform load, workload run
max = 1000

[[goal]]
figure = "bench_max_verdict_latency_cycles"
max = 6

[[goal]]
figure = "die_area_um2"                        # 1.4:1 die around a 52% core of the frozen RTL's synthesis
max = 21600
