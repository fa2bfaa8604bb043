kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000: synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
corner = "SS"                  # the targets' corner
macro_mw.fakeram7_2048x39 = 3.5    # each macro counted as accessed every cycle

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "eq_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_rst_n"
modes = ["func"]
input_ns = [0.0, 0.940]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.940]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_pass_cycles"   # FIGURE pass_cycles: the longest full-length pass of the workload run
max = 9300

# Outline fixed at RTL freeze: 382.3 x 260.8 um from 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 99704
