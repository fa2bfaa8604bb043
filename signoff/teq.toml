include = "signoff/teq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/route/final.odb"
gds = "build/route/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the RTL drives scan_out low"

# PORTS THE LIMITS LEAVE OPEN
# Scan ports carry no functional data, so in functional mode they keep the core's
# port budgets, which the func SDC gives them to keep every endpoint constrained.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# In shift mode the outside delays of the functional ports stay as in func.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "eq_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "llr_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_rst_n"
modes = ["shift"]
input_ns = [0.0, 0.940]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 0.940]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clock ports see the same driver as every other input.
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "axi_clk"
driver = "BUFx2_ASAP7_75t_R"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the register file ignores the protection bits and the byte offset within a 32-bit register, as the interface notes state"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access is answered OKAY, unmapped addresses included, as the interface notes state"

# DIRECTED RUNS
# The design's bench already has the twelve runs that a bench may hold, so the
# directed runs stand as a second bench of the same testbench.
[[extra_bench]]
top = "teq_tb"
files = ["tb/teq_tb.sv"]
plusargs = ["+test=held_output", "+test=watchdog_copy", "+test=discard_limit", "+test=long_backpressure"]
