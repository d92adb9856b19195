# fbc_enc shared constraints

# Clock margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The staging SRAMs have a typical view only, so they are derated by 10%
# to cover the slow and fast corners.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Give the inputs or outputs the budget, with no hold margin
proc budget_inputs {outside ports budget} {
  set_input_delay {*}$outside -max $budget $ports
  set_input_delay {*}$outside -min 0 $ports
}
proc budget_outputs {outside ports budget} {
  set_output_delay {*}$outside -max $budget $ports
  set_output_delay {*}$outside -min 0 $ports
}

# Pixel port
# Beyond the block's 375 ps, the top spends up to 60 ps in the west
# channel's pixel buffers and the pix_ready clamp, so the partition sees
# 435 ps outside.
budget_inputs $outside [get_ports -filter "direction == input" pix_*] 435
budget_outputs $outside [get_ports pix_ready] 435

# Compressed-data bus
# Every output is a register, and its path ends at a top register just
# past the clamp column. The top keeps 70% of the period (656 ps) for the
# wire, the clamp and that register, which leaves the partition 253 ps.
budget_outputs $outside [get_ports -filter "direction == output" cd_*] 656
budget_inputs $outside [get_ports cd_ready] 375

# Configuration copy, tile hold and reset from top registers
# The top spends at most 40% of the period (375 ps) from its register to
# the partition's pin, which leaves the partition 534 ps.
budget_inputs $outside [get_ports {cfg_* tile_hold rst_n}] 375

# Idle flag to fbc_pwr_ctrl, through a clamp like the bus
budget_outputs $outside [get_ports idle] 656

# Scan chains 0 to 3
set scan_budget [expr {0.3 * $clk_period}]
budget_inputs $outside [get_ports scan_in*] $scan_budget
budget_outputs $outside [get_ports scan_out*] $scan_budget
