# Timing and electrical ECO on the routed database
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

source flow/lib/eco_timing.tcl

# Note every cell's master, to list the changes by class at the end
set eco_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set eco_masters [$inst getName] [[$inst getMaster] getName]
}
set eco_class [dict create]
set eco_moves {}

# Write each changed cell with its class, and each moved register
proc write_eco_changes {} {
  global eco_masters eco_class eco_moves out_dir
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $eco_masters $name]} {
      lappend rows [list added $name - $master]
    } elseif {[dict get $eco_masters $name] ne $master} {
      set key [string map {\\ {}} $name]
      set class [expr {[dict exists $eco_class $key] ? [dict get $eco_class $key] : "resized"}]
      lappend rows [list $class $name [dict get $eco_masters $name] $master]
    }
  }
  foreach move $eco_moves {
    lappend rows [concat clock_move $move]
  }
  set handle [open $out_dir/5_3_eco_changes.txt w]
  puts $handle "# class cell from to, written by flow/lib/eco.tcl"
  foreach row [lsort -index 0 $rows] {
    puts $handle [join $row " "]
  }
  close $handle
  set counts [dict create]
  foreach row $rows {
    dict incr counts [lindex $row 0]
  }
  puts "eco: changes by class: $counts"
}

# Setup slack, in ps, that a cell keeps after it is made slower for hold
set eco_setup_spare_ps 30

set setup_before [eco_slack max]
set hold_before [eco_slack min]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Swap cells on the failing paths to another threshold flavour of the same layout
# The flavours share every shape but the threshold implant, so the routed
# wires stay as they are.
proc swap_flavour {cell order class} {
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
  dict set ::eco_class [get_full_name $cell] $class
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
    incr speed_ups [swap_flavour [get_cells $cell] {R L SL} setup]
  }
  unset_case_analysis [get_ports scan_en]
}
puts [format "eco: %d cells made faster, setup %.1f ps" $speed_ups [eco_slack max]]

# Speed up the driver of each net that reaches a pin over the slew limit
# A faster flavour drives harder on the same wires, as the scan enable
# buffers need that left 80 SE pins at up to 0.339 ns in run top-13.
set slew_drivers [dict create]
for {set round 0} {$round < 3} {incr round} {
  set drivers [dict create]
  foreach pin [slew_miss_pins $slew_limit_ns] {
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set swapped 0
  foreach cell [dict keys $drivers] {
    if {[swap_flavour [get_cells $cell] {R L SL} slew]} {
      dict set slew_drivers $cell 1
      incr swapped
    }
  }
  if {$swapped == 0} {
    break
  }
}
puts "eco: [dict size $slew_drivers] drivers made faster for slew, [count_slew_misses $slew_limit_ns] input pins over $slew_limit_ns ns"

# Slow down one cell with setup slack to spare on each hold path under the margin
# Hold is judged with scan_en free and the spare setup slack with it held at 0.
# The margin allows for the sign-off's own extraction, which differs a little
# from this stage's.
set eco_hold_margin_ps 2
set slow_downs 0
for {set round 0} {$round < 6 && [eco_slack min] < $eco_hold_margin_ps} {incr round} {
  set candidates {}
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $eco_hold_margin_ps] {
    lappend candidates [lmap pin [path_outputs $path] {get_full_name $pin}]
  }
  set_case_analysis 0 [get_ports scan_en]
  set cells {}
  foreach outputs $candidates {
    foreach pin $outputs {
      set spare [get_property [get_pins $pin] slack_max]
      set cell [get_full_name [get_cells -of_objects [get_pins $pin]]]
      if {[dict exists $slew_drivers $cell]} {
        continue
      }

      # Pass over cells already at the slowest flavour
      # Chosen, they ended the search on their path with nothing changed, and
      # run enc-13 kept -1.6 ps of hold behind an RVT buffer at a bank's pin.
      if {![regexp {_ASAP7_75t_(SL|L)$} [get_property [get_cells $cell] ref_name]]} {
        continue
      }
      if {![string is double -strict $spare] || $spare > $eco_setup_spare_ps} {
        dict set cells $cell 1
        break
      }
    }
  }
  foreach cell [dict keys $cells] {
    incr slow_downs [swap_flavour [get_cells $cell] {SL L R} hold]
  }
  unset_case_analysis [get_ports scan_en]
}
puts [format "eco: %d cells made slower, hold %.1f ps" $slow_downs [eco_slack min]]

