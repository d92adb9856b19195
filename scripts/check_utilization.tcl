# Utilization by region
set partition_database [expr {[info exists ::env(PARTITION_DB)] ? $::env(PARTITION_DB) : "build/fbc_enc/6_final.odb"}]
set top_database [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : "build/fbc/6_final.odb"}]
set report_dir build/checks/utilization
set failures 0

# Utilization is planned at 54% in every region, and repair may add 4 points.
set band_low 50.0
set band_high 58.0

proc fail_input {message} {
  puts "FAIL input: $message"
  puts "FAIL: utilization check has missing or unreadable inputs"
  exit 1
}

# Read a level's settings
# The settings run in a child interpreter in which unknown commands do
# nothing, so that only their variables are taken and no views are read.
proc read_settings {level} {
  set child [interp create]
  interp eval $child {proc unknown {args} {}}
  if {[catch {interp eval $child [list source flow/$level/setup.tcl]} message]} {
    fail_input "flow/$level/setup.tcl does not source: $message"
  }
  return $child
}

# Check that a value is a list of numbers of the given length
proc check_numbers {level name value count} {
  if {[llength $value] != $count} {
    fail_input "$name in flow/$level/setup.tcl is {$value}, not $count numbers"
  }
  foreach number $value {
    if {![string is double -strict $number]} {
      fail_input "$name in flow/$level/setup.tcl is {$value}, not $count numbers"
    }
  }
}

proc setting {child level name} {
  if {![interp eval $child [list info exists $name]]} {
    fail_input "flow/$level/setup.tcl sets no $name"
  }
  return [interp eval $child [list set $name]]
}

set partition_settings [read_settings fbc_enc]
set top_settings [read_settings fbc]
set lane_stripes [setting $partition_settings fbc_enc lane_stripes]
if {[llength $lane_stripes] == 0} {
  fail_input "lane_stripes in flow/fbc_enc/setup.tcl is empty"
}
foreach stripe $lane_stripes {
  check_numbers fbc_enc lane_stripes $stripe 2
}
set top_regions {}
foreach name {west_channel south_corridor clamp_column east_region} {
  set region [setting $top_settings fbc $name]
  check_numbers fbc $name $region 4
  lappend top_regions $name $region
}
set partition_origin [setting $top_settings fbc partition_origin]
check_numbers fbc partition_origin $partition_origin 2
set partition_master [setting $top_settings fbc partition_master]

# Open both databases
proc open_database {path} {
  if {![file readable $path]} {
    fail_input "no database $path"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
    fail_input "$path does not read: $message"
  }
  puts "read $path"
  return [[$db getChip] getBlock]
}

set partition_block [open_database $partition_database]
set top_block [open_database $top_database]

# Return a box in um
proc box_microns {block box} {
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Sort a block's instances into counted boxes, leaving out fill, decap and taps
# An unknown master class stops the check, because its area can't be judged.
proc counted_boxes {block skip_master} {
  set boxes {}
  set kinds [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set name [$master getName]
    switch -- $type {
      BLOCK {
        if {$name eq $skip_master} {
          continue
        }
        dict incr kinds macros
      }
      CORE - CORE_TIEHIGH - CORE_TIELOW {
        if {[regexp {^(DECAP|FILL|TAPCELL)} $name]} {
          dict incr kinds "fill, decap and taps"
          continue
        }
        dict incr kinds cells
      }
      CORE_WELLTAP - CORE_SPACER {
        dict incr kinds "fill, decap and taps"
        continue
      }
      default {
        fail_input "[$block getName]: [$inst getName] is an instance of $name, whose class $type the check can't count"
      }
    }
    lappend boxes [box_microns $block [$inst getBBox]]
  }
  dict for {kind count} $kinds {
    puts "  [$block getName]: $count $kind"
  }
  return $boxes
}

# Add up the area of boxes within a region
proc used_area {boxes region} {
  lassign $region x1 y1 x2 y2
  set used 0.0
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    set width [expr {min($x2, $bx2) - max($x1, $bx1)}]
    set height [expr {min($y2, $by2) - max($y1, $by1)}]
    if {$width > 0 && $height > 0} {
      set used [expr {$used + $width * $height}]
    }
  }
  return $used
}

# Clip a region to a core box
proc clip {region core} {
  lassign $region x1 y1 x2 y2
  lassign $core cx1 cy1 cx2 cy2
  return [list [expr {max($x1, $cx1)}] [expr {max($y1, $cy1)}] [expr {min($x2, $cx2)}] [expr {min($y2, $cy2)}]]
}

puts "counting instances"
set partition_boxes [counted_boxes $partition_block ""]
set top_boxes [counted_boxes $top_block $partition_master]
set partition_core [box_microns $partition_block [$partition_block getCoreArea]]
set partition_die [box_microns $partition_block [$partition_block getDieArea]]
set top_core [box_microns $top_block [$top_block getCoreArea]]

