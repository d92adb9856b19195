# Top clock tree
source flow/lib/setup.tcl
source flow/lib/clock.tcl
source flow/fbc/setup.tcl
open_stage 3_place

# Move the west port buffers beside their pins
# Held apart by the channel's density limit in global placement, they spread
# over 70 um of the 4 um channel, and their wires to the partition's pins
# overflowed it in global routing (GRT-0116).
set block [ord::get_db_block]
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match $channel_ports [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
      $inst setLocation [ord::microns_to_dbu $channel_buffer_x] $pin_y
      incr moved
    }
  }
}
detailed_placement
puts "clock: $moved west port buffers beside their pins"

# Give each cluster of a wide gate's registers a gate of its own
# As in the partition, each gated subtree is kept within a box of 60 um half
# perimeter and 80 registers, so that the gate drives its branches itself.
# On run top-21's placement this took the latest register at the clock
# stage from 358.4 to 308.0 ps, and hold repair placed 181 fewer cells at
# global routing.
split_wide_gates $gate_span_um $gate_registers

# Replace the repair buffers of scan_en with a tree by location
# Repair left a branch of 65 loads whose pins reached 0.326 ns of slew in
# run top-16's sign-off, against the limit of 0.32 ns.
# Spans grow by 25 um a level here, not the partition's 30. On the placed
# top of commit 2572287, 30 um put six third-level buffers spread over the
# east region on one fourth-level buffer; upsized to BUFx24, its farthest
# load still saw 154.6 ps, over the aim. With 25 um that level has two
# buffers under a fifth, and the worst buffer input saw 108.5 ps (loads
# 88.9 ps, 624 buffers against 622).
source flow/lib/scan_enable.tcl
build_scan_enable_tree scan_en 150 20 25
estimate_parasitics -placement
use_slvt_clock_gates
set banks [detach_bank_clocks $sram_masters]

# Take the encode clock gate off the tree, to hang it on the clock pin's net after
# Beside the pin, it would otherwise wait for the leaves of the gates' tree,
# and the register tree would be delayed to match the partition behind it.
set encode_gate_clock [[$block findInst $encode_clock_gate] findITerm CLK]
$encode_gate_clock disconnect

# Build the tree from SLVT buffers, then hang the banks on it
# The builder's dummy loads are left out, as in the partition. Run top-22
# kept 835 of them, which drew 0.58 mW of its 6.29 mW of clock power.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
move_leaf_buffers $leaf_move_um
buffer_clock_pin clk $clock_pin_buffer
drop_gate_roots

# Remove the tree's delay buffers
# They padded the ungated register tree by five buffers (105 ps) to match
# the gated subtrees, so clamp_open, on that tree, missed setup to
# pix_ready by 16.7 ps at global routing. Timing repair takes the skew
# that is left.
set delay_buffers [get_cells -quiet delaybuf*]
puts "clock: [llength $delay_buffers] delay buffers removed"
if {[llength $delay_buffers] > 0} {
  remove_buffers {*}[lmap cell $delay_buffers {get_full_name $cell}]
}

# Hang each bank's own clock gate one level above its nearest leaf net
# In run top-21 the header cache's data bank hung on a leaf buffers' input
# net whose driver stood about 100 um from its pin, with 64 ps of wire and
# 161 ps of slew, and its clock came about 30 ps after its registers'. Hold
# repair then put 68 delay cells on its inputs, one of them on the worst
# setup path. Fed one level up, the bank's clock came 49 ps earlier at
# global routing, and no delay cell was needed at any bank.
hang_bank_clocks $banks

# Hang the encode clock gate on the port's net, beside the pin buffer
# Behind the buffer it reached the partition's pin at 52 ps in run top-16,
# of which the buffer took 25.
$encode_gate_clock connect [[$block findBTerm clk] getNet]

# Size the tree's cells to their loads
estimate_parasitics -placement
size_clock_tree clk $clock_slew_ps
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
