# Clock tree procedures

# Take the banks' clock pins off the tree, which would otherwise put them on a macro tree of their own
# Each bank is taken off with the clock gate that drives it, whose clock
# pin is the one to hang. Returns each bank, that pin and its net.
proc detach_bank_clocks {masters} {
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set pin [$inst findITerm clk]
    foreach driver [[$pin getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set pin [[$driver getInst] findITerm CLK]
      }
    }
    lappend banks $inst $pin [$pin getNet]
    $pin disconnect
  }
  return $banks
}

# Hang each bank's clock gate one level above the nearest buffer that clocks flops on its own clock net
# Each bank has a clock gate of its own, which is placed at the bank's
# clock pin and fed from the input of the nearest leaf net's driver. The
# bank then arrives about when its registers do, as a bank buffer did in
# run enc-12, and its 25 fF clock pin and wire stay off the leaf net. The
# distance counts from the bank's clock pin, which lies at the far end of
# the top's tall banks.
proc hang_bank_clocks {banks} {
  foreach {inst clock_pin root_net} $banks {
    set gate [$clock_pin getInst]
    if {$gate eq $inst} {
      error "clock: [$inst getName] has no clock gate of its own"
    }
    set pin_box [[$inst findITerm clk] getBBox]
    set bank_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set bank_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest $root_net
    set best_distance 1e12
    set pending [list $root_net]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach pin [$net getITerms] {
        set load [$pin getInst]
        if {![$pin isInputSignal] || ![string match BUF* [[$load getMaster] getName]]} {
          continue
        }
        set output [[$load findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        lappend pending $output
        set drives_flops 0
        foreach sink [$output getITerms] {
          if {[string match SDFH* [[[$sink getInst] getMaster] getName]]} {
            set drives_flops 1
          }
        }
        if {!$drives_flops} {
          continue
        }
        lassign [$load getLocation] x y
        set distance [expr {abs($x - $bank_x) + abs($y - $bank_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set nearest $net
        }
      }
    }

    # Feed the gate from the input of the nearest net's driver
    set source $nearest
    foreach pin [$nearest getITerms] {
      set driver [$pin getInst]
      if {[$pin isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
        set source [[$driver findITerm A] getNet]
      }
    }
    $gate setLocation [$pin_box xMin] [$pin_box yMin]
    $gate setPlacementStatus PLACED
    $clock_pin connect $source
    puts "clock: [$inst getName] through [$gate getName] from [$source getName]"
  }
}

# Clock pins of the registers at the named ports, found through the ports' logic
# Input ports count the registers that they reach, output ports the
# registers that reach them.
proc port_register_clock_pins {patterns} {
  set pins [dict create]
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -from $port -endpoints_only -flat -only_cells]
      } else {
        set cells [get_fanin -to $port -startpoints_only -flat -only_cells]
      }
      foreach cell $cells {
        set master [get_property $cell ref_name]
        if {[string match SDF* $master] || [string match DFF* $master]} {
          dict set pins "[string map {\\ {}} [get_full_name $cell]]/CLK" 1
        }
      }
    }
  }
  return [dict keys $pins]
}

# Mean clock arrival of the given pins
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# Register clock pins below a clock gate, through the tree's buffers
proc gate_register_pins {gate} {
  set registers {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set load [$pin getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$load findITerm Y] getNet]
      } elseif {[[$pin getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        lappend registers "[string map {\\ {}} [$load getName]]/CLK"
      }
    }
  }
  return $registers
}

