# Kunzum-EDEC entropy decoder, flat hard macro: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 80,000 placed instances
cells = 160000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_128x64 = 1.5

# Core clock: 1.35 GHz in functional mode, scan shift and capture at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.741
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# APB clock: 100 MHz, asynchronous to the core clock
[[timing.clock]]
name = ["apb_pclk"]
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Bitstream stream: DMA across the die
[[timing.port]]
name = ["bs_*"]
modes = ["func"]
input_ns = [0.0, 0.408]
output_ns = [0.0, 0.408]

# APB: 5 ns in every mode
[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Parameter link and latent output: adjacent neighbours
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.296]
output_ns = [0.0, 0.296]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Tester in the scan modes
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# One window pass per cycle whenever nothing holds
[[goal]]
figure = "bench_pass_rate_pct"
min = 100.0

# Outline frozen with the RTL: 331.02 x 69.93 um die, 5:1 at 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 23148.3
