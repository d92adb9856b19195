# Scan enable tree

# Tree buffers from the LVT library, weakest first
# BUFx4f, BUFx6f and BUFx12f are left out. Their input is about twice that
# of the next larger cell, and the level above would drive it.
set scan_enable_cells {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Load a buffer may drive for each unit of its strength, in fF
# At SS these buffers give about 6 ps of output slew per fF at unit
# strength, so 10 fF a unit keeps each driver near 70 ps.
set scan_enable_load_per_unit 10

# Signal wire capacitance of the platform's estimate, in fF per um
set scan_enable_wire_cap 0.173

# Rebuild the buffer tree below a scan enable port by location
# Stops with an error if a load is left off the tree, or if a slew on the
# tree exceeds aim_ps at SS with placement parasitics.
proc build_scan_enable_tree {port aim_ps {group_size 20} {group_um 30} {repeat_um 60}} {
  global scan_enable_cells scan_enable_load_per_unit scan_enable_wire_cap
  set block [ord::get_db_block]
  set db [ord::get_db]
  set bterm [$block findBTerm $port]
  if {$group_size < 2} {
    error "scan enable: a group needs at least two loads"
  }
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan enable: no net on port $port"
  }

  # Keep the port's input buffer as the source when it is the port's only load
  set source [$bterm getNet]
  set port_loads [$source getITerms]
  set port_buffers {}
  if {[llength $port_loads] == 1 && [scan_enable_is_buffer [[lindex $port_loads 0] getInst]]} {
    set port_buffer [[lindex $port_loads 0] getInst]
    set source [scan_enable_output $port_buffer]

    # Give the port's buffer at least a repeater's strength
    # buffer_ports can leave a delay cell there (HB3xp67 in a trial of the
    # top), whose wire to the first repeater and the partition's pin saw 337 ps.
    set repeater_cell [lindex $scan_enable_cells 2]
    if {[lsearch -exact [lrange $scan_enable_cells 2 end] [[$port_buffer getMaster] getName]] < 0} {
      $port_buffer swapMaster [$db findMaster $repeater_cell]
    }
    lappend port_buffers $port_buffer
  }

  # Walk the buffers below the source, and take every other input as a load
  # Inverters and logic gates end the walk and stay on the tree as loads.
  set old_buffers {}
  set loads {}
  set fanout_before 0
  set pending [list $source]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net ne [$bterm getNet] && [llength [$net getBTerms]] > 0} {
      error "scan enable: net [$net getName] also drives a port"
    }
    set fanout 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      incr fanout
      set inst [$pin getInst]
      if {[scan_enable_is_buffer $inst] && [scan_enable_output $inst] ne "NULL"} {
        lappend old_buffers $inst
        lappend pending [scan_enable_output $inst]
      } else {
        lappend loads $pin
      }
    }
    set fanout_before [expr {max($fanout_before, $fanout)}]
  }
  set kinds [dict create]
  foreach pin $loads {
    dict incr kinds "[[[$pin getInst] getMaster] getName]/[[$pin getMTerm] getName]"
  }
  puts "scan enable: $port drives [llength $loads] loads through [llength $old_buffers] buffers, fanout up to $fanout_before"
  dict for {kind count} $kinds {
    puts "scan enable:   $count $kind"
  }
  if {[llength $loads] == 0} {
    error "scan enable: no loads below $port"
  }

  # Remove the old buffers and their nets
  # odb removes exactly these instances. remove_buffers with an empty list
  # would strip every buffer in the design, the clock tree included.
  foreach pin $loads {
    $pin disconnect
  }
  foreach inst $old_buffers {
    set output [scan_enable_output $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }

  # Build the tree from the loads up, one level a round
  # Each level bisects its loads into groups of at most group_size, with a
  # buffer at each group's centroid, and the span allowed grows by group_um
  # a level. Grouped by count alone, or with the span doubled each level,
  # a net of 20 buffers over 65 by 110 um of the partition saw 187 ps of
  # slew behind a BUFx24, because the wire's resistance dominates there.
  set items {}
  foreach pin $loads {
    if {![[[$pin getInst] getMaster] isBlock]} {
      lappend items [list $pin {*}[scan_enable_pin_location $pin]]
    }
  }
  set new_buffers {}
  set level 0
  set span [ord::microns_to_dbu $group_um]
  while {[llength $items] > 1 || ($level == 0 && [llength $items] > 0)} {
    incr level
    set groups [scan_enable_groups $items $group_size $span]
    set next {}
    set cells [dict create]
    set widest 0
    set first [llength $new_buffers]
    foreach group $groups {

      # Pass a lone buffer on to the next level
      if {$level > 1 && [llength $group] == 1} {
        lappend next [lindex $group 0]
        continue
      }
      set sum_x 0
      set sum_y 0
      set pin_load 0.0
      foreach item $group {
        lassign $item pin x y
        incr sum_x $x
        incr sum_y $y
        set pin_load [expr {$pin_load + [scan_enable_pin_cap $pin]}]
      }
      set mid_x [expr {$sum_x / [llength $group]}]
      set mid_y [expr {$sum_y / [llength $group]}]

      # Size the buffer for its pins and a star wire to them
      set wire 0
      foreach item $group {
        lassign $item pin x y
        incr wire [expr {abs($x - $mid_x) + abs($y - $mid_y)}]
      }
      set load [expr {$pin_load + $scan_enable_wire_cap * [ord::dbu_to_microns $wire]}]
      set cell [lindex $scan_enable_cells end]
      foreach candidate $scan_enable_cells {
        regexp {BUFx(\d+)} $candidate -> strength
        if {$load <= $strength * $scan_enable_load_per_unit} {
          set cell $candidate
          break
        }
      }
      dict incr cells $cell

      # Place the buffer at the centroid and connect the group to it
      set buffer [scan_enable_buffer [llength $new_buffers] $cell $mid_x $mid_y [lmap item $group {lindex $item 0}]]
      lappend new_buffers $buffer
      lappend next [list [scan_enable_input_pin $buffer] $mid_x $mid_y]
      set widest [expr {max($widest, [llength $group])}]
    }
    puts "scan enable: level $level, [expr {[llength $new_buffers] - $first}] buffers for [llength $items] loads, fanout up to $widest, cells $cells"
    set items $next
    set span [expr {$span + [ord::microns_to_dbu $group_um]}]
  }

  # Drive the root from the source through repeaters, one each repeat_um
  # The port's buffer drove the long wire to the root at the tree's
  # centroid, and the root's input saw 166 ps in run top-16's placed
  # database. With the root beside the port instead, its far loads saw 365 ps.
  lassign [scan_enable_source_location $source $bterm] source_x source_y
  set repeater_cell [lindex $scan_enable_cells 2]
  foreach item $items {
    lassign $item input x y
    set distance [expr {abs($x - $source_x) + abs($y - $source_y)}]
    set repeaters [expr {int($distance / [ord::microns_to_dbu $repeat_um])}]
    for {set step $repeaters} {$step > 0} {incr step -1} {
      set fraction [expr {double($step) / ($repeaters + 1)}]
      set buffer [scan_enable_buffer [llength $new_buffers] $repeater_cell \
        [expr {int($source_x + ($x - $source_x) * $fraction)}] \
        [expr {int($source_y + ($y - $source_y) * $fraction)}] [list $input]]
      lappend new_buffers $buffer
      set input [scan_enable_input_pin $buffer]
    }
    $input connect $source
    puts "scan enable: root [format %.1f [ord::dbu_to_microns $distance]] um from the source, behind $repeaters repeaters"
  }

  # Hang the pins of hardened blocks on the source net
  # A block's own tree follows its pin, and its budget counts from the
  # port. Hung at a leaf, the partition's pin in run top-16's placed
  # database missed setup by 247 ps.
  foreach pin $loads {
    if {[[[$pin getInst] getMaster] isBlock]} {
      $pin connect $source
    }
  }
  global_connect

  # Upsize each buffer whose net sees more than the aim, a step a round
  # The load rule above leaves out wire resistance, which binds on the
  # long nets near the root.
  set nets [list $source]
  foreach inst $new_buffers {
    lappend nets [scan_enable_output $inst]
  }
  for {set round 1} {$round < [llength $scan_enable_cells]} {incr round} {
    estimate_parasitics -placement
    set resized 0
    foreach inst [concat $port_buffers $new_buffers] {
      set index [lsearch -exact $scan_enable_cells [[$inst getMaster] getName]]
      if {$index < 0 || $index == [llength $scan_enable_cells] - 1} {
        continue
      }
      if {[lindex [scan_enable_worst_slew [list [scan_enable_output $inst]]] 0] > $aim_ps} {
        $inst swapMaster [$db findMaster [lindex $scan_enable_cells $index+1]]
        incr resized
      }
    }
    puts "scan enable: round $round, $resized buffers upsized"
    if {$resized == 0} {
      break
    }
  }

  # Legalize the new buffers alone, with every other placed cell locked
  set new [dict create]
  foreach inst $new_buffers {
    dict set new [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Check that every load hangs on a new buffer
  set loose 0
  foreach pin $loads {
    set net [$pin getNet]
    if {$net eq "NULL" || ($net ne $source && ![string match scan_enable_net_* [$net getName]])} {
      incr loose
    }
  }

  # Measure slew at the loads and at the tree's own inputs with placement parasitics
  estimate_parasitics -placement
  lassign [scan_enable_worst_slew $nets 0] worst worst_pin
  lassign [scan_enable_worst_slew $nets 1] worst_tree worst_tree_pin
  set fanout_after 0
  foreach net $nets {
    set fanout_after [expr {max($fanout_after, [llength [$net getITerms]] - 1)}]
  }
  puts [format "scan enable: %s %d loads, %d buffers in %d levels (%d before), worst fanout %d (%d before), worst load slew %.1f ps at %s, worst buffer input slew %.1f ps at %s" \
    $port [llength $loads] [llength $new_buffers] $level [llength $old_buffers] $fanout_after $fanout_before \
    $worst $worst_pin $worst_tree $worst_tree_pin]
  if {$loose > 0} {
    error "scan enable: $loose loads left off the tree"
  }
  if {max($worst, $worst_tree) > $aim_ps} {
    error [format "scan enable: slew of %.1f ps is over the aim of %.1f ps" [expr {max($worst, $worst_tree)}] $aim_ps]
  }
  return $new_buffers
}

# Split located pins {pin x y} along the longer side until each group is small enough
# The span is the longest side allowed, in database units.
# The cut falls on a whole number of full groups, so few groups are left short.
proc scan_enable_groups {items size span} {
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set count [llength $items]
  if {$count == 1 || ($count <= $size && max($width, $height) <= $span)} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set groups [expr {($count + $size - 1) / $size}]
  set cut [expr {$groups > 1 ? $size * ($groups / 2) : $count / 2}]
  return [concat [scan_enable_groups [lrange $sorted 0 $cut-1] $size $span] \
    [scan_enable_groups [lrange $sorted $cut end] $size $span]]
}

# Place a tree buffer and connect the given input pins to it
proc scan_enable_buffer {index cell x y pins} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] scan_enable_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block scan_enable_net_$index]
  [scan_enable_output_pin $buffer] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  return $buffer
}

