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

# Measure one mode at one corner, in a session of its own
if {[info exists ::env(FLAT_SESSION)]} {
  lassign $::env(FLAT_SESSION) mode corner
  load_flat_design $corner
  read_mode $mode
  set section $out_dir/check_clock_${mode}_$corner.rpt
  set handle [open $section w]

  # Insertion of the rising clk edge at every register and SRAM clock pin
  # The arrival is the late one, with the SDC's 5% derate, as in the flow's
  # own insertion report. The arrival at the pin itself, the delay of the
  # SDC's driving cell, is taken off.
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
    puts $handle "Insertion at $corner in $mode, late arrival of the rising edge less its arrival at the pin ([format %.1f $source] ps for clk, [format %.1f $pclk_source] ps for pclk)\n"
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
foreach mode $modes {
  lappend sessions [list $mode ss]
  file delete $out_dir/check_clock_${mode}_ss.rpt $out_dir/check_clock_${mode}_ff.rpt
}
set results [run_sessions [info script] $sessions]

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
  puts "clock: [tagged_lines $log {result source}] ps at the clk pin, taken off every sink"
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
