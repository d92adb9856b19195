# Scan chain stitch
source flow/lib/setup.tcl
source flow/$level/setup.tcl
open_stage 3_1_global_place

set block [ord::get_db_block]
set column_width [ord::microns_to_dbu 5.0]

# Return the net that a port's signal takes inside, past its port buffer
proc port_net {name} {
  global block
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Return a flop's QN net, making one if the output is open
proc output_net {inst} {
  global block
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $pin connect $net
  }
  return $net
}

# Drive an output port from a net, through its port buffer if it has one
proc drive_port {name net} {
  global block
  set port [$block findBTerm $name]
  set old_net [$port getNet]
  set driver "NULL"
  if {$old_net ne "NULL"} {
    foreach pin [$old_net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $net
  } else {
    $port disconnect
    $port connect $net
  }
}

# Order flops by clock net, and each net's flops along columns, down one and up the next
# Neighbours on one gated net share a leaf of the tree, so the shift paths
# between them need little hold repair.
proc serpentine {flops} {
  global column_width
  set groups {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $x $y $inst]
  }
  set ranked {}
  dict for {net members} $groups {
    set count [llength $members]
    set x [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 0}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 1}]] / $count}]
    lappend ranked [list {*}[serpentine_key $x $y] $net]
  }
  set ordered {}
  foreach group [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {
    set keyed {}
    foreach item [dict get $groups [lindex $group 2]] {
      lassign $item x y inst
      lappend keyed [list {*}[serpentine_key $x $y] $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $item 2]
    }
  }
  return $ordered
}

# Return the column of a point and its position along the column's direction
proc serpentine_key {x y} {
  global column_width
  set column [expr {int($x) / $column_width}]
  return [list $column [expr {$column % 2 ? -int($y) : int($y)}]]
}

# Build each clock's chains from south to north bands of equal length
set report [open $out_dir/scan_chains.txt w]
foreach {clock chains} $scan_groups {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $y $inst]
    }
  }
  set flops [lmap item [lsort -integer -index 0 $flops] {lindex $item 1}]
  set total [llength $flops]
  set count [llength $chains]
  puts "scan: $total flops on $clock into chains $chains"

  for {set band 0} {$band < $count} {incr band} {
    set chain [lindex $chains $band]
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set members [serpentine [lrange $flops $first $last]]

    # A chain must not end on a synchronizer's first stage, so move such flops inward
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [string match *meta_q* [[lindex $members $end] getName]]} {
      set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
      incr end -1
    }

    # Connect scan_in, each QN to the next SI, and the last QN to scan_out
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
      set pin [$inst findITerm SI]
      $pin disconnect
      $pin connect $previous
      set previous [output_net $inst]
    }
    drive_port "scan_out\[$chain\]" $previous
    set length [llength $members]
    puts "scan: chain $chain on $clock, $length flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
    puts $report "$chain $clock $length [[lindex $members 0] getName] [[lindex $members end] getName]"
  }
}
close $report

# Remove tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net "NULL"
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      set net [$pin getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    puts "scan: removing unloaded [$inst getName]"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# Check that every scan flop has its SI connected
set open_inputs 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open_inputs
  }
}
if {$open_inputs > 0} {
  error "$open_inputs scan flops have no scan input"
}

save_stage 3_2_stitch