# Buffers and delay cells, which the walk passes through
proc scan_enable_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Input and output pins of a buffer, and its output net
proc scan_enable_input_pin {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      return $pin
    }
  }
}

proc scan_enable_output_pin {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
}

proc scan_enable_output {inst} {
  return [[scan_enable_output_pin $inst] getNet]
}

# Worst slew over the input pins of nets, at the loads or at the buffers, and its pin
# slew_max is the worst over the corners loaded, which is SS's.
proc scan_enable_worst_slew {nets {buffers -1}} {
  set worst 0.0
  set worst_pin ""
  foreach net $nets {
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter direction==input] {
      set buffer [regexp {^(BUF|HB)} [get_property [get_cells -of_objects $pin] ref_name]]
      if {$buffers >= 0 && $buffer != $buffers} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  return [list $worst $worst_pin]
}

# Location of a net's driver, a cell or the port, in database units
proc scan_enable_source_location {net bterm} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [scan_enable_pin_location $pin]
    }
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Middle of a pin's shapes, in database units
proc scan_enable_pin_location {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Largest input capacitance of a pin over the corners, in fF
proc scan_enable_pin_cap {pin} {
  global scan_enable_pin_caps
  set key "[[[$pin getInst] getMaster] getName]/[[$pin getMTerm] getName]"
  if {![info exists scan_enable_pin_caps($key)]} {
    set cap 0.0
    foreach lib_pin [get_lib_pins -quiet */$key] {
      set cap [expr {max($cap, [get_property $lib_pin capacitance])}]
    }
    set scan_enable_pin_caps($key) $cap
  }
  return $scan_enable_pin_caps($key)
}
