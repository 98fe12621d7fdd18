kind = "block"
kit = "asap7"
cells = 26000

[timing]
max_delay_ns = 0.909

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["mgmt_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["mgmt_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

[[timing.port]]
name = ["lk_valid", "lk_data*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["lk_ready"]
modes = ["func", "shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["ex_valid", "ex_data*"]
modes = ["func", "shift"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["ex_ready"]
modes = ["func", "shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[[goal]]
figure = "bench_throughput_pct"
min = 100.0

[[goal]]
figure = "die_area_um2"
min = 162648.0
max = 162649.5
