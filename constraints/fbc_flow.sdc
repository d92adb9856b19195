# fbc flow constraints

# Clocks
set clk_period 937
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

source [file join [file dirname [info script]] fbc_common.sdc]

# Test controls
# scan_en and scan_mode are left free here, unlike in the sign-off modes,
# so that repair also sees the shift paths and fixes their hold.
set_input_delay {*}$clk_outside -max $scan_budget [get_ports {scan_en scan_mode}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_en scan_mode}]