# Check the partition's placement in the top against the settings
set placed {}
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend placed $inst
  }
}
if {[llength $placed] != 1} {
  fail_input "$top_database holds [llength $placed] instances of $partition_master, not one"
}
set partition_inst [lindex $placed 0]
lassign $partition_origin origin_x origin_y
lassign $partition_die die_x1 die_y1 die_x2 die_y2
set planned_box [list [expr {$origin_x + $die_x1}] [expr {$origin_y + $die_y1}] [expr {$origin_x + $die_x2}] [expr {$origin_y + $die_y2}]]
set placed_box [box_microns $top_block [$partition_inst getBBox]]
set placement_error 0.0
foreach planned $planned_box actual $placed_box {
  set placement_error [expr {max($placement_error, abs($planned - $actual))}]
}

# Move the partition's instances into the top
set flat_boxes $top_boxes
foreach box $partition_boxes {
  lassign $box x1 y1 x2 y2
  lappend flat_boxes [list [expr {$x1 + $origin_x}] [expr {$y1 + $origin_y}] [expr {$x2 + $origin_x}] [expr {$y2 + $origin_y}]]
}

# List the regions, each with its boxes and band
set rows {}
lappend rows fbc_enc whole $partition_core $partition_boxes banded
set index 0
foreach stripe $lane_stripes {
  lassign $stripe bottom top
  lappend rows fbc_enc lane_$index [clip [list $die_x1 $bottom $die_x2 $top] $partition_core] $partition_boxes capped
  incr index
}
foreach {name region} $top_regions {
  lappend rows fbc $name [clip $region $top_core] $flat_boxes [expr {$name eq "east_region" ? "banded" : "capped"}]
}
lappend rows fbc whole $top_core $flat_boxes banded

# Read the listed misses, keyed utilization.LEVEL.ITEM
set pending [dict create]
set opened [dict create]
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^utilization\.(\S+)\s+(.*)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $handle
}

proc verdict {key bad detail} {
  global failures pending opened
  if {$bad && [dict exists $pending $key]} {
    puts "OPEN $key: $detail \[listed: [dict get $pending $key]\]"
    dict set opened $key 1
    return OPEN
  } elseif {$bad} {
    puts "FAIL $key: $detail"
    incr failures
    return FAIL
  }
  puts "ok   $key: $detail"
  return ok
}

# Judge the partition's placement
# The flat figures move the partition's cells without turning them, so u_enc must be R0.
set orientation [$partition_inst getOrient]
verdict fbc.partition_placement [expr {$placement_error > 0.001 || $orientation ne "R0"}] \
  "[$partition_inst getName] $orientation at {$placed_box}, settings and the partition's die give R0 at {$planned_box}"

# Judge each region and write the table
file mkdir $report_dir
set report $report_dir/utilization.rpt
set handle [open $report w]
puts $handle "partition database  $partition_database"
puts $handle "top database        $top_database"
puts $handle "fill, decap and taps are left out, the top's figures count the partition's cells flat"
puts $handle ""
set format "%-8s %-15s %-34s %10s %10s %7s %-10s %s"
puts $handle [format $format level region "box (um)" "area um2" "used um2" "util %" band verdict]
foreach {level name region boxes kind} $rows {
  lassign $region x1 y1 x2 y2
  set area [expr {($x2 - $x1) * ($y2 - $y1)}]
  if {$area <= 0} {
    fail_input "$level $name {$region} has no area within the core"
  }
  set used [used_area $boxes $region]
  set percent [expr {100.0 * $used / $area}]
  if {$kind eq "banded"} {
    set band [format "%.0f-%.0f%%" $band_low $band_high]
    set bad [expr {$percent < $band_low || $percent > $band_high}]
  } else {
    set band [format "<=%.0f%%" $band_high]
    set bad [expr {$percent > $band_high}]
  }
  set flat [expr {$level eq "fbc" ? " (flat)" : ""}]
  set result [verdict $level.$name $bad [format "%.1f%% of %.0f um2%s, band %s" $percent $area $flat $band]]
  set box [format "%.3f %.3f %.3f %.3f" $x1 $y1 $x2 $y2]
  puts $handle [format $format $level $name $box [format %.0f $area] [format %.0f $used] [format %.1f $percent] $band $result]
}
close $handle
puts "table in $report"
puts [exec cat $report]

# Fail on a listed miss that no longer fails, so the list stays true
foreach key [dict keys $pending] {
  if {![dict exists $opened $key]} {
    puts "FAIL pending utilization.$key: listed, but nothing fails under it"
    incr failures
  }
}

if {$failures > 0} {
  puts "FAIL: $failures utilization checks failed"
  exit 1
}
if {[dict size $opened] > 0} {
  puts "OPEN: utilization checks pass but for [dict size $opened] listed misses"
  exit 0
}
puts "PASS: utilization checks"
