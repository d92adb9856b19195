# Fanning-FBC encode partition (VDD_ENC domain)
kind = "block"
kit = "asap7"
cells = 68000                      # twice the partition's estimate of 34,000

[limits]
ir_drop_pct = 0.5                  # its share of 2.4% at the workload (3% at 1.25x power)

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937                  # 1.067 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0                   # 100 MHz shift
uncertainty_ns = [0.008, 0.028]

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_128x64 = 1.5
