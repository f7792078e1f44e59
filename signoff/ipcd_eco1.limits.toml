kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw = { fakeregfile_128x64 = 1.2, fakeram_256x128 = 2.5, fakeram7_64x256 = 1.5, fakeram7_128x64 = 0.8 }

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 1.777778
uncertainty_ns = [0.008, 0.05]

[[timing.clock]]
name = ["clk_quarter", "clk_quarter_out"]
modes = ["func"]
period_ns = 3.555556
uncertainty_ns = [0.008, 0.1]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["qe_*"]
modes = ["func"]
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.49]

[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
against = "pin"

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_body_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_body_latency_cycles"
max = 24

[[goal]]
figure = "bench_body_latency_short_cycles"
max = 24

[[goal]]
figure = "die_area_um2"
max = 40262