# Bring each gate of port registers within margin_ps of the port registers' mean
# The tree builder balances a gate's clock pin with the registers around
# it, not with the ports, so a gate whose pin lands on a late branch puts
# all its port registers late. A late gate is fed one level nearer the
# root. An early one gets up to three cells in front of its clock pin, each
# the one of delay_cells that brings its registers nearest the mean.
proc balance_port_gates {patterns margin_ps delay_cells} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set port_pins [port_register_clock_pins $patterns]
  set is_port [dict create]
  foreach pin $port_pins {
    dict set is_port $pin 1
  }
  estimate_parasitics -placement
  set mean [mean_arrival $port_pins]
  puts [format "clock: %d port registers, mean arrival %.1f ps" [llength $port_pins] $mean]

  # The port registers below each gate, and how far their mean lies from the ports' mean
  set gates {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set below {}
    foreach pin [gate_register_pins $gate] {
      if {[dict exists $is_port $pin]} {
        lappend below $pin
      }
    }
    if {[llength $below] > 0} {
      lappend gates $gate $below [expr {[mean_arrival $below] - $mean}]
    }
  }

  # Lift each late gate one level
  set lifted 0
  foreach {gate below offset} $gates {
    if {$offset <= $margin_ps} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    foreach pin [[$clock_pin getNet] getITerms] {
      set driver [$pin getInst]
      if {[$pin isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
        $clock_pin connect [[$driver findITerm A] getNet]
        puts [format "clock: %s, %d port registers %+.1f ps from the mean, fed above %s" \
          [$gate getName] [llength $below] $offset [$driver getName]]
        incr lifted
      }
    }
  }

  # Delay each early gate, a cell at a time
  set delayed 0
  foreach {gate below offset} $gates {
    if {$offset >= -$margin_ps} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    for {set count 0} {$count < 3 && $offset < -$margin_ps} {incr count} {
      set name portdelay_${delayed}_$count
      set cell [odb::dbInst_create $block [$db findMaster [lindex $delay_cells 0]] $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      set source [$clock_pin getNet]
      $clock_pin disconnect
      [$cell findITerm A] connect $source
      [$cell findITerm Y] connect $net
      $clock_pin connect $net
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set best {}
      foreach master $delay_cells {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        estimate_parasitics -placement
        set new_offset [expr {[mean_arrival $below] - [mean_arrival $port_pins]}]
        if {$best eq {} || abs($new_offset) < abs([lindex $best 1])} {
          set best [list $master $new_offset]
        }
      }
      lassign $best master offset
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      puts [format "clock: %s, %d port registers, %s in front, now %+.1f ps from the mean" \
        [$gate getName] [llength $below] $master $offset]
    }
    incr delayed
  }
  estimate_parasitics -placement
  set arrivals [lsort -real [lmap pin $port_pins {get_property [get_pins $pin] arrival_max_rise}]]
  set mean [mean_arrival $port_pins]
  puts [format "clock: %d late gates lifted and %d early gates delayed; port registers %+.1f to %+.1f ps from their mean %.1f ps" \
    $lifted $delayed [expr {[lindex $arrivals 0] - $mean}] [expr {[lindex $arrivals end] - $mean}] $mean]
}

# Write the insertion delay at ss to every clocked register and to each bank
proc report_insertion {banks stage} {
  global out_dir
  set report $out_dir/${stage}_latency.txt
  set handle [open $report w]
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $handle [format "clock pins %d: insertion min %.1f mean %.1f max %.1f ps" [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end]]
  foreach {inst clock_pin root_net} $banks {
    set arrival [get_property [get_pins "[$inst getName]/clk"] arrival_max_rise]
    lassign [$inst getLocation] x y
    puts $handle [format "%-40s x %6.1f y %6.1f insertion %6.1f ps" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $arrival]
  }
  close $handle
  puts [exec cat $report]
}

# Move every clock gate to its SLVT twin of the same footprint
# The RTL instantiates RVT gates and the flow keeps ICG cells from repair,
# so the tree's SLVT rule is applied here.
proc use_slvt_clock_gates {} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(ICG\w+)_ASAP7_75t_(L|R)$} $name -> base flavour]} {
      $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
      incr swapped
    }
  }
  puts "clock: $swapped clock gates moved to SLVT"
}