# Move each register that lies far from its clock leaf to the nearest leaf of the same tree
# The tree builder can give a gate's leaf one register across the block, such
# as in_tile[3], clocked at the east edge from a leaf 159 um away at the west
# (151 ps of slew at TT in run enc-10). Leaves below one gate carry the same
# clock, so only the two nets change and no cell is added. The wire's slew
# grows with the square of its length, so 60 ps at TT is reached near 100 um.
# Registers nearer than that stay, since a move shifts their clock: at 40 um,
# two pixel input registers moved 69 um arrived early enough to miss hold at
# the banks by 17.6 ps (run enc-11's first try).
set far_register_um 100
proc rehang_far_registers {distance_um} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $distance_um]

  # Group the leaf buffers by the gate or root net above their chain
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set drives_flops 0
    foreach load [$output getITerms] {
      if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
        set drives_flops 1
      }
    }
    if {!$drives_flops} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    while {1} {
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq "" || ![string match clkbuf* [$driver getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    dict lappend leaves [$net getName] $inst
  }

  # Reconnect each far register to a leaf at under half its distance
  set touched [dict create]
  dict for {root group} $leaves {
    foreach inst $group {
      lassign [$inst getLocation] x y
      set leaf_net [[$inst findITerm Y] getNet]
      foreach load [$leaf_net getITerms] {
        set register [$load getInst]
        if {![string match SDFH* [[$register getMaster] getName]]} {
          continue
        }
        lassign [$register getLocation] register_x register_y
        set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
        if {$distance <= $limit} {
          continue
        }
        set nearest ""
        set best [expr {$distance / 2}]
        foreach other $group {
          lassign [$other getLocation] other_x other_y
          set other_distance [expr {abs($other_x - $register_x) + abs($other_y - $register_y)}]
          if {$other_distance < $best} {
            set best $other_distance
            set nearest $other
          }
        }
        if {$nearest eq ""} {
          continue
        }
        set near_net [[$nearest findITerm Y] getNet]
        $load disconnect
        $load connect $near_net
        dict set touched [$leaf_net getName] $leaf_net
        dict set touched [$near_net getName] $near_net
        puts [format "eco: %s moved from %s (%.1f um) to %s (%.1f um)" [$register getName] \
          [$inst getName] [ord::dbu_to_microns $distance] [$nearest getName] [ord::dbu_to_microns $best]]
        lappend ::eco_moves [list [$register getName] [$inst getName] [$nearest getName]]
      }
    }
  }
  return $touched
}

set block [ord::get_db_block]
global_route -start_incremental
set touched [rehang_far_registers $far_register_um]
puts "eco: [dict size $touched] clock nets changed"

# Keep to threshold swaps and clock net changes until routing of added cells is cured
# The detailed route of added cells stopped on flop pins without access
# (DRT-1231) in every try of runs enc-9 and top-11, on other untouched
# pins each time, so the cells below are not added for now.
set eco_add_cells 0
if {!$eco_add_cells && [dict size $touched] == 0} {
  puts "eco: [count_slew_misses $slew_limit_ns] input pins over $slew_limit_ns ns of slew, no cells added"
  puts [format "eco: after, setup %.1f ps, hold %.1f ps" [eco_slack max] [eco_slack min]]
  write_eco_changes
  report_stage 5_3_eco
  save_stage 5_3_eco
  exit
}

# Add cells for slew, port buffers and hold, and legalize them
set changed {}
if {$eco_add_cells} {
  # Record each cell's footprint, its master without the threshold flavour
  proc footprint {inst} {
    regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {} name
    return $name
  }
  set footprints [dict create]
  foreach inst [$block getInsts] {
    dict set footprints [$inst getName] [footprint $inst]
  }

  puts "eco: [count_slew_misses $slew_limit_ns] input pins over $slew_limit_ns ns of slew"

  # Buffer each port that meets logic directly
  puts "eco: [buffer_bare_ports eco_port_buffer] port buffers added"

  # Repair slew and capacitance on the extracted parasitics
  # New nets have no parasitics until they are routed, hence the margin.
  repair_design -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct
  puts "eco: [count_slew_misses $slew_limit_ns] input pins over $slew_limit_ns ns of slew after repair"

  # Repair hold with delay cells, keeping setup
  repair_timing -hold -hold_margin $hold_margin_ps

  # Delay the data pins of the endpoints that hold repair leaves (RSZ-0064)
  set hold_delay_cell HB1xp67_ASAP7_75t_R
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
  puts [format "eco: edited, setup %.1f ps, hold %.1f ps" [eco_slack max] [eco_slack min]]

  # Legalize new and resized cells around the others, which stay where they are
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $footprints $name] || [dict get $footprints $name] ne [footprint $inst]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  puts "eco: [llength $changed] new or resized cells"
}

# Take the wires off every changed clock net and every net of a new or resized cell, and route them again
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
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
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion
write_eco_changes
save_stage 5_3_eco_edit

# Route in a session of its own, again after each pin that it finds without access
# The router can stop on an untouched pin beside a new cell (DRT-1231). Taking
# the wires off that cell's nets as well lets the next try route it.
set cleared {}
for {set try 1} {1} {incr try} {
  set log $out_dir/logs/5_3_eco_route_$try.log
  set status [catch {exec env CLEAR=[join $cleared " "] \
    openroad -no_init -exit -threads 4 flow/lib/eco_route.tcl > $log 2>@1}]
  if {$status == 0} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [exec cat $log]]
  if {$try >= 4 || [llength $pins] == 0} {
    puts [exec tail -20 $log]
    error "eco: detailed route failed, see $log"
  }
  foreach {match pin} $pins {
    regsub {/[^/]*$} $pin {} inst
    puts "eco: try $try stopped on $pin, routing the nets of $inst again"
    lappend cleared $inst
  }
}
catch {puts [exec grep -E "^eco route:" $log]}
