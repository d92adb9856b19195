# Clock network census
source flow/lib/platform.tcl

set level $::env(LEVEL)
set database $::env(DB)
set run [expr {[info exists ::env(RUN)] ? $::env(RUN) : "build/signoff/$level"}]
read_db $database
set block [ord::get_db_block]

# Read each instance's power in W from the sign-off run
set power [dict create]
set table [open $run/power/instances.tsv]
gets $table header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "census: unexpected header in $run/power/instances.tsv: $header"
}
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  dict set power [lindex $fields 0] [lrange $fields 2 5]
}
close $table
puts "census: [dict size $power] instances in $run/power/instances.tsv"

# Read each pin's toggle rate from the run's activity
set activity [dict create]
set file [open $run/activity/activity.tcl]
while {[gets $file line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}} $line -> pin density duty]} {
    dict set activity [string map {\\ {}} $pin] [list $density $duty]
  }
}
close $file
set clock_density [lindex [dict get $activity clk] 0]
puts "census: [dict size $activity] pins with activity, clk at [format %.3g $clock_density] toggles/s"

proc area_um2 {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Walk the tree from each clock port through buffers, inverters and gates
set tree {}
set gate_registers [dict create]
proc walk {net gate} {
  global tree gate_registers
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      lappend tree $inst
      if {$output ne "NULL"} {
        walk $output $gate
      }
    } elseif {[string match ICG* $master] && [[$pin getMTerm] getName] eq "CLK"} {
      lappend tree $inst
      dict set gate_registers [$inst getName] 0
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        walk $output [$inst getName]
      }
    } elseif {$gate ne ""} {
      dict incr gate_registers $gate
    }
  }
}
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL"} {
    walk [$bterm getNet] ""
  }
}

# Sum count, area and power by master
proc add {group inst} {
  global sums power
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $power $name]} {
    error "census: $name has no power in the run"
  }
  lassign [dict get $power $name] internal switching leakage total
  set key [list $group [$master getName]]
  set entry [expr {[dict exists $sums $key] ? [dict get $sums $key] : {0 0 0 0}}]
  lassign $entry count area watts_internal watts_total
  dict set sums $key [list [incr count] [expr {$area + [area_um2 $master]}] \
    [expr {$watts_internal + $internal}] [expr {$watts_total + $total}]]
}
set sums [dict create]
foreach inst $tree {
  add tree $inst
}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    add hold $inst
  } elseif {[string match clkload* [$inst getName]]} {
    add dummy $inst
  }
}

# Print the tables
puts [format "\n%-6s %-28s %6s %9s %12s %9s" group master count area_um2 internal_mw total_mw]
foreach group {tree dummy hold} {
  set totals {0 0 0 0}
  foreach key [lsort [dict keys $sums]] {
    if {[lindex $key 0] ne $group} {
      continue
    }
    lassign [dict get $sums $key] count area internal total
    puts [format "%-6s %-28s %6d %9.1f %12.3f %9.3f" $group [lindex $key 1] $count $area [expr {$internal * 1e3}] [expr {$total * 1e3}]]
    set totals [lmap sum $totals value [list $count $area $internal $total] {expr {$sum + $value}}]
  }
  lassign $totals count area internal total
  puts [format "%-6s %-28s %6d %9.1f %12.3f %9.3f" $group all $count $area [expr {$internal * 1e3}] [expr {$total * 1e3}]]
}

# Gates by their registers and by the share of clock edges that they pass
set bins {0.05 0.25 0.5 0.75 1.01}
puts "\ngates by enable activity (edges passed over clk's edges)"
set unknown 0
foreach limit $bins {
  set gates 0
  set registers 0
  set low [expr {$limit == 0.05 ? 0 : [lindex $bins [expr {[lsearch $bins $limit] - 1}]]}]
  dict for {gate count} $gate_registers {
    set key [string map {\\ {}} $gate].GCLK
    if {![dict exists $activity $key]} {
      if {$limit == 0.05} {
        incr unknown
      }
      continue
    }
    set share [expr {[lindex [dict get $activity $key] 0] / $clock_density}]
    if {$share >= $low && $share < $limit} {
      incr gates
      incr registers $count
    }
  }
  puts [format "  %.2f to %.2f: %4d gates, %6d registers" $low [expr {min($limit, 1.0)}] $gates $registers]
}
if {$unknown > 0} {
  error "census: $unknown gates have no activity in the run"
}
puts "gates by registers"
foreach {low high} {0 8 8 16 16 32 32 64 64 100000} {
  set gates 0
  dict for {gate count} $gate_registers {
    if {$count >= $low && $count < $high} {
      incr gates
    }
  }
  puts [format "  %5d to %5d: %4d gates" $low [expr {$high - 1}] $gates]
}

# Macros' clock and enable activity
puts "\nmacro clock and enable activity (toggles per ns, share of time high)"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach pin {clk ce_in} {
    if {[dict exists $activity $name.$pin]} {
      lassign [dict get $activity $name.$pin] density duty
      puts [format "  %-40s %-6s %.3f %.3f" $name $pin [expr {$density / 1e9}] $duty]
    }
  }
}
