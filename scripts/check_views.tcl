# Read-back of a level's hand-off views
source flow/lib/platform.tcl

set level $::env(LEVEL)
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/handoff/$level"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$views/$level.v"}]
set corners {ss tt ff}
set flat_tree [expr {[info exists ::env(FLAT_TREE)] ? $::env(FLAT_TREE) : "build/checks/flat/check_clock_tree.txt"}]
set flat_corner ss
set tree_tolerance 2.0
set failures 0
set open 0

proc fail {item message} {
  global failures level
  puts "FAIL $level $item: $message"
  incr failures
}

# Show at most a few names of a list
proc some {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown ", "]
}

# Read a clock's tree arcs from a Liberty file's text
# Returns {max {rise {index values} fall {index values}} min {...}}, a
# scalar arc as one point, or an empty list if an arc is missing.
proc tree_arcs {text clock} {
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    return {}
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set block [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
  set arcs {}
  foreach kind {max min} {
    set at [string first "timing_type : ${kind}_clock_tree_path;" $block]
    if {$at < 0} {
      return {}
    }
    foreach edge {rise fall} {
      set body [string range $block [string first "cell_$edge\(" $block $at] end]
      if {[regexp [format {^cell_%s\(scalar\) \{\s*values\("([-\d.e]+)"\);} $edge] $body -> value]} {
        dict set arcs $kind $edge [list {0} [list $value]]
      } elseif {[regexp [format {^cell_%s\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);} $edge] $body -> index values]} {
        set index [split [string map {" " ""} $index] ,]
        set values [split [string map {" " ""} $values] ,]
        if {[llength $index] != [llength $values] || [llength $index] < 2} {
          return {}
        }
        dict set arcs $kind $edge [list $index $values]
      } else {
        return {}
      }
    }
  }
  return $arcs
}

# Look a tree arc up at one transition, linear between points and beyond the ends
proc arc_value {table transition} {
  lassign $table index values
  if {[llength $index] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set point 0} {$point < $last && $transition > [lindex $index [expr {$point + 1}]]} {incr point} {}
  lassign [lrange $index $point [expr {$point + 1}]] x1 x2
  lassign [lrange $values $point [expr {$point + 1}]] y1 y2
  return [expr {$y1 + ($y2 - $y1) * ($transition - $x1) / ($x2 - $x1)}]
}

# Compare two dicts of pin to direction, and return the differences
proc compare_pins {expected found} {
  set missing {}
  set extra {}
  set flipped {}
  dict for {name direction} $expected {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[dict get $found $name] ne $direction} {
      lappend flipped "$name $direction, not [dict get $found $name]"
    }
  }
  dict for {name direction} $found {
    if {![dict exists $expected $name]} {
      lappend extra $name
    }
  }
  set problems {}
  if {[llength $missing]} {
    lappend problems "[llength $missing] ports missing ([some $missing])"
  }
  if {[llength $extra]} {
    lappend problems "[llength $extra] pins not in the netlist ([some $extra])"
  }
  if {[llength $flipped]} {
    lappend problems "[llength $flipped] directions differ ([some $flipped])"
  }
  return $problems
}

# Read the ports of the netlist's module, one entry a bit
puts "views: $level ports from $netlist"
if {![file readable $netlist]} {
  fail netlist "no netlist $netlist"
  exit 1
}
set ports [dict create]
set handle [open $netlist]
set inside 0
while {[gets $handle line] >= 0} {
  if {!$inside} {
    set inside [regexp "^\\s*module\\s+$level\\s*\\(" $line]
    continue
  }
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
    if {$msb eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  } elseif {[regexp {^\s*(wire|endmodule)\b} $line]} {
    break
  }
}
close $handle
if {![dict size $ports]} {
  fail netlist "no ports of module $level in $netlist"
  exit 1
}
puts "views: $level has [dict size $ports] port bits"

