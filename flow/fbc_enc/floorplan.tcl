# Partition floorplan
source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/fbc_enc/setup.tcl

# Read the netlist
read_netlist $out_dir/1_synth.v
read_sdc $sdc_file
set_parasitics

# Make the rows and tracks
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Place each lane's staging pair at the west of its stripe, mirrored so that the pins face east
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks $inst
  }
}
if {[llength $banks] != 8} {
  error "found [llength $banks] staging banks, expected 8"
}
foreach bank $banks {
  set name [$bank getName]
  if {![regexp {lane\D*(\d+).*bank\D*(\d+)} $name -> lane index]} {
    error "cannot tell the lane and bank of $name"
  }
  set x [lindex $bank_x $index]
  set y [lindex $bank_y $lane]
  $bank setOrient MY
  $bank setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  puts "bank $name: lane $lane bank $index at $x $y MY"
}

# Cut rows under a 1 um halo, and keep the global placer out of it
set halo 1.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    keep_out_around $inst $halo
  }
}
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# Leave part of each sparse stripe to the global placer's neighbours
foreach stripe $sparse_stripes {
  lassign $stripe y1 y2 density
  set blockage [odb::dbBlockage_create [ord::get_db_block] 0 [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $y2]]
  $blockage setMaxDensity $density
}

# Place the pins by edge, toward the logic on the other side
foreach {side patterns span layers} $pin_plan {
  spread_pins $side $patterns $span $layers
}

save_stage 2_1_floorplan