# Buffer the clock pin's net with one SLVT buffer beside the pin
# The port's BUFx2 would otherwise drive the wire to the tree's first
# buffers and the encode clock gate, about 120 ps at SS on the top.
set clock_pin_buffer BUFx6f_ASAP7_75t_SL
proc buffer_clock_pin {port cell} {
  set block [ord::get_db_block]
  set pin [$block findBTerm $port]
  set box [$pin getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set net [$pin getNet]
  set loads [llength [$net getITerms]]
  insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name ${port}_pin_buffer \
    -net_name ${port}_pin_buffered -location [list $x [expr {max($y, 1.0)}]]
  puts "clock: $cell at the $port pin ($x, $y) drives its $loads loads"
}

# Move each leaf buffer of the tree, with its dummy loads, to the middle of its registers
# The tree leaves some leaf buffers on their branch's point, up to 60 um
# from the registers that they clock, and that wire took the clock slew at
# TT to 87 ps in run top-10.
set leaf_move_um 10
proc move_leaf_buffers {distance_um} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set loads {}
    set dummies {}
    set leaf 1
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
        lappend loads $load
      } elseif {[string match clkload* [[$load getInst] getName]]} {
        lappend dummies [$load getInst]
      } elseif {[$load getInst] ne $inst} {
        set leaf 0
      }
    }
    if {!$leaf || [llength $loads] == 0} {
      continue
    }
    dict set parents [[[$inst findITerm A] getNet] getName] 1
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [[$load getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set mid_x [expr {$sum_x / [llength $loads]}]
    set mid_y [expr {$sum_y / [llength $loads]}]
    lassign [$inst getLocation] x y
    if {abs($x - $mid_x) + abs($y - $mid_y) > [ord::microns_to_dbu $distance_um]} {
      foreach cell [concat $inst $dummies] {
        $cell setLocation $mid_x $mid_y
      }
      incr moved
    }
  }
  puts "clock: $moved leaf buffers moved to their registers"

  # Move the branch buffers above them to the middle of their loads, level by level
  # The tree builder can leave a branch buffer far from all of its leaves,
  # and it then drives their whole distance on one net. In run enc-10's
  # first tree, one at y = 58 um fed seven leaves near y = 5 um and two
  # banks, and its far leaf saw 317 ps of slew and 437 ps of insertion.
  set block [ord::get_db_block]
  for {set level 0} {$level < 4 && [info exists parents]} {incr level} {
    set next [dict create]
    set branches 0
    foreach name [dict keys $parents] {
      set net [$block findNet $name]
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq "" || ![regexp {^clkbuf_[1-9]} [$driver getName]]} {
        continue
      }
      set sum_x 0
      set sum_y 0
      set count 0
      set dummies {}
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {$cell eq $driver} {
          continue
        }
        if {[string match clkload* [$cell getName]]} {
          lappend dummies $cell
          continue
        }
        lassign [$cell getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      if {$count == 0} {
        continue
      }
      set mid_x [expr {$sum_x / $count}]
      set mid_y [expr {$sum_y / $count}]
      lassign [$driver getLocation] x y
      if {abs($x - $mid_x) + abs($y - $mid_y) > [ord::microns_to_dbu $distance_um]} {
        foreach cell [concat $driver $dummies] {
          $cell setLocation $mid_x $mid_y
        }
        dict set next [[[$driver findITerm A] getNet] getName] 1
        incr branches
      }
    }
    puts "clock: $branches branch buffers [expr {$level + 1}] levels above the leaves moved to their loads"
    set parents $next
    if {[dict size $parents] == 0} {
      break
    }
  }
  detailed_placement
}

# Split each clock gate whose registers spread wider than span_um into gates of its own for each cluster
# The tree builder drives a gate's whole subtree from one buffer beside the
# gate. In run enc-14 lane 2's raw_high gate spread its registers over
# 90 x 30 um, and that buffer's 56 fF net took its farthest branches to
# 361 ps flat, against a bulk of 280 to 300 ps. A register cluster is cut in
# two at the middle of its longer side until its box's half perimeter is
# within span_um. The largest cluster keeps the gate; each other cluster
# gets a copy of it (same cell, clock, enable and test enable) at its
# centroid, so the tree builder reaches it from the ungated tree nearby.
# A cluster of more than max_registers is cut in two as well, so that the
# gate cell can drive its branch buffers without a root buffer (see
# drop_gate_roots). Returns the number of copies.
set gate_span_um 60
proc split_wide_gates {span_um {max_registers 1000000}} {
  set block [ord::get_db_block]
  set span [ord::microns_to_dbu $span_um]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set copies 0
  set split 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach pin [$output getITerms] {
      if {[$pin isInputSignal]} {
        lassign [[$pin getInst] getLocation] x y
        lappend sinks [list $pin $x $y]
      }
    }
    set clusters [split_gate_clusters $sinks $span $max_registers]
    if {[llength $clusters] < 2} {
      continue
    }
    incr split
    set clusters [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $clusters]
    set index 0
    foreach cluster [lrange $clusters 1 end] {
      incr index
      set name [$gate getName]_c$index
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      set copy_net [odb::dbNet_create $block [$output getName]_c$index]
      $copy_net setSigType CLOCK
      foreach terminal {CLK ENA SE} {
        [$copy findITerm $terminal] connect [[$gate findITerm $terminal] getNet]
      }
      [$copy findITerm GCLK] connect $copy_net
      set sum_x 0
      set sum_y 0
      foreach sink $cluster {
        lassign $sink pin x y
        $pin disconnect
        $pin connect $copy_net
        incr sum_x $x
        incr sum_y $y
      }
      $copy setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
      $copy setPlacementStatus PLACED
      incr copies
    }
    puts [format "clock: %s split into %d gates of %s registers" [$gate getName] [llength $clusters] \
      [join [lmap cluster $clusters {llength $cluster}] /]]
  }
  global_connect
  detailed_placement
  puts "clock: $split gates wider than $span_um um split, $copies copies"
  return $copies
}