# Take the clocks from the views' constraints and the supplies from the level's settings
set clocks {}
set handle [open constraints/${level}_views.sdc]
foreach {- name} [regexp -all -inline {create_clock[^\n]*\[get_ports\s+\{?([^\]\}\s]+)\}?\]} [read $handle]] {
  lappend clocks $name
}
close $handle
set handle [open flow/$level/setup.tcl]
set settings [read $handle]
close $handle
set supplies [dict create]
foreach {variable use} {power_net POWER partition_power_net POWER ground_net GROUND} {
  if {[regexp -line "^set $variable (\\S+)\\s*$" $settings -> net]} {
    dict set supplies $net $use
  }
}
puts "views: $level clocks [join $clocks {, }], supplies [join [dict keys $supplies] {, }]"
foreach clock $clocks {
  if {![dict exists $ports $clock] || [dict get $ports $clock] ne "input"} {
    fail clocks "clock $clock is no input of the netlist"
  }
}

# Read the abstract after the technology
puts "views: $level reading $views/$level.lef"
if {[catch {
  read_lef $tech_lef
  read_lef $views/$level.lef
} message]} {
  fail lef "$views/$level.lef does not read: $message"
} else {
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    fail lef "$views/$level.lef has no macro $level"
  } else {
    set found [dict create]
    set supply_pins [dict create]
    foreach mterm [$master getMTerms] {
      set use [$mterm getSigType]
      if {$use in {POWER GROUND}} {
        dict set supply_pins [$mterm getName] $use
        continue
      }
      dict set found [$mterm getName] [string tolower [$mterm getIoType]]
    }
    foreach problem [compare_pins $ports $found] {
      fail lef $problem
    }
    if {[lsort -stride 2 $supply_pins] ne [lsort -stride 2 $supplies]} {
      fail lef "supply pins $supply_pins, expected $supplies"
    }
    set size "[ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um"
    puts "views: $level LEF macro $size, [dict size $found] signal pins, supplies [join [dict keys $supply_pins] {, }]"
  }
}

# Read each corner's Liberty and compare its pins
# Clock tree path arcs are read from the file, since they are not properties
# of a Liberty port. The minimum must not exceed the maximum.
set insertion_problems {}
set tree_arcs_of [dict create]
foreach corner $corners {
  set file $views/${level}_$corner.lib
  puts "views: $level reading $file"
  if {[catch {read_liberty $file} message]} {
    fail liberty/$corner "$file does not read: $message"
    continue
  }
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {![llength $cell]} {
    fail liberty/$corner "$file has no cell ${level}_$corner/$level"
    continue
  }
  set found [dict create]
  set lib_clocks {}
  set pg_pins {}
  set plain_supplies {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[$pin is_bus]} {
      continue
    }
    if {[$pin is_pwr_gnd] || [dict exists $supplies [get_name $pin]]} {
      lappend pg_pins [get_name $pin]
      if {![$pin is_pwr_gnd]} {
        lappend plain_supplies [get_name $pin]
      }
      continue
    }
    dict set found [get_name $pin] [get_property $pin direction]
    if {[get_property $pin is_clock]} {
      lappend lib_clocks [get_name $pin]
    }
  }
  foreach problem [compare_pins $ports $found] {
    fail liberty/$corner $problem
  }
  if {[lsort $lib_clocks] ne [lsort $clocks]} {
    fail liberty/$corner "clock pins [expr {[llength $lib_clocks] ? [join $lib_clocks {, }] : "none"}], expected [join $clocks {, }]"
  }
  if {[lsort $pg_pins] ne [lsort [dict keys $supplies]]} {
    fail liberty/$corner "supply pins [expr {[llength $pg_pins] ? [join $pg_pins {, }] : "none"}], expected [join [dict keys $supplies] {, }]"
  }

  # Gather each clock's tree path arcs, rise and fall
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach clock $clocks {
    set arcs [tree_arcs $text $clock]
    if {![llength $arcs]} {
      fail liberty/$corner "$clock has no min and max clock tree path arcs that read"
      continue
    }
    dict set tree_arcs_of $corner $clock $arcs
    set index [lindex [dict get $arcs max rise] 0]
    puts [format "views: %s %s insertion of %s, rise at %s ps: min %s, max %s ps" $level $corner $clock [join [lmap point $index {format %g $point}] /] \
      [join [lmap point $index {format %.1f [arc_value [dict get $arcs min rise] $point]}] /] \
      [join [lmap point $index {format %.1f [arc_value [dict get $arcs max rise] $point]}] /]]
    foreach point $index {
      set min [arc_value [dict get $arcs min rise] $point]
      set max [arc_value [dict get $arcs max rise] $point]
      if {$min > $max} {
        lappend insertion_problems [format "%s %s at %.0f ps: min %.1f above max %.1f ps" $corner $clock $point $min $max]
      }
    }
  }
  puts "views: $level $corner [dict size $found] signal pins, clocks [join $lib_clocks {, }], supplies [join $pg_pins {, }]"
  if {[llength $plain_supplies]} {
    puts "views: $level $corner writes [join $plain_supplies {, }] as signal pins, not pg_pin groups"
  }
}

