# Global placement
source flow/lib/setup.tcl
source flow/$level/setup.tcl
open_stage 2_3_scan

# Buffer the ports so the boundary sees one known cell
buffer_ports

# Place for timing and routability at the level's density
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1

# Move the buffers of the level's channel ports beside their pins
# Held apart by the channel's density limit, the global placer spread the
# west port buffers over 70 um of the 4 um channel, and their wires to the
# partition's pins overflowed it in global routing (GRT-0116).
if {[info exists channel_ports]} {
  set block [ord::get_db_block]
  set channel_x [ord::microns_to_dbu $channel_buffer_x]
  set moved 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $channel_ports $name]} {
      continue
    }
    set box [$bterm getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      $inst setLocation $channel_x $pin_y
      incr moved
    }
  }
  puts "global place: $moved channel port buffers beside their pins"
}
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