# Cut a list of {pin x y} in two at the middle of its box's longer side until each box is within span and count
proc split_gate_clusters {sinks span {max_registers 1000000}} {
  if {[llength $sinks] < 2} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  if {($x1 - $x0) + ($y1 - $y0) <= $span && [llength $sinks] <= $max_registers} {
    return [list $sinks]
  }
  if {$x1 - $x0 >= $y1 - $y0} {
    set axis 1
    set middle [expr {($x0 + $x1) / 2}]
  } else {
    set axis 2
    set middle [expr {($y0 + $y1) / 2}]
  }
  set low {}
  set high {}
  foreach sink $sinks {
    if {[lindex $sink $axis] <= $middle} {
      lappend low $sink
    } else {
      lappend high $sink
    }
  }
  return [concat [split_gate_clusters $low $span $max_registers] [split_gate_clusters $high $span $max_registers]]
}

# Give each cluster of a wide leaf-level net a copy of the net's driver
# The global router joins a net's pins by a shortest Steiner tree, which
# need not pass near the driver. In run enc-17 the net clknet_3_7_0_clk fed
# 14 leaf buffers over 22 x 58 um from a driver at their middle, after the
# delay buffers between them had been removed. Routed, its south-east
# leaves hung at the end of a 100 um path round by the north, with 141 ps
# of slew and 46 ps of wire, and their registers were the latest in the
# block (305.9 ps). Each net that feeds only leaf buffers and gates is cut
# into clusters within span_um (half perimeter) as the gates are. The
# largest cluster keeps the driver, moved to its centroid, and every other
# cluster gets a copy of the driver at its own centroid, fed from the
# driver's input, so the depth of the tree does not change. Upper levels
# are left as the builder balanced them: cutting them as well took the
# latest register from 304 to 380 ps in a trial. A buffer in series for
# each far cluster, the other way round, added a level and ended 8 ps later
# at global routing than these copies.
set branch_span_um 50
proc split_wide_branches {span_um} {
  set block [ord::get_db_block]
  set span [ord::microns_to_dbu $span_um]
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set sinks {}
    foreach pin [$output getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set load [$pin getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master] && ![drives_clock_sinks $load]} {
        set sinks {}
        break
      }
      if {![string match BUF* $master] && ![string match ICG* $master]} {
        set sinks {}
        break
      }
      lassign [$load getLocation] x y
      lappend sinks [list $pin $x $y]
    }
    if {[llength $sinks] >= 3} {
      lappend nets [list $inst $sinks]
    }
  }
  set copies 0
  set split 0
  foreach entry $nets {
    lassign $entry driver sinks
    set clusters [split_gate_clusters $sinks $span]
    if {[llength $clusters] < 2} {
      continue
    }
    incr split
    set clusters [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $clusters]
    set input [[$driver findITerm A] getNet]
    set output [[$driver findITerm Y] getNet]
    set index 0
    foreach cluster $clusters {
      set sum_x 0
      set sum_y 0
      foreach sink $cluster {
        lassign $sink pin x y
        incr sum_x $x
        incr sum_y $y
      }
      set mid_x [expr {$sum_x / [llength $cluster]}]
      set mid_y [expr {$sum_y / [llength $cluster]}]
      if {$index == 0} {
        $driver setLocation $mid_x $mid_y
        incr index
        continue
      }
      set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_s$index]
      set copy_net [odb::dbNet_create $block [$output getName]_s$index]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $copy_net
      foreach sink $cluster {
        set pin [lindex $sink 0]
        $pin disconnect
        $pin connect $copy_net
      }
      $copy setLocation $mid_x $mid_y
      $copy setPlacementStatus PLACED
      incr copies
      incr index
    }
    puts [format "clock: %s split into %d nets of %s buffers" [$driver getName] [llength $clusters] \
      [join [lmap cluster $clusters {llength $cluster}] /]]
  }
  global_connect
  detailed_placement
  puts "clock: $split leaf-level nets wider than $span_um um split, $copies driver copies"
  return $copies
}

