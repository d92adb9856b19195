# OpenROAD session setup
source flow/lib/platform.tcl
source $platform_dir/liberty_suppressions.tcl

set level $::env(LEVEL)
set out_dir $build_root/$level
set sdc_file $::env(SDC)
set_thread_count 4
file mkdir $out_dir

# The SRAM views serve both corners, and the FF and SS tables differ in a few arcs.
suppress_message STA 1140
suppress_message STA 1111

# Read both corners, ss for setup and ff for hold, or the one that CORNER names
set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : {ss ff}}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [cell_libs $corner] $sram_libs] {
    read_liberty -corner $corner $lib
  }
}

# Read a level's own views, such as a hardened block, before linking
proc read_block_views {name} {
  global build_root corners
  foreach corner $corners {
    read_liberty -corner $corner $build_root/$name/views/${name}_$corner.lib
  }
}

# Routing layers, with M8 and M9 left to the supplies
set signal_layers {M2 M7}
set clock_layers {M5 M7}

# Keep a quarter of each layer's tracks free in global routing, by layer
set routing_adjustment {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# Detailed routing threads, pinned so that a run repeats exactly
set route_threads 8

# Set parasitics for estimation
proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl

  # The platform leaves M8 and M9 without resistance, which stops drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-01

  # The platform's clock wire is 51 ohm/um, but the tree routes on M5 at 19.
  set_wire_rc -clock -layer M5
}

# Open the database of a stage with its constraints
proc open_stage {stage} {
  global out_dir sdc_file dont_use_cells
  read_db $out_dir/$stage.odb

  # Count port budgets from the built tree once there is one, as the clock stage does
  set ::clock_tree_built [regexp {^[56]_|^4_cts} $stage]
  read_sdc $sdc_file
  set_parasitics
  set_dont_use $dont_use_cells

  # Free the HB delay cells, which the platform's xp pattern bars, for hold repair
  unset_dont_use [get_lib_cells */HB*xp67*]
}

# Connect new cells' supplies, and write the database through a temporary file
proc save_stage {stage} {
  global out_dir
  global_connect
  write_db $out_dir/$stage.odb.tmp
  file rename -force $out_dir/$stage.odb.tmp $out_dir/$stage.odb
}

# Report setup, hold and area into the stage's summary
proc report_stage {stage} {
  global out_dir
  set report $out_dir/$stage.rpt
  set handle [open $report w]
  puts $handle "stage $stage"
  puts $handle "instances [llength [get_cells *]]"
  puts $handle "setup_wns_ps [format %.1f [worst_slack -max]]"
  puts $handle "setup_tns_ps [format %.1f [total_negative_slack -max]]"
  puts $handle "hold_wns_ps [format %.1f [worst_slack -min]]"
  puts $handle "hold_tns_ps [format %.1f [total_negative_slack -min]]"
  close $handle
  puts "[string repeat = 20] $stage"
  puts [exec cat $report]
  report_design_area
  tee -file $report -append -quiet {report_design_area}
  tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
  tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 3 -digits 1}
}

# Buffer each port whose net meets logic directly, with the buffer at the port
# Scan chains are stitched after buffer_ports, so their scan_in ports reach
# the first flop directly, and buffer_ports leaves alone the outputs that
# case analysis holds constant in the flow, such as the top's gated scan_out.
proc buffer_bare_ports {prefix} {
  global min_buffer
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set direction [$bterm getIoType]
    if {$direction ni {INPUT OUTPUT}} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set buffer [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]
      if {$direction eq "INPUT" && !$buffer} {
        set bare 1
      }
      if {$direction eq "OUTPUT" && (!$buffer || [llength [$net getITerms]] > 1)} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set box [$bterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -net [$net getName] -buffer_cell $min_buffer -buffer_name ${prefix}_$count \
      -net_name ${prefix}_net_$count -location [list $x [expr {max($y, 1.0)}]]
    puts "port buffer on [$bterm getName]"
    incr count
  }
  return $count
}
