# Partition clock tree
source flow/lib/setup.tcl
source flow/lib/clock.tcl
source flow/fbc_enc/setup.tcl
open_stage 3_place
estimate_parasitics -placement
use_slvt_clock_gates
set banks [detach_bank_clocks $bank_master]

# Give the pixel input gate's east registers a gate of their own
# Eight in_tile registers lie 130 um east of the gate's other registers.
# Hung on the gate's tree they were the latest sinks of run enc-12's tree, at
# 337 ps from the pin.
split_clock_gate u_in_gate.u_icg east $far_from_gate_um
set far_registers [detach_far_registers $far_from_gate_um]

# Build the tree from SLVT buffers, then hang the far registers and the banks on it
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
hang_far_registers $far_registers $far_group_um $far_repeat_um
move_leaf_buffers $leaf_move_um
buffer_clock_pin clk $clock_pin_buffer
trim_delay_buffers
set bank_clock_buffer BUFx8_ASAP7_75t_SL
hang_bank_clocks $banks $bank_clock_buffer
estimate_parasitics -placement
report_insertion $banks 4_cts_tree

# Source the constraints again, so port delays count from the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Repair setup at ss and hold at ff
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_latency -digits 1
report_insertion $banks 4_cts
report_stage 4_cts

save_stage 4_cts
