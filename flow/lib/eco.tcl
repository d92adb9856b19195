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
# Setup slack, in ps, that a cell keeps after it is made slower for hold
set eco_setup_spare_ps 30

set setup_before [eco_slack max]
set hold_before [eco_slack min]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Swap cells on the failing paths to another threshold flavour of the same layout
# The flavours share every shape but the threshold implant, so the routed
# wires stay as they are. Resized and added cells needed new routing, and
# the detailed route of those stopped on an untouched pin (DRT-1231).
proc swap_flavour {cell order} {
  set name [get_property $cell ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> base flavour]} {
    return 0
  }
  set next [lindex $order [expr {[lsearch $order $flavour] + 1}]]
  if {$next eq ""} {
    return 0
  }
  set target [get_lib_cells -quiet */$base$next]
  if {[llength $target] == 0} {
    return 0
  }
  replace_cell $cell [lindex $target 0]
  return 1
}

# Output pins of the cells along a path, from its end back to its start
proc path_outputs {path} {
  set outputs {}
  foreach point [lreverse [get_property $path points]] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  return $outputs
}

# Speed up every cell on each setup path that misses, SLVT last
set speed_ups 0
for {set round 0} {$round < 6 && [eco_slack max] < 0} {incr round} {
  set_case_analysis 0 [get_ports scan_en]
  set cells {}
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [path_outputs $path] {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach cell [dict keys $cells] {
    incr speed_ups [swap_flavour [get_cells $cell] {R L SL}]
  }
  unset_case_analysis [get_ports scan_en]
}
puts [format "eco: %d cells made faster, setup %.1f ps" $speed_ups [eco_slack max]]

# Slow down one cell with setup slack to spare on each hold path that misses
# Hold is judged with scan_en free and the spare setup slack with it held at 0.
set slow_downs 0
for {set round 0} {$round < 6 && [eco_slack min] < 0} {incr round} {
  set candidates {}
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
    lappend candidates [lmap pin [path_outputs $path] {get_full_name $pin}]
  }
  set_case_analysis 0 [get_ports scan_en]
  set cells {}
  foreach outputs $candidates {
    foreach pin $outputs {
      set spare [get_property [get_pins $pin] slack_max]
      if {![string is double -strict $spare] || $spare > $eco_setup_spare_ps} {
        dict set cells [get_full_name [get_cells -of_objects [get_pins $pin]]] 1
        break
      }
    }
  }
  foreach cell [dict keys $cells] {
    incr slow_downs [swap_flavour [get_cells $cell] {SL L R}]
  }
  unset_case_analysis [get_ports scan_en]
}
puts [format "eco: %d cells made slower, hold %.1f ps" $slow_downs [eco_slack min]]

puts [format "eco: after, setup %.1f ps, hold %.1f ps" [eco_slack max] [eco_slack min]]
report_stage 5_3_eco

save_stage 5_3_eco
