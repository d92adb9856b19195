# fbc scan shift mode

# Clocks, both from the tester at 100 MHz
set clk_period 10000
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# Select the scan inputs of every flop
set_case_analysis 1 [get_ports scan_en]

# Open the clamps and force the encode clock on, so both domains shift
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] fbc_common.sdc]
