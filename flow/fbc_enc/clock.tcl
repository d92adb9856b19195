# Partition clock tree
source flow/lib/setup.tcl
source flow/lib/clock.tcl
source flow/fbc_enc/setup.tcl
open_stage 3_place
estimate_parasitics -placement
use_slvt_clock_gates
set banks [detach_bank_clocks $bank_master]

# Give each cluster of a wide gate's registers a gate of its own
# Run enc-14's latest sinks (365 ps flat) hung on lane 2's raw_high gate,
# whose registers spread over 90 x 30 um, some of them on repeaters hung
# from the gate's first buffer. With each gated subtree kept within a box
# of 60 um half perimeter, the ungated tree brings the clock to every gate.
# Gates of more than 80 registers are cut too, so that each gate drives its
# branch buffers itself.
split_wide_gates $gate_span_um $gate_registers

# Replace the repair buffers of scan_en with a tree by location
# Repair left the input buffer driving 6 pins at 0.425 ns of slew at FF in
# run enc-14's sign-off, against the limit of 0.32 ns. The tree serves the
# gate copies' test enables too.
source flow/lib/scan_enable.tcl
build_scan_enable_tree scan_en 150

# Build the tree from SLVT buffers, then hang the banks on it
# The builder's dummy loads are left out. They took 122 um2 in run enc-15,
# 38 um2 of it in lane 1, which ended at 58.1% against the plan's 58%. On
# that run's placement the tree without them reached its registers 1.5 to
# 4 ps earlier.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
move_leaf_buffers $leaf_move_um
buffer_clock_pin clk $clock_pin_buffer

# Drive each gated subtree from its gate, then trim the padding that balanced the root buffers
drop_gate_roots
trim_delay_buffers

# Give each cluster of a wide leaf-level net its own copy of the net's driver
split_wide_branches $branch_span_um

hang_bank_clocks $banks

# Size the tree's cells to their loads
estimate_parasitics -placement
size_clock_tree clk $clock_slew_ps

# Bring the port registers' gates to the port registers' mean, which sets the port skew
balance_port_gates $port_skew_ports $port_gate_margin_ps $port_delay_cells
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
