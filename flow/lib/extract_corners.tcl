# Parasitics of a final level at one extraction corner
source flow/lib/platform.tcl
set level $::env(LEVEL)
set rc_corner $::env(RC_CORNER)
set out_dir [file normalize [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]]/$level
set rules $platform_dir/rcx_patterns.rules

# Map each extraction corner to its model in the platform's rules
# ASAP7 ships one model, the nominal one, so SS, TT and FF all read the
# typical SPEF. A rules file with more models must be listed here first.
set rc_models {typical 0}
set handle [open $rules]
set models [regexp -all -line {^DensityModel \d+} [read $handle]]
close $handle
if {$models != [dict size $rc_models]} {
  error "$rules holds $models models, and this script maps [dict size $rc_models]"
}
if {![dict exists $rc_models $rc_corner]} {
  error "no extraction corner $rc_corner among [dict keys $rc_models]"
}

# Extract the routed level and write the corner's SPEF
read_db $out_dir/6_final.odb
define_process_corner -ext_model_index [dict get $rc_models $rc_corner] $rc_corner
extract_parasitics -ext_model_file $rules
write_spef $out_dir/6_final_$rc_corner.spef.tmp
file rename -force $out_dir/6_final_$rc_corner.spef.tmp $out_dir/6_final_$rc_corner.spef
puts "extract: $level $rc_corner in $out_dir/6_final_$rc_corner.spef"
