kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 1.0, fakeram7_64x28 = 1.0 }

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = "rx_clk_a"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.0768]

[[timing.clock]]
name = "rx_clk_b"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.0768]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axis_a_*"
modes = ["func"]
input_ns = [1.4, 1.4]

[[timing.port]]
name = "s_axis_b_*"
modes = ["func"]
input_ns = [1.4, 1.4]

[[timing.port]]
name = "m_pkt_*"
modes = ["func"]
input_ns = [0.36, 0.36]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "s_coef_*"
modes = ["func"]
input_ns = [0.36, 0.36]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "m_coef_*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "ptp_time_ns*"
modes = ["func"]
input_ns = [0.45, 0.45]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [4.0, 4.0]
output_ns = [0.0, 4.5]

[[goal]]
figure = "bench_coef_gsps"
min = 4.5

[[goal]]
figure = "bench_conceal_latency_cycles"
max = 8

[[goal]]
figure = "die_area_um2"
max = 42035
