# Abstract and timing views of one corner
source flow/lib/setup.tcl
source flow/$level/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set corner $::env(CORNER)
set views_dir $out_dir/views
file mkdir $views_dir

# Read the bare clock constraints, which set no port driver or derate for the arcs
read_db $out_dir/$stage.odb
read_sdc constraints/${level}_views.sdc
set_parasitics
if {$stage eq "6_final"} {
  read_spef $out_dir/6_final.spef
} else {
  estimate_parasitics -placement
}
if {[string match 4_* $stage] || [string match 5_* $stage] || [string match 6_* $stage]} {
  set_propagated_clock [all_clocks]
}

# Write the timing model, and the abstract once
write_timing_model -library_name ${level}_$corner -cell_name $level $views_dir/${level}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
}
puts "views: $level $corner from $stage"
