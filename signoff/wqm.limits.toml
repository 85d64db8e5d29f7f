# Honeyeater-WQM, base revision: the specification's limits
kind = "block"
kit = "asap7"

# ceiling, twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

# core clock, 800 MHz at SS 0.63 V 100 C, hold also at FF
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

# register-port clock, asynchronous to the core clock
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# core fabric: engines are across the die
[[timing.port]]
name = "aw_*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "gw_*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "ts_*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

# packet-input unit, adjacent
[[timing.port]]
name = "pi_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# register port, on its own clock
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# scan shift, same budget as the register port on the south edge
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM taken at 1.5 mW for static IR drop
[power]
macro_mw = { fakeram_256x128 = 1.5, fakeram_256x64 = 1.5, fakeram7_256x32 = 1.5 }

# one port operation per cycle across add-work, get-work and tag switch,
# stalling only on a bank conflict, on the sustained workload and on atomic
# flows with work always waiting; completions are not port operations
[[goal]]
figure = "bench_port_ops_per_kcycle"
min = 1000

[[goal]]
figure = "bench_atomic_port_ops_per_kcycle"
min = 1000

# outline fixed at RTL freeze by the 52% starting utilization: a 238.14 um
# square less its north-east quarter
[[goal]]
figure = "die_area_um2"
max = 56711
