# fbc functional mode

# Clocks
set clk_period 937
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]

# Leave the clamps and the encode clock gate to fbc_pwr_ctrl
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] fbc_common.sdc]

# Reset to the AXI4 valids
# Restate the common bound on rst_n for the gated valids alone. The timer
# leaves the reference pin's arrival out of a bound that ends at an output,
# so the path keeps the 394 ps inside the block that the budgets give.
set_max_delay 937 -from [get_ports rst_n] -to [get_ports {axi_arvalid axi_awvalid axi_wvalid}]
