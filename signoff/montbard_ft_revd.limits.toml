# Revision D: the 1.125 GHz grade built again from its RTL for lower power, with revision C's function, the same
# outline, pins and LEF, and every limit of the grade. The slack goals keep margin that the power measures must
# not spend.
kind = "block"
kit = "asap7"
cells = 92000

[limits]
ir_drop_pct = 2.4

[timing]
max_delay_ns = 0.889

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "apb_pclk"
modes = ["func", "capture", "bist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = "tap_tck"
modes = ["func", "capture", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.6]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "req_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rsp_*"
modes = ["func", "capture", "bist"]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "apb_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tap_*"
modes = ["func", "capture", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "pin"

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "pin"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_throughput_permille"
min = 900

[[goal]]
figure = "bench_lookup_rate_permille"
min = 1000

[[goal]]
figure = "bench_hit_latency_cycles"
max = 7

[[goal]]
figure = "bench_chain_step_cycles"
max = 2

[[goal]]
figure = "bench_bist_cycles"
max = 20000

# OUTLINE
# 1.5:1 at 52% starting utilization, as sized from the netlist at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 42600

# POWER AND MARGIN
# The drop is judged with each macro at its Liberty power plus 3 mW, because a gated macro's Liberty power falls
# below the 3 mW per macro that the specification counts. The power goal is the workload power without it.
[power]
macro_mw.fakeram_256x128 = 3.0

[[goal]]
figure = "workload_power_mw"
value = "power_mw - 27.0"
max = 45.0

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.005
