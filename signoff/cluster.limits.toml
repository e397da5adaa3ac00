kind = "block"
kit = "asap7"
# the size check allows 1.5 times cells, so synthesis of the top's own logic is held to 24,000
# cells, twice the specification's estimate of 12,000
cells = 16000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0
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

# the step limit is for four array columns and scales with them
[[goal]]
figure = "step_cycles_at_four_columns"
value = "bench_step_cycles * bench_array_columns / 4"
max = 9000

[[goal]]
figure = "bench_mbist_cycles"
max = 12000

# outline frozen with the rtl: the bounding box of the L-shaped outline, 531.792 x 571.32 um,
# three tile outlines and two channels each way with the margins
[[goal]]
figure = "die_area_um2"
max = 303824
