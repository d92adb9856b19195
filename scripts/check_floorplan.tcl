# Floorplan and scan check
source flow/lib/setup.tcl
source flow/$level/setup.tcl
set stage $::env(STAGE)
open_stage $stage
set block [ord::get_db_block]
set failures 0

# Utilization is planned at 54% in every region, and repair may add 4 points.
set utilization_limit 58.0
set halo 1.0

# Read this level's listed misses from signoff/pending, keyed floorplan.LEVEL.ITEM
set pending [dict create]
set opened [dict create]
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] "\n"] {
    if {[regexp "^floorplan\\.${level}\\.(\\S+)\\s+(.*)$" $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $handle
}

proc verdict {name bad detail} {
  global failures pending opened
  set key [string map {" " _} $name]
  if {$bad && [dict exists $pending $key]} {
    puts "OPEN $name: $detail \[listed: [dict get $pending $key]\]"
    dict set opened $key 1
  } elseif {$bad} {
    puts "FAIL $name: $detail"
    incr failures
  } else {
    puts "ok   $name: $detail"
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Return whether a point lies in a box given in um
proc inside {x y box} {
  lassign $box x1 y1 x2 y2
  return [expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
}

# Sort the instances into macros and standard cells, leaving taps and fill out
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]] && ![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
    lappend cells $inst
  }
}

# Utilization over the core and each named region
# At the top the partition is left out of both the area and the cells, so
# that the figure is the top's own.
set core [$block getCoreArea]
set regions [list whole [list 0 [microns [$core yMin]] $die_width [microns [$core yMax]]]]
set counted [concat $macros $cells]
set excluded_area 0.0
if {$level eq "fbc"} {
  lappend regions west_channel $west_channel south_corridor $south_corridor clamp_column $clamp_column east_region $east_region
  set counted {}
  foreach inst [concat $macros $cells] {
    if {[[$inst getMaster] getName] eq "fbc_enc"} {
      set box [$inst getBBox]
      set excluded_area [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
    } else {
      lappend counted $inst
    }
  }
} else {
  set index 0
  foreach stripe $lane_stripes {
    lassign $stripe bottom top
    lappend regions lane_$index [list 0 $bottom $die_width $top]
    incr index
  }
}
foreach {name box} $regions {
  lassign $box x1 y1 x2 y2
  set y1 [expr {max($y1, [microns [$core yMin]])}]
  set y2 [expr {min($y2, [microns [$core yMax]])}]
  set used 0.0
  foreach inst $counted {
    set bbox [$inst getBBox]
    set ox1 [expr {max($x1, [microns [$bbox xMin]])}]
    set oy1 [expr {max($y1, [microns [$bbox yMin]])}]
    set ox2 [expr {min($x2, [microns [$bbox xMax]])}]
    set oy2 [expr {min($y2, [microns [$bbox yMax]])}]
    if {$ox2 > $ox1 && $oy2 > $oy1} {
      set used [expr {$used + ($ox2 - $ox1) * ($oy2 - $oy1)}]
    }
  }
  set area [expr {($x2 - $x1) * ($y2 - $y1) - ($name eq "whole" ? $excluded_area : 0.0)}]
  set percent [expr {100.0 * $used / $area}]
  verdict "utilization $name" [expr {$percent > $utilization_limit}] [format "%.1f%% of %.0f um2 (limit %.0f%%)" $percent $area $utilization_limit]
}

# Macros: R0 or MY only, and no standard cell inside a macro's halo
set bad_orientation 0
set in_halo 0
foreach macro $macros {
  if {[$macro getOrient] ni {R0 MY}} {
    puts "  [$macro getName] is [$macro getOrient]"
    incr bad_orientation
  }
  set margin [expr {[[$macro getMaster] getName] eq "fbc_enc" ? 0 : [ord::microns_to_dbu $halo]}]
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - $margin}]
  set y1 [expr {[$box yMin] - $margin}]
  set x2 [expr {[$box xMax] + $margin}]
  set y2 [expr {[$box yMax] + $margin}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
      if {$in_halo < 5} {
        puts "  [$inst getName] is within the halo of [$macro getName]"
      }
      incr in_halo
    }
  }
}
verdict "macro orientation" [expr {$bad_orientation > 0}] "[llength $macros] macros, $bad_orientation not R0 or MY"
verdict "macro halos" [expr {$in_halo > 0}] "$in_halo cells within a macro or its halo"

