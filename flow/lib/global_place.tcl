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

# Drop the partial blockages, which guide the global placer only
# The detailed placer takes any blockage as full, so cells that the global
# placer left inside one could not be legalised.
foreach blockage [[ord::get_db_block] getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
report_stage 3_1_global_place

save_stage 3_1_global_place
