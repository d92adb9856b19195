# Detailed routing of the ECO's edits
source flow/lib/setup.tcl
source flow/$level/setup.tcl
source flow/lib/eco_timing.tcl
open_stage 5_3_eco_edit
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Take the wires off the nets of each cell that an earlier try found a pin of without access
# Names are split on spaces, since reading them as a list would drop the
# backslashes before their brackets.
foreach name [split [string trim $::env(CLEAR)] " "] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco route: no instance $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco route: nets of $name taken up"
}

# Route what has no wires, keeping the rest
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_thread_count $route_threads
detailed_route -output_drc $out_dir/5_3_eco_drc.rpt -or_seed 1 -verbose 1

set markers [detailed_route_num_drvs]
puts "eco route: $markers markers"
if {$markers > 0 || ![grt::have_detailed_routes]} {
  save_stage 5_3_eco_failed
  error "eco route: $markers markers or unrouted nets"
}
check_antennas -report_file $out_dir/5_3_eco_antennas.rpt
save_stage 5_3_eco

# Time the result on its own parasitics, after saving, since extraction drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_3_eco.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/5_3_eco.spef
}
read_sdc $sdc_file
puts "eco route: [count_slew_misses $slew_limit_ns] input pins over $slew_limit_ns ns of slew"
puts [format "eco route: after, setup %.1f ps, hold %.1f ps" [eco_slack max] [eco_slack min]]
report_stage 5_3_eco
