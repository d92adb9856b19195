# fbc shared constraints

# Clock margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The header cache and fetch buffer SRAMs have a typical view only, so
# they are derated by 10% to cover the slow and fast corners.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram_256x64}]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Give every input and output that matches pattern the budget, with no hold margin
proc budget_ports {outside pattern budget} {
  set inputs [get_ports -filter "direction == input" $pattern]
  set outputs [get_ports -filter "direction == output" $pattern]
  set_input_delay {*}$outside -max $budget $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $budget $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# clk: pixel port on the west edge
budget_ports $clk_outside pix_* 375

# clk: texture ports on the east edge
budget_ports $clk_outside tex* 420

# clk: AXI4 master on the north edge
budget_ports $clk_outside axi_* 515

# clk: power handshake on the south edge
budget_ports $clk_outside pwr_* 330

# clk: scan chains 0 to 6
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_budget [expr {0.3 * $clk_period}]
set_input_delay {*}$clk_outside -max $scan_budget $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max $scan_budget $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out

# pclk: APB slave on the south edge
budget_ports $pclk_outside apb_* 5000

# pclk: scan chain 7
set pclk_scan_budget [expr {0.3 * $pclk_period}]
set_input_delay {*}$pclk_outside -max $pclk_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_outside -max $pclk_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[7]}]

# Resets
# Both resets are asserted asynchronously. They reach the first stage of
# their fbc_reset_sync, and rst_n also the gates that hold the AXI4 valids
# low, so they are bounded to one clk period instead of being timed to a
# clock.
set_max_delay 937 -from [get_ports {rst_n presetn}]
# The synchronizers resolve whatever the reset pins do near an edge, so
# they have no hold requirement.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# The configuration and status copies are held while their request
# passes two synchronizer stages on the far side, so a bound of one clk
# period keeps every held bit settled before it is taken.
set_max_delay 937 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The clocks are unrelated, so hold between them has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Status and acknowledges back to pclk are held in the same way.
set_max_delay 937 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The clocks are unrelated, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