# Whether a buffer drives a register, bank or gate
proc drives_clock_sinks {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && ![string match BUF* [[[$pin getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Remove the tree's delay buffers wherever every register below them stays at or after the earliest register
# The tree builder balances the gated subtrees on its own delay model,
# which left most gated registers 30 to 40 ps later than those of the
# deepest subtrees in run enc-10. A removal that would take any register below it earlier
# than the earliest register in the block is not made, so skew does not
# grow. Buffers nearest the root go first, one level a round.
proc trim_delay_buffers {} {
  set floor 1e9
  estimate_parasitics -placement
  foreach pin [all_registers -clock_pins] {
    if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set floor [expr {min($floor, [get_property $pin arrival_max_rise])}]
    }
  }
  set removed 0
  while {1} {
    set candidates {}
    foreach inst [get_cells delaybuf*] {
      lappend candidates [list $inst [get_property [get_pins -of_objects $inst -filter direction==input] arrival_max_rise]]
    }
    set below_chosen [dict create]
    set chosen {}
    foreach candidate [lsort -real -index 1 $candidates] {
      lassign $candidate inst input_arrival
      set name [get_full_name $inst]
      if {[dict exists $below_chosen $name]} {
        continue
      }
      lassign [clock_fanout [sta::sta_to_db_inst $inst]] registers delays
      if {[llength $registers] == 0} {
        continue
      }
      set step [expr {[get_property [get_pins -of_objects $inst -filter direction==output] arrival_max_rise] - $input_arrival}]
      set earliest 1e9
      foreach pin $registers {
        set earliest [expr {min($earliest, [get_property [get_pins $pin] arrival_max_rise])}]
      }
      if {$earliest - $step < $floor} {
        continue
      }
      lappend chosen $name
      foreach delay $delays {
        dict set below_chosen $delay 1
      }
    }
    if {[llength $chosen] == 0} {
      break
    }
    remove_buffers {*}$chosen
    incr removed [llength $chosen]
    estimate_parasitics -placement
  }

  # Try the delay buffers left one at a time, and put back each whose removal takes a register below the floor
  # The rounds above count a buffer's whole delay as the step, but without
  # it the buffer above drives its wire, so the registers move less. That
  # wire also slows the buffer's other loads, so a removal that makes the
  # latest register outside its own fanout later is undone as well.
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [get_cells -quiet delaybuf*] {
    lappend candidates [list [get_full_name $inst] [get_property [get_pins -of_objects $inst -filter direction==input] arrival_max_rise]]
  }
  set restored 0
  foreach candidate [lsort -real -index 1 $candidates] {
    set name [lindex $candidate 0]
    set inst [$block findInst $name]
    lassign [clock_fanout $inst] registers delays
    if {[llength $registers] == 0} {
      continue
    }
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set loads {}
    foreach pin [[[$inst findITerm Y] getNet] getITerms] {
      if {[$pin isInputSignal]} {
        lappend loads $pin
      }
    }
    set outside [latest_register $registers]
    remove_buffers $name
    estimate_parasitics -placement
    set earliest 1e9
    foreach pin $registers {
      set earliest [expr {min($earliest, [get_property [get_pins $pin] arrival_max_rise])}]
    }
    if {$earliest >= $floor && [latest_register $registers] <= $outside + 1.0} {
      incr removed
      continue
    }

    # Put the buffer back in front of the same loads
    set input [[lindex $loads 0] getNet]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block clknet_$name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    foreach pin $loads {
      $pin disconnect
      $pin connect $output
    }
    global_connect
    estimate_parasitics -placement
    incr restored
  }
  puts [format "clock: %d delay buffers removed, %d put back, earliest register at %.1f ps" $removed $restored $floor]
}

# Latest clock arrival at a register, leaving out the given register pins
proc latest_register {{excluded {}}} {
  set skip [dict create]
  foreach pin $excluded {
    dict set skip [get_full_name [get_pins $pin]] 1
  }
  set latest -1e9
  foreach pin [all_registers -clock_pins] {
    if {[dict exists $skip [get_full_name $pin]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return $latest
}

# Register clock pins and delay buffers below a tree cell
proc clock_fanout {inst} {
  set registers {}
  set delays {}
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set load [$pin getInst]
      set master [[$load getMaster] getName]
      if {[string match clkload* [$load getName]] || [string match fakeram* $master]} {
        continue
      }
      if {[string match BUF* $master]} {
        if {[string match delaybuf* [$load getName]]} {
          lappend delays [$load getName]
        }
        set output [[$load findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        set output [[$load findITerm GCLK] getNet]
      } else {
        lappend registers "[$load getName]/[[$pin getMTerm] getName]"
        continue
      }
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return [list $registers $delays]
}

# Let each clock gate drive its branch buffers, without the root buffer that the tree builder puts beside it
# The builder gives every gated net a root buffer about a micron from the
# gate. In run enc-16 that root added 21 to 23 ps to every gated register,
# and the trunk's delay buffers then held the ungated registers as late, up
# to 334 ps at the clock stage. The gate is resized to drive up to two
# branches (ICGx2), four (ICGx3) or more (ICGx5). Gates are first cut to at
# most 80 registers, because in a trial lane 1's line gate of 168 registers,
# with sixteen branches on one ICGx5, reached its registers 8 ps later than
# with the root and had 124 ps of slew at its output.
set gate_registers 80
proc drop_gate_roots {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dropped 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        lappend loads $pin
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set root [[lindex $loads 0] getInst]
    if {![string match clkbuf_0_* [$root getName]] || ![string match BUF* [[$root getMaster] getName]]} {
      continue
    }
    set root_net [[$root findITerm Y] getNet]
    set branches {}
    foreach pin [$root_net getITerms] {
      if {[$pin isInputSignal]} {
        lappend branches $pin
      }
    }
    foreach pin $branches {
      $pin disconnect
      $pin connect $net
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $root_net
    set size [expr {[llength $branches] <= 2 ? "ICGx2" : ([llength $branches] <= 4 ? "ICGx3" : "ICGx5")}]
    $gate swapMaster [$db findMaster ${size}_ASAP7_75t_SL]
    dict incr sizes $size
    incr dropped
  }
  global_connect
  detailed_placement
  puts "clock: $dropped gate root buffers removed, gates resized [expr {$dropped ? $sizes : {}}]"
}

# Size the last cell before each set of sinks to the smallest cell that keeps its output slew within target_ps at ss
# The tree builder used its root buffer, a BUFx16f, for most leaf buffers,
# even those that clock six registers. In run enc-19 the partition's 1,217
# BUFx16f buffers drove 7.4 fF each on average and drew 6.4 of its 10.6 mW
# of clock power. The cells whose outputs drive no buffer (leaf buffers,
# and the gates of the banks) are sized, and the levels above stay as the
# builder balanced them: sizing every level for 30 ps on enc-19's tree took
# the latest register from 310 to 357 ps, and the leaves alone to 311 ps.
set clock_slew_ps 30
set clock_buffer_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL
  BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_gate_sizes {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
proc size_clock_tree {port target_ps} {
  global clock_buffer_sizes clock_gate_sizes
  set block [ord::get_db_block]

  # List the tree's cells with their depth below the port
  set cells {}
  set pending [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {![$pin isInputSignal]} {
        continue
      } elseif {[string match BUF* $master]} {
        set output Y
      } elseif {[string match ICG* $master] && [[$pin getMTerm] getName] eq "CLK"} {
        set output GCLK
      } else {
        continue
      }
      set next [[$inst findITerm $output] getNet]
      if {$next eq "NULL"} {
        continue
      }
      lappend pending [list $next [expr {$depth + 1}]]
      set last 1
      foreach load [$next getITerms] {
        if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
          set last 0
        }
      }
      if {$last} {
        lappend cells [list [$inst getName] $output [expr {$depth + 1}]]
      }
    }
  }

  # Try each size from the smallest, one level at a time from the leaves
  # A cell swap drops the estimated wires of the net at its input, so the
  # wires are estimated again before each level.
  set resized 0
  set changes [dict create]
  set levels [lsort -unique -integer -decreasing [lmap entry $cells {lindex $entry 2}]]
  foreach level $levels {
    estimate_parasitics -placement
    foreach entry $cells {
      lassign $entry name output depth
      if {$depth != $level} {
        continue
      }
      set cell [get_cells $name]
      set original [get_property $cell ref_name]
      set sizes [expr {$output eq "GCLK" ? $clock_gate_sizes : $clock_buffer_sizes}]
      set chosen [lindex $sizes end]
      foreach size $sizes {
        replace_cell $cell [lindex [get_lib_cells */$size] 0]
        if {[get_property [get_pins $name/$output] slew_max] <= $target_ps} {
          set chosen $size
          break
        }
      }
      replace_cell $cell [lindex [get_lib_cells */$chosen] 0]
      if {$chosen ne $original} {
        dict incr changes "$original to $chosen"
        incr resized
      }
    }
  }
  puts "clock: $resized of [llength $cells] tree cells resized for $target_ps ps of slew"
  dict for {change count} $changes {
    puts "clock:   $count $change"
  }
}
