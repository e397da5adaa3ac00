kind = "block"
kit = "asap7"
# the 1.1 GHz speed grade of the cluster: release 1.3's function, the same outline, ports and targets, with
# the core clock at 909 ps in the functional and memory test modes
# the size check allows 1.5 times cells, so synthesis of the top's own logic is held to 24,000
# cells, twice the specification's estimate of 12,000
cells = 16000

# the longest bound on a crossing is one core period
[timing]
max_delay_ns = 0.909

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# shift normally clocks the apb slave from clk through the test clock mux
[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]
optional = true

# the router's port budgets stay 400 ps at the faster clock
[[timing.port]]
name = "op_*"
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "res_*"
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "apb_*"
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# the step limit is in cycles, for four array columns, and scales with them
[[goal]]
figure = "step_cycles_at_four_columns"
value = "bench_step_cycles * bench_array_columns / 4"
max = 9000

[[goal]]
figure = "bench_mbist_cycles"
max = 12000

# the grade drops into the same place on the die: the bounding box of the 1.0 GHz cluster's L-shaped outline,
# 531.792 x 571.32 um
[[goal]]
figure = "die_area_um2"
max = 303824
