# Fanning-FBC top level (VDD domain)
kind = "block"
kit = "asap7"
cells = 34000                      # twice the top level's estimate of 17,000

[limits]
ir_drop_pct = 1.9                  # 3% at 1.25x power is 2.4% at the workload; 0.5% of it is the partition's

[[timing.clock]]
name = "clk"
modes = ["func", "func_encoff"]
period_ns = 0.937                  # 1.067 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func", "func_encoff"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0                   # 100 MHz shift
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "pix_*"                     # west
modes = ["func", "func_encoff"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "tex*"                      # east
modes = ["func", "func_encoff"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "axi_*"                     # north
modes = ["func", "func_encoff"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_*"                     # south, on pclk
modes = ["func", "func_encoff"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "pwr_*"                     # south
modes = ["func", "func_encoff"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x32 = 1.2

[[goal]]
figure = "bench_tile_cycles"       # FIGURE tile_cycles of the workload run
max = 64

[[goal]]
figure = "bench_subblock_cycles"   # FIGURE subblock_cycles of the workload run
max = 64

[[goal]]
figure = "die_area_um2"            # 2:1 outline at 54% utilization, 295.92 x 147.96 um, fixed at RTL freeze
max = 43785
