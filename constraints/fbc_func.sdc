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
# The common bound on rst_n is stated again for the gated valids alone. The
# timer counts a bound that ends at an output port without the reference
# pin's arrival, so this path has 394 ps inside the block as the budgets
# give. The stand-alone files take that arrival from this bound as well.
set_max_delay 937 -from [get_ports rst_n] -to [get_ports {axi_arvalid axi_awvalid axi_wvalid}]