# Compare the tree arcs with the flat clock check's figures
# The flat check gives each clock port its insertion from the pin without
# derate, measured with the views constraints and the transition that the
# driving cell of the block's constraints leaves at the pin. Each arc is
# looked up at that transition, the maximum at the late one and the
# minimum at the early one.
puts "views: $level tree arcs at $flat_corner against $flat_tree, within $tree_tolerance ps"
if {![file readable $flat_tree]} {
  fail tree "no flat clock figures $flat_tree"
} else {
  set handle [open $flat_tree]
  set lines [split [read $handle] "\n"]
  close $handle
  set flat_arcs [dict create]
  foreach line $lines {
    if {$line eq "" || [string match "#*" $line] || [regexp {^(pin|domain) } $line]} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set unparsed [lsearch -all -not -regexp [lrange $words 3 end] {^-?\d+(\.\d+)?$}]
    if {[lindex $words 0] ne "arc" || [llength $words] != 11 || [llength $unparsed]} {
      fail tree "unparsed line in $flat_tree: $line"
      continue
    }
    dict set flat_arcs [lindex $words 1] [lindex $words 2] [lrange $words 3 end]
  }
  foreach clock $clocks {
    if {![dict exists $flat_arcs $level $clock]} {
      fail tree "$flat_tree has no figures for $level $clock"
      continue
    }
    # An arc that did not read has failed above
    if {![dict exists $tree_arcs_of $flat_corner $clock]} {
      continue
    }
    set arcs [dict get $tree_arcs_of $flat_corner $clock]
    lassign [dict get $flat_arcs $level $clock] late_rise late_fall early_rise early_fall max_rise max_fall min_rise min_fall
    foreach {kind edge transition flat} [list max rise $late_rise $max_rise max fall $late_fall $max_fall min rise $early_rise $min_rise min fall $early_fall $min_fall] {
      set view [arc_value [dict get $arcs $kind $edge] $transition]
      set difference [expr {$view - $flat}]
      puts [format "views: %s %s %s_clock_tree_path %s at %.1f ps: %.1f ps, flat %.1f ps, difference %+.1f ps" $level $clock $kind $edge $transition $view $flat $difference]
      if {abs($difference) > $tree_tolerance} {
        fail tree [format "%s %s_clock_tree_path %s gives %.1f ps at %.1f ps transition, the flat check %.1f ps (%+.1f ps, beyond %.1f)" \
          $clock $kind $edge $view $transition $flat $difference $tree_tolerance]
      }
    }
  }
}

# Judge the insertion arcs against the pending list
set key views_insertion_$level
set listed 0
if {[file readable signoff/pending]} {
  set handle [open signoff/pending]
  set listed [regexp -line "^$key\\s" [read $handle]]
  close $handle
}
if {[llength $insertion_problems] && $listed} {
  puts "OPEN $level insertion ($key in signoff/pending): [join $insertion_problems {; }]"
  incr open
} elseif {[llength $insertion_problems]} {
  fail insertion [join $insertion_problems "; "]
} elseif {$listed} {
  fail insertion "$key stands in signoff/pending, but every arc is in order"
}

if {$failures} {
  puts "FAIL: $level views, $failures problems"
  exit 1
}
if {$open} {
  puts "OPEN: $level LEF and Liberty at [join $corners {, }] match the netlist's [dict size $ports] port bits, but the insertion arcs are listed"
  exit 0
}
puts "PASS: $level LEF and Liberty at [join $corners {, }] match the netlist's [dict size $ports] port bits, and the clock tree arcs the flat figures at $flat_corner"
