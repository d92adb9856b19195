# Flat clock insertion and clock slew
source scripts/flat_design.tcl

set insertion_cap [setting FLAT_INSERTION_CAP 350]
set report $out_dir/check_clock.rpt

proc names_of {objects} {
  set names {}
  foreach object $objects {
    lappend names [get_name $object]
  }
  return $names
}

# Return the time of a clock's falling edge, for the pin or domain named
proc clock_fall_edge {name} {
  set clock [get_clocks [expr {$name eq "pclk" ? "pclk" : "clk"}]]
  return [sta::time_sta_ui [lindex [$clock waveform] 1]]
}

# Return the earliest arrivals at a pin's loads, late rise, late fall, early rise and early fall
proc pin_figures {loads clock} {
  set figures {}
  foreach side {max min} {
    foreach edge {rise fall} {
      set offset [expr {$edge eq "fall" ? [clock_fall_edge $clock] : 0.0}]
      lappend figures [format %.2f [expr {[tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin arrival_${side}_$edge}]] - $offset}]]
    }
  }
  return $figures
}

# Return the largest transitions at a pin's loads in the same order
proc pin_transitions {loads} {
  set figures {}
  foreach side {max min} {
    foreach edge {rise fall} {
      lappend figures [format %.2f [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_${side}_$edge}]]]
    }
  }
  return $figures
}

# Return the cell pins that a top-level clock port drives
proc pin_loads {port} {
  set loads [get_pins -quiet -of_objects [get_nets -quiet $port] -filter "direction == input"]
  if {![llength $loads]} {
    fail "clock: $port drives no cell"
  }
  return $loads
}

