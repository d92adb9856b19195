# Floorplan procedures

# Read the physical views and link a synthesized netlist
proc read_netlist {netlist {block_lefs {}}} {
  global tech_lef cell_lefs sram_lefs level
  foreach lef [concat [list $tech_lef] $cell_lefs $sram_lefs $block_lefs] {
    read_lef $lef
  }
  read_verilog $netlist
  link_design $level
}

# Place a group of ports evenly along one die edge, cycling through layers
proc spread_pins {side patterns span layers} {
  global die_width die_height
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  lassign $span from to
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $side {
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary -placed_status
    incr index
  }
  puts "spread_pins: $count pins on the $side edge from $from to $to um"
}

# Keep standard cells off a ring around a macro
proc keep_out_around {inst halo} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set margin [ord::microns_to_dbu $halo]
  set die [$block getDieArea]
  set x1 [expr {max([$box xMin] - $margin, [$die xMin])}]
  set y1 [expr {max([$box yMin] - $margin, [$die yMin])}]
  set x2 [expr {min([$box xMax] + $margin, [$die xMax])}]
  set y2 [expr {min([$box yMax] + $margin, [$die yMax])}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2 $inst
}