# Pins on their planned edges, and the top's own pins clear of the partition
set misplaced 0
foreach macro $macros {
  if {[[$macro getMaster] getName] eq "fbc_enc"} {
    set box [$macro getBBox]
    set partition_box [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
foreach {side patterns span layers} $pin_plan {
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set bterm [$block findBTerm [get_full_name $port]]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set on_side [switch $side {
        west  {expr {$x < 0.5}}
        east  {expr {$x > $die_width - 0.5}}
        south {expr {$y < 0.5}}
        north {expr {$y > $die_height - 0.5}}
      }]
      set along [expr {$side in {west east} ? $y : $x}]
      if {!$on_side || $along < [lindex $span 0] - 0.5 || $along > [lindex $span 1] + 0.5} {
        puts "  [get_full_name $port] at $x $y is off its $side span $span"
        incr misplaced
      }
      if {$level eq "fbc" && [inside $x $y $partition_box]} {
        puts "  [get_full_name $port] lies over the partition"
        incr misplaced
      }
    }
  }
}
verdict "pin sides" [expr {$misplaced > 0}] "$misplaced pins off their edge or span"

# The top's corridor and channel: free of macros, and holding what the plan puts there
if {$level eq "fbc"} {
  set blocked 0
  foreach macro $macros {
    set box [$macro getBBox]
    foreach {name region} [list west_channel $west_channel south_corridor $south_corridor] {
      lassign $region x1 y1 x2 y2
      if {[microns [$box xMin]] < $x2 && [microns [$box xMax]] > $x1 && [microns [$box yMin]] < $y2 && [microns [$box yMax]] > $y1} {
        puts "  [$macro getName] enters the $name"
        incr blocked
      }
    }
  }
  verdict "corridor and channel" [expr {$blocked > 0}] "$blocked macros in the south corridor or west channel"

  set gate [$block findInst $encode_clock_gate]
  lassign [$gate getLocation] gate_x gate_y
  set gate_in [inside [microns $gate_x] [microns $gate_y] $south_corridor]
  set gate_distance [expr {abs([microns $gate_x] - $clock_pin_x)}]
  verdict "encode clock gate" [expr {!$gate_in || $gate_distance > 5.0}] [format "in the corridor %.1f um from the clock pin" $gate_distance]

  # Find the pix_ready clamp behind the port's buffers
  set net [[$block findBTerm pix_ready] getNet]
  set ready ""
  while {$ready eq ""} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      set ready $driver
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  set clamps_out 0
  foreach inst $cells {
    if {[string match *u_clamp* [$inst getName]] && [string match AND2* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      set region [expr {$inst eq $ready ? $west_channel : $clamp_column}]
      if {![inside [microns $x] [microns $y] $region]} {
        incr clamps_out
      }
    }
  }
  verdict "clamps" [expr {$clamps_out > 0}] "$clamps_out clamps outside the clamp column (pix_ready's in the west channel)"
}

# Routing layers: signals on M1 to M7, M8 and M9 for supplies only
# Routed signal wires are not read here yet, as no stage routes them.
set high_signals 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in {M8 M9 Pad}} {
        incr high_signals
      }
    }
  }
}
set supply_high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] in {M8 M9} && [$net getSigType] ni {POWER GROUND}} {
        incr supply_high
      }
    }
  }
}
set layers_ok [expr {[lindex $signal_layers 0] in {M1 M2} && [lindex $signal_layers 1] eq "M7" && [lindex $clock_layers 1] eq "M7"}]
verdict "routing layers" [expr {$high_signals > 0 || $supply_high > 0 || !$layers_ok}] \
  "signals $signal_layers, clocks $clock_layers, $high_signals signal pins and $supply_high non-supply straps on M8 or M9"

# Scan chains: follow each from scan_in through SI and QN to scan_out
set clock_of {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict set clock_of [get_full_name $cell] [get_full_name $clock]
  }
}
# Return the scan flop whose SI a net reaches, through any buffers that repair added
proc next_scan_flop {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[[$pin getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[$pin isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return ""
}

set chained {}
foreach {clock chains} $scan_groups {
  foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set domains {}
    set clocks {}
    set last ""
    while {1} {
      set next [next_scan_flop $net]
      if {$next eq ""} {
        break
      }
      incr length
      dict set chained [$next getName] $chain
      dict set domains [[[$next findITerm VDD] getNet] getName] 1
      dict set clocks [dict get $clock_of [string map {\\ {}} [$next getName]]] 1
      set last $next
      set net [[$next findITerm QN] getNet]
    }
    set problems {}
    if {[dict size $domains] != 1} {
      lappend problems "domains [dict keys $domains]"
    }
    if {[dict keys $clocks] ne [list $clock]} {
      lappend problems "clocks [dict keys $clocks]"
    }
    if {$last ne "" && [string match *meta_q* [$last getName]]} {
      lappend problems "ends on the synchronizer stage [$last getName]"
    }
    if {$length == 0} {
      lappend problems "no flops"
    }
    verdict "chain $chain" [expr {[llength $problems] > 0}] "$length flops on [dict keys $clocks] in [dict keys $domains] [join $problems {, }]"
  }
}
set unchained 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    incr unchained
  }
}
verdict "chain coverage" [expr {$unchained > 0}] "$unchained scan flops on no chain"

# Fail on a listed miss that no longer fails, so the list stays true
foreach key [dict keys $pending] {
  if {![dict exists $opened $key]} {
    puts "FAIL pending floorplan.$level.$key: listed, but nothing fails under it"
    incr failures
  }
}

if {$failures > 0} {
  puts "FAIL: $failures floorplan checks failed on $level $stage"
  exit 1
}
if {[dict size $opened] > 0} {
  puts "OPEN: floorplan checks on $level $stage pass but for [dict size $opened] listed misses"
  exit 0
}
puts "PASS: floorplan checks on $level $stage"
