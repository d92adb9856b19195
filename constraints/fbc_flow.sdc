# fbc flow constraints

# Clocks
set clk_period 937
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

source [file join [file dirname [info script]] fbc_common.sdc]

# Test controls
# scan_en is left free here, unlike in the sign-off modes, so that repair
# also sees the shift paths and fixes their hold.
set_input_delay {*}$clk_outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]

# scan_mode is static in every mode and held at 0 as in func. Left free, it
# opened port-to-port paths through the clamps, such as scan_mode to
# pix_ready at -201 ps after global routing, which no mode has.
set_case_analysis 0 [get_ports scan_mode]
