kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 0.888

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture"]
period_ns = 0.888
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["func", "capture"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "scan_clk*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.150, 0.150]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "gin_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "dsc_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "pkt_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "h*"
modes = ["func", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[goal]]
figure = "bench_packed_bytes_per_cycle"
min = 32.0

# outline fixed at RTL freeze (commit c67c4d0): die 299.70 x 152.28 um
[[goal]]
figure = "die_area_um2"
min = 45638.0
max = 45638.6
