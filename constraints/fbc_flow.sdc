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

# Input hold margin
# The top alone read +2.5 ps of hold at FF from axi_bid[1] into u_axi in
# run top-18, and flat timing -0.5 ps, because the flat design moves the
# mean clock arrival that the budgets count from by about 3 ps. The flow
# repairs the top's own inputs against 10 ps less.
set_input_delay {*}$clk_outside -min -10 [get_ports -filter "direction == input" {tex* axi_* pwr_*}]
set_input_delay {*}$clk_outside -min -10 $clk_scan_in

# Fanout limit for repair
# Slew repair at global routing keeps 30% under the 320 ps limit, but
# extraction read dense nets far above the estimate: a repair buffer's 116
# loads within 11 x 10 um reached 0.333 ns at FF in run top-18 against
# 215.6 ps estimated, and a scan enable branch of 65 loads 0.326 ns in
# run top-16. Nets over 64 loads are split before routing.
set_max_fanout 64 [current_design]

# scan_mode is static in every mode and held at 0 as in func. Left free, it
# opened port-to-port paths through the clamps, such as scan_mode to
# pix_ready at -201 ps after global routing, which no mode has.
set_case_analysis 0 [get_ports scan_mode]
