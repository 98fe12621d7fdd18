kind = "block"
kit = "asap7"
cells = 44000

[timing]
max_delay_ns = 0.909

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 2.5

[[goal]]
figure = "die_area_um2"
min = 13371.0
max = 13371.5
