# Placement repair and legalisation
source flow/lib/setup.tcl
source flow/$level/setup.tcl
open_stage 3_2_stitch
estimate_parasitics -placement

# Buffer the scan ports that stitching joined and the gated outputs
puts "place: [buffer_bare_ports port_buffer] port buffers added"

# Repair slew, capacitance, fanout and long wires
repair_design

# Repair setup at ss, leaving hold to the clock tree stage
repair_timing -setup -repair_tns 100 -verbose

# Legalise and check
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage 3_place

save_stage 3_place
