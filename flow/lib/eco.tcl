# Timing ECO on the routed database
source flow/lib/setup.tcl
source flow/$level/setup.tcl

# Extract the routed level in a session of its own
exec env STAGE=5_2_route openroad -no_init -exit -threads 4 flow/lib/extract.tcl >@ stdout 2>@ stderr

# Time it on those parasitics, with the port budgets counted again on them
open_stage 5_2_route
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $out_dir/5_2_route.spef
}
read_sdc $sdc_file

# Judge setup with scan_en held at 0 and hold with it free
# The flow constraints leave scan_en free for the shift paths' hold, but its
# setup at the functional period means nothing: shift runs at 10 ns, which
# the sign-off scan_shift mode times.
proc eco_slack {side} {
  if {$side eq "max"} {
    set_case_analysis 0 [get_ports scan_en]
    set slack [worst_slack -max]
    unset_case_analysis [get_ports scan_en]
    return $slack
  }
  return [worst_slack -min]
}
set setup_before [eco_slack max]
set hold_before [eco_slack min]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Repair only where the routed level misses, and keep the database as it is otherwise
if {$setup_before < 0 || $hold_before < 0} {
  set block [ord::get_db_block]

  # Lock the placed cells, so that only new and resized cells move
  set hold_delay_cell HB1xp67_ASAP7_75t_R
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  # Repair setup by sizing alone, then hold, on the extracted parasitics
  # Buffering and cloning rebuild each net's tree from global routes, which a
  # routed database has only for the nets that the ECO itself touches, and
  # setup repair stopped there (RSZ-0074). The margin covers the rerouting
  # of the resized cells' nets.
  set eco_setup_margin_ps 4
  global_route -start_incremental
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $eco_setup_margin_ps \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -repair_tns 100
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin_ps

  # Delay the data pins of the endpoints that hold repair leaves (RSZ-0064)
  set added 0
  for {set round 0} {$round < 3} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
      lappend pins [get_property $path endpoint]
    }
    if {[llength $pins] == 0} {
      break
    }
    foreach pin $pins {
      insert_buffer -load_pins $pin -buffer_cell $hold_delay_cell \
        -buffer_name eco_hold_$added -net_name eco_hold_net_$added
      incr added
    }
  }
  puts "eco: $added hold delay cells on the endpoints that repair left"
  puts [format "eco: repaired, setup %.1f ps, hold %.1f ps" [eco_slack max] [eco_slack min]]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Take the wires off every net of a new or resized cell, and route them again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets rerouted"
  global_route -end_incremental -allow_congestion
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_thread_count $route_threads
  detailed_route -output_drc $out_dir/5_3_eco_drc.rpt \
    -or_seed 1 -verbose 1
  set markers [detailed_route_num_drvs]
  if {$markers > 0} {
    save_stage 5_3_eco_failed
    error "eco: detailed route left $markers markers"
  }
  save_stage 5_3_eco
  exec env STAGE=5_3_eco openroad -no_init -exit -threads 4 flow/lib/extract.tcl >@ stdout 2>@ stderr
  foreach corner $corners {
    read_spef -corner $corner $out_dir/5_3_eco.spef
  }
}
puts [format "eco: after, setup %.1f ps, hold %.1f ps" [eco_slack max] [eco_slack min]]
report_stage 5_3_eco

save_stage 5_3_eco
