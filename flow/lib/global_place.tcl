# Global placement
source flow/lib/setup.tcl
source flow/$level/setup.tcl
open_stage 2_3_scan

# Buffer the ports so the boundary sees one known cell
buffer_ports

# Place for timing and routability at the level's density
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_stage 3_1_global_place

save_stage 3_1_global_place
