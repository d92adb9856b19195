# fbc functional mode with the encode domain off

# Clocks
set clk_period 937
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]

# Leave the clamps and the encode clock gate to fbc_pwr_ctrl
set_case_analysis 0 [get_ports scan_mode]

# Hold the clamps on. With VDD_ENC off, fbc_pwr_ctrl keeps clamp_pass_q at
# 0, so every partition output is forced low and no path leaves the
# partition. Synthesis names that flop after the top net clamp_open, and
# its only output is inverted, so QN is held at 1.
set_case_analysis 1 [get_pins {clamp_open$*/QN}]

source [file join [file dirname [info script]] fbc_common.sdc]

# Reset to the AXI4 valids
# Restate the common bound on rst_n for the gated valids alone. The timer
# leaves the reference pin's arrival out of a bound that ends at an output,
# so the path keeps the 394 ps inside the block that the budgets give.
set_max_delay 937 -from [get_ports rst_n] -to [get_ports {axi_arvalid axi_awvalid axi_wvalid}]