# Return each domain's sinks, latest arrival (rise, fall) and earliest (rise, fall)
proc domain_extremes {} {
  global partition
  set extremes [dict create]
  foreach pin [all_registers -clock_pins] {
    set clocks [names_of [get_property $pin clocks]]
    if {"clk" in $clocks} {
      set domain [expr {[string match $partition/* [get_full_name $pin]] ? "partition" : "top"}]
      set clock clk
    } elseif {"pclk" in $clocks} {
      set domain pclk
      set clock pclk
    } else {
      continue
    }
    set fall_edge [clock_fall_edge $clock]
    set values [list [get_property $pin arrival_max_rise] [expr {[get_property $pin arrival_max_fall] - $fall_edge}] \
      [get_property $pin arrival_min_rise] [expr {[get_property $pin arrival_min_fall] - $fall_edge}]]
    if {![dict exists $extremes $domain]} {
      dict set extremes $domain [list 0 -1e9 -1e9 1e9 1e9]
    }
    lassign [dict get $extremes $domain] count late_rise late_fall early_rise early_fall
    dict set extremes $domain [list [incr count] [expr {max($late_rise, [lindex $values 0])}] [expr {max($late_fall, [lindex $values 1])}] \
      [expr {min($early_rise, [lindex $values 2])}] [expr {min($early_fall, [lindex $values 3])}]]
  }
  foreach domain {top partition pclk} {
    if {![dict exists $extremes $domain]} {
      fail "clock: no $domain sinks"
    }
    dict set extremes $domain [list [lindex [dict get $extremes $domain] 0] {*}[lmap value [lrange [dict get $extremes $domain] 1 end] {format %.2f $value}]]
  }
  return $extremes
}

# Measure the views' clock tree arcs flat, in a session of their own
# The views constraints are read, with no driving cell or derate, and each
# clock port gets the transition that the constraints' driving cell gave it
# in func. Each level's clock port then gets its insertion from the pin:
# the top's from its ports, the partition's from its pin's loads, which
# also gives the transition there.
if {[info exists ::env(FLAT_SESSION)] && [lindex $::env(FLAT_SESSION) 0] eq "arcs"} {
  set corner [lindex $::env(FLAT_SESSION) 1]
  load_flat_design $corner
  read_sdc constraints/fbc_views.sdc
  foreach {port rise_max fall_max rise_min fall_min} $::env(FLAT_PIN_TRANSITIONS) {
    set_input_transition -rise -max $rise_max [get_ports $port]
    set_input_transition -fall -max $fall_max [get_ports $port]
    set_input_transition -rise -min $rise_min [get_ports $port]
    set_input_transition -fall -min $fall_min [get_ports $port]
  }
  set_propagated_clock [all_clocks]
  set extremes [domain_extremes]
  set ports [dict create]
  foreach port {clk pclk} {
    set pin [sta::find_pin $port]
    dict set ports $port [list {0 0 0 0} [lmap property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {format %.2f [get_property $pin $property]}]]
  }
  dict set ports partition [list [pin_figures [partition_clock_loads] clk] [pin_transitions [partition_clock_loads]]]
  foreach {level port pin domains} {fbc clk clk {top partition} fbc pclk pclk pclk fbc_enc clk partition partition} {
    lassign [dict get $ports $pin] arrivals transitions
    set arc {}
    foreach position {1 2 3 4} arrival $arrivals {
      set values [lmap domain $domains {lindex [dict get $extremes $domain] $position}]
      set value [expr {$position <= 2 ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
      lappend arc [format %.2f [expr {$value - $arrival}]]
    }
    puts "result tree arc $level $port [join $transitions] [join $arc]"
  }
  exit 0
}

# Measure one mode at one corner, in a session of its own
if {[info exists ::env(FLAT_SESSION)]} {
  lassign $::env(FLAT_SESSION) mode corner
  load_flat_design $corner
  read_mode $mode
  set section $out_dir/check_clock_${mode}_$corner.rpt
  set handle [open $section w]

  # Insertion of the rising clk edge at every register and SRAM clock pin
  # The arrival is the late one, with the SDC's 5% derate, as in the flow's
  # own insertion report. OpenSTA gives the port itself no arrival, so the
  # delay of the SDC's driving cell stays in every figure (13.4 ps for clk
  # at SS in run top-22); the pin's arrival is reported beside them.
  if {$mode eq "func" && $corner eq "ss"} {
    set source [get_property [sta::find_pin clk] arrival_max_rise]
    set pclk_source [get_property [sta::find_pin pclk] arrival_max_rise]
    puts "result source [format %.1f $source]"
    puts "result pclk_source [format %.1f $pclk_source]"
    set arrivals {top {} partition {} pclk {}}
    set sinks {}
    set other_clocks 0
    set unclocked {}
    foreach pin [all_registers -clock_pins] {
      set name [get_full_name $pin]
      set clocks [names_of [get_property $pin clocks]]
      if {![llength $clocks]} {
        lappend unclocked $name
        continue
      }
      if {"clk" in $clocks} {
        set domain [expr {[string match $partition/* $name] ? "partition" : "top"}]
        set pin_arrival $source
      } elseif {"pclk" in $clocks} {
        set domain pclk
        set pin_arrival $pclk_source
      } else {
        incr other_clocks
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unclocked $name
        continue
      }
      set arrival [expr {$arrival - $pin_arrival}]
      dict lappend arrivals $domain $arrival
      lappend sinks [list $arrival $domain $name [get_property [$pin instance] ref_name]]
    }
    puts "result sinks_elsewhere $other_clocks"
    foreach name $unclocked {
      puts "result unclocked $name"
    }

    # Summarize each domain
    set driver_delays [lmap port {clk pclk} {lindex [pin_figures [pin_loads $port] $port] 0}]
    puts $handle "Insertion at $corner in $mode, late arrival of the rising edge less its arrival at the port ([format %.1f $source] ps for clk, [format %.1f $pclk_source] ps for pclk)"
    puts $handle "The SDC's driving cell is included, [format %.1f [lindex $driver_delays 0]] ps at the loads of clk and [format %.1f [lindex $driver_delays 1]] ps at those of pclk.\n"
    puts $handle [format "%-10s %7s %6s %9s %9s %9s %6s" domain sinks SRAMs "min (ps)" "mean (ps)" "max (ps)" over]
    dict for {domain values} $arrivals {
      if {![llength $values]} {
        puts "result insertion $domain 0 0 - - - 0"
        continue
      }
      set srams 0
      set over 0
      foreach sink $sinks {
        lassign $sink arrival owner - cell
        if {$owner ne $domain} {
          continue
        }
        if {[string match fakeram* $cell]} {
          incr srams
        }
        if {$arrival > $insertion_cap} {
          incr over
        }
      }
      set sorted [lsort -real $values]
      set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
      set line [format "%s %d %d %.1f %.1f %.1f %d" $domain [llength $sorted] $srams [lindex $sorted 0] $mean [lindex $sorted end] $over]
      puts "result insertion $line"
      puts $handle [format "%-10s %7d %6d %9.1f %9.1f %9.1f %6d" {*}$line]
    }
    puts $handle "\n$other_clocks register clock pins on other clocks are not judged."

    # List the ten latest sinks of each domain, then every SRAM
    set sorted [lsort -real -decreasing -index 0 $sinks]
    foreach domain {top partition pclk} {
      puts $handle "\nLatest sinks, $domain\n"
      foreach sink [lrange [lsearch -all -inline -index 1 $sorted $domain] 0 9] {
        lassign $sink arrival - name cell
        puts "result worst [format %.1f $arrival] $domain $name"
        puts $handle [format "%9.1f ps  %s (%s)" $arrival $name $cell]
      }
    }
    puts $handle "\nSRAM clock pins\n"
    foreach sink $sorted {
      lassign $sink arrival domain name cell
      if {[string match fakeram* $cell]} {
        puts $handle [format "%9.1f ps  %-10s %s (%s)" $arrival $domain $name $cell]
      }
    }
    puts $handle ""

    # Record each clock pin and each domain's extremes, with derate and without
    # The derate is set to 1 for the second pass only, since nothing after
    # it depends on delays.
    foreach pass {derated underated} {
      if {$pass eq "underated"} {
        set_timing_derate -early 1.0
        set_timing_derate -late 1.0
      }
      foreach port {clk pclk} {
        set pin [sta::find_pin $port]
        puts "result tree pin $pass $port [join [pin_figures [pin_loads $port] $port]] [join [lmap property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {format %.2f [get_property $pin $property]}]]"
      }
      puts "result tree pin $pass partition [join [pin_figures [partition_clock_loads] clk]] [join [pin_transitions [partition_clock_loads]]]"
      dict for {domain figures} [domain_extremes] {
        puts "result tree domain $pass $domain [join $figures]"
      }
    }
  }

  # Find the SDC's slew limits on clock paths
  # Limits are read back from the constraints as OpenSTA holds them, so that
  # a limit set in any sourced file or in any form is seen.
  set written $out_dir/logs/check_clock_${mode}_$corner.sdc
  write_sdc $written
  set input [open $written]
  set limits {}
  foreach line [split [read $input] "\n"] {
    if {![regexp {^set_max_transition\s+(.*?)\s*([-\d.]+)\s+(\[.*\])\s*$} $line -> options value objects]} {
      continue
    }
    if {[string match *-data_path* $options]} {
      continue
    }
    if {[string match {\[current_design*} $objects]} {
      lappend limits [list design * $value]
    } elseif {[string match {\[get_clocks*} $objects]} {
      foreach clock [names_of [subst $objects]] {
        lappend limits [list clock $clock $value]
      }
    } else {
      foreach pin [subst $objects] {
        lappend limits [list pin [get_full_name $pin] $value]
      }
    }
  }
  close $input
  if {![llength $limits]} {
    puts "result limit none"
    puts $handle "$mode at $corner: no max_transition on clock paths in the SDC"
    close $handle
    exit 0
  }
  foreach limit $limits {
    puts "result limit [join $limit]"
  }

  # Judge the slew at every pin of the clock network against its tightest limit
  set checked 0
  set over {}
  foreach pin [get_pins -hierarchical *] {
    if {[$pin is_hierarchical] || ![sta::is_clock $pin]} {
      continue
    }
    set name [get_full_name $pin]
    set clocks [names_of [get_property $pin clocks]]
    set limit ""
    foreach entry $limits {
      lassign $entry kind target value
      if {$kind eq "design" || ($kind eq "clock" && $target in $clocks) || ($kind eq "pin" && $target eq $name)} {
        if {$limit eq "" || $value < $limit} {
          set limit $value
        }
      }
    }
    if {$limit eq ""} {
      continue
    }
    incr checked
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend over [list $slew $limit $name]
    }
  }
  puts "result slew $checked [llength $over]"
  puts $handle "$mode at $corner: $checked clock pins under a max_transition, [llength $over] over it\n"
  foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    lassign $entry slew limit name
    puts "result slew_over [format %.1f $slew] $limit $name"
    puts $handle [format "%9.1f ps  limit %s  %s" $slew $limit $name]
  }
  close $handle
  exit 0
}

# Insertion and limits at ss in every mode
puts "clock: top $top_netlist, parasitics in $top_spef_dir"
puts "clock: partition $enc_netlist, parasitics in $enc_spef_dir"
puts "clock: insertion cap $insertion_cap ps"
file mkdir $out_dir
set failures {}
set results {}
set sessions {}
file delete $out_dir/check_clock_tree.txt
foreach mode $modes {
  lappend sessions [list $mode ss]
  file delete $out_dir/check_clock_${mode}_ss.rpt $out_dir/check_clock_${mode}_ff.rpt
}
set results [run_sessions [info script] $sessions]

# Measure the views' arcs with each clock port's transition in func
set transitions {}
foreach result $results {
  lassign $result mode corner status log
  if {$mode eq "func" && $corner eq "ss"} {
    foreach line [tagged_lines $log "result tree pin underated"] {
      if {[lindex $line 0] in {clk pclk}} {
        lappend transitions [lindex $line 0] {*}[lrange $line 5 8]
      }
    }
  }
}
set arc_results {}
if {[llength $transitions] == 10} {
  set ::env(FLAT_PIN_TRANSITIONS) $transitions
  set arc_results [run_sessions [info script] {{arcs ss}}]
  unset ::env(FLAT_PIN_TRANSITIONS)
}

# Judge slew at ff too where a mode sets a limit
set limited {}
foreach result $results {
  lassign $result mode corner status log
  set limits [tagged_lines $log "result limit"]
  if {[llength $limits] && [lindex $limits 0] ne "none"} {
    lappend limited [list $mode ff]
  }
}
if {[llength $limited]} {
  lappend results {*}[run_sessions [info script] $limited]
}

# Gather each session's findings
set any_limit 0
foreach result $results {
  lassign $result mode corner status log
  set reason [lindex [tagged_lines $log FAIL] 0]
  if {$status != 0} {
    lappend failures "$mode $corner: session ended with exit status $status[expr {$reason ne "" ? ", $reason" : ""}]"
    continue
  }
  set limits [tagged_lines $log "result limit"]
  if {![llength $limits]} {
    lappend failures "$mode $corner: no limit line in $log"
  } elseif {[lindex $limits 0] eq "none"} {
    puts "clock: $mode at $corner, no max_transition on clock paths"
  } else {
    set any_limit 1
    set slew [lindex [tagged_lines $log "result slew"] 0]
    if {[llength $slew] != 2} {
      lappend failures "$mode $corner: no slew result in $log"
    } else {
      lassign $slew checked over
      puts "clock: $mode at $corner, $checked clock pins under [join $limits {, }], $over over"
      if {$over > 0} {
        lappend failures "$mode $corner: $over clock pins over their max_transition"
      }
    }
  }
  if {$mode ne "func" || $corner ne "ss"} {
    continue
  }
  foreach name [tagged_lines $log "result unclocked"] {
    lappend failures "insertion: $name has no clk arrival"
  }
  puts "clock: [tagged_lines $log {result source}] ps at the clk port taken off every sink, the driving cell's delay left in"
  puts "clock: [tagged_lines $log {result sinks_elsewhere}] register clock pins on other clocks, not judged"
  set rows [tagged_lines $log "result insertion"]
  foreach domain {top partition pclk} {
    set row [lsearch -inline $rows "$domain *"]
    if {$row eq ""} {
      lappend failures "insertion: no figures for the $domain domain"
      continue
    }
    lassign $row - sinks srams minimum mean maximum over
    if {$sinks == 0} {
      lappend failures "insertion: no sinks in the $domain domain"
      continue
    }
    puts [format "clock: %-9s %5d sinks (%d SRAMs), insertion min %.1f mean %.1f max %.1f ps" $domain $sinks $srams $minimum $mean $maximum]
    if {$over > 0} {
      lappend failures "insertion: $over $domain sinks over $insertion_cap ps, the latest at $maximum ps"
    }
  }
  foreach line [tagged_lines $log "result worst"] {
    puts "clock: late sink $line"
  }

  # Write the clock tree figures for the views' read-back
  set tree_lines [tagged_lines $log "result tree"]
  set arc_log [lindex $arc_results 0 3]
  set arc_lines [tagged_lines $arc_log "result tree"]
  if {[llength $tree_lines] != 12} {
    lappend failures "insertion: [llength $tree_lines] of 12 clock pin and domain lines in $log"
  } elseif {[lindex $arc_results 0 2] ne "0" || [llength $arc_lines] != 3} {
    lappend failures "insertion: no clock tree arcs from the session in [expr {$arc_log eq "" ? "none" : $arc_log}]"
  } else {
    set tree [open $out_dir/check_clock_tree.txt w]
    puts $tree "# Clock tree figures of the flat design at ss, in ps, written by scripts/check_clock.tcl"
    puts $tree "# pin PASS NAME ARRIVAL(late rise, late fall, early rise, early fall) at the pin's loads, TRANSITION(same order) at the pin, in func"
    puts $tree "#   (the partition's pin is taken at its loads)"
    puts $tree "# domain PASS NAME SINKS LATEST(rise, fall) EARLIEST(rise, fall), from the clock's edge in func"
    puts $tree "# arc LEVEL PORT TRANSITION(late rise, late fall, early rise, early fall) MAX(rise, fall) MIN(rise, fall),"
    puts $tree "#   from the pin with the views constraints and the func transitions, without derate"
    foreach line [concat $tree_lines $arc_lines] {
      puts $tree $line
      if {[lindex $line 0] eq "arc" || [lindex $line 1] eq "underated"} {
        puts "clock: tree $line"
      }
    }
    close $tree
    puts "clock: clock tree figures in $out_dir/check_clock_tree.txt"
  }
}

# Write the summary, then each session's findings
set handle [open $report w]
puts $handle "Clock insertion and clock slew of fbc with fbc_enc as $partition, flat\n"
puts $handle "top        $top_netlist"
puts $handle "           $top_spef_dir"
puts $handle "partition  $enc_netlist"
puts $handle "           $enc_spef_dir\n"
puts $handle "Insertion cap $insertion_cap ps at ss."
if {!$any_limit} {
  puts $handle "No SDC sets a max_transition on clock paths in any mode, so clock slew is not judged."
}
puts $handle ""
foreach failure $failures {
  puts $handle "FAIL $failure"
}
puts $handle ""
foreach result $results {
  lassign $result mode corner
  set section $out_dir/check_clock_${mode}_$corner.rpt
  if {[file exists $section]} {
    set input [open $section]
    puts $handle [read $input]
    close $input
  }
}
close $handle
puts "clock: report $report"

foreach failure $failures {
  puts "clock: $failure"
}
if {[llength $failures]} {
  puts "FAIL clock: [llength $failures] failures"
  exit 1
}
puts "PASS clock"
exit 0
