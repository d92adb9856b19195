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
