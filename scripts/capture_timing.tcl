# Scan capture timing
source scripts/flat_design.tcl

set out_dir [setting CAPTURE_OUT build/checks/capture]
set mode [setting CAPTURE_MODE scan_capture]
set enc_views [setting CAPTURE_ENC_VIEWS build/fbc_enc/views]
set designs {fbc_enc fbc flat}
set corners {ss ff}
set report $out_dir/capture_timing.rpt

# Fail for any instance without a Liberty cell but the tap cells
proc check_cells {} {
  set leaves 0
  set taps 0
  set missing {}
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} {
      continue
    }
    incr leaves
    if {[$inst liberty_cell] ne "NULL"} {
      continue
    }
    if {![llength [get_pins -quiet -of_objects $inst]] && [string match TAPCELL* [get_property $inst ref_name]]} {
      incr taps
    } else {
      lappend missing "[get_full_name $inst] ([get_property $inst ref_name])"
    }
  }
  puts "capture: $leaves instances, $taps tap cells without Liberty"
  if {[llength $missing]} {
    fail "capture: [llength $missing] instances have no Liberty cell, such as [lrange $missing 0 4]"
  }
}

# Read one SPEF and fail on any warning
proc read_parasitics {file} {
  global out_dir
  if {![file exists $file]} {
    fail "capture: no parasitics $file"
  }
  set log $out_dir/logs/spef_[pid].log
  log_begin $log
  read_spef $file
  log_end
  set handle [open $log]
  set warnings [regexp -all -line {^Warning} [read $handle]]
  close $handle
  file delete $log
  if {$warnings} {
    fail "capture: $warnings warnings while reading $file"
  }
}

# Read one level alone at one corner, the partition as its views at the top
proc load_level {level corner} {
  global top_netlist enc_netlist top_spef_dir enc_spef_dir enc_views partition sram_libs spef_corner out_dir
  set netlist [dict get [list fbc $top_netlist fbc_enc $enc_netlist] $level]
  set spef_dir [dict get [list fbc $top_spef_dir fbc_enc $enc_spef_dir] $level]
  if {![file exists $netlist]} {
    fail "capture: no netlist $netlist"
  }
  set libs [concat [cell_libs $corner] $sram_libs]
  if {$level eq "fbc"} {
    set view $enc_views/fbc_enc_$corner.lib
    if {![file exists $view]} {
      fail "capture: no partition view $view"
    }
    lappend libs $view
  }
  puts "capture: reading Liberty at $corner"
  foreach lib $libs {
    read_liberty $lib
  }

  puts "capture: linking $level from $netlist"
  suppress_msg 198 199
  read_verilog $netlist
  if {![link_design $level]} {
    fail "capture: $level does not link"
  }
  if {$level eq "fbc"} {
    set cell [get_cells -quiet $partition]
    if {![llength $cell] || [get_property $cell ref_name] ne "fbc_enc" || [$cell liberty_cell] eq "NULL"} {
      fail "capture: $partition is not the partition's Liberty view"
    }
  }
  check_cells

  file mkdir $out_dir/logs
  set spef $spef_dir/[dict get $spef_corner $corner].spef
  puts "capture: reading $spef"
  read_parasitics $spef
  check_annotation
}

# Time one design at one corner, in a session of its own
if {[info exists ::env(FLAT_SESSION)]} {
  lassign $::env(FLAT_SESSION) design corner
  if {$design eq "flat"} {
    load_flat_design $corner
    if {![file exists constraints/fbc_$mode.sdc]} {
      fail "capture: no constraints/fbc_$mode.sdc"
    }
    read_mode $mode
  } else {
    load_level $design $corner
    set sdc constraints/${design}_$mode.sdc
    if {![file exists $sdc]} {
      fail "capture: no $sdc"
    }
    set ::clock_tree_built 1
    puts "capture: reading $sdc"
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set extra [setting FLAT_EXTRA_SDC ""]
    if {$extra ne ""} {
      puts "capture: reading $extra as well"
      read_sdc $extra
    }
  }
  check_clocked capture
  set section $out_dir/capture_timing_${design}_$corner.rpt

  foreach check {setup hold} {
    set side [dict get {setup max hold min} $check]
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set violations [sta::endpoint_violation_count $side]
    puts [format "result %s %s %s %.1f %.1f %d" $design $corner $check $worst $total $violations]

    # List the three worst endpoints
    set ends [find_timing_paths -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
    foreach end [lrange $ends 0 2] {
      puts [format "path %s %s %s %.1f %s %s" $design $corner $check \
        [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }

    set handle [open $section a]
    puts $handle "\n$design in $mode at $corner, $check\n"
    close $handle
    report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 1 >> $section
  }
  exit 0
}

# Start a session for each design and corner
puts "capture: mode $mode"
puts "capture: top $top_netlist, parasitics in $top_spef_dir, partition views in $enc_views"
puts "capture: partition $enc_netlist, parasitics in $enc_spef_dir"
file mkdir $out_dir
set sessions {}
foreach design $designs {
  foreach corner $corners {
    lappend sessions [list $design $corner]
    file delete $out_dir/capture_timing_${design}_$corner.rpt
  }
}
set failures {}
set rows {}
set worst_paths {}
foreach result [run_sessions [info script] $sessions] {
  lassign $result design corner status log
  set lines [tagged_lines $log result]
  foreach check {setup hold} {
    set line [lsearch -inline $lines "$design $corner $check *"]
    if {$line eq ""} {
      set reason [lindex [tagged_lines $log FAIL] 0]
      lappend failures "$design $corner $check: no result (exit $status[expr {$reason ne "" ? ", $reason" : ""}])"
      lappend rows [list $design $corner $check - - -]
      continue
    }
    lassign $line - - - worst total violations
    lappend rows [list $design $corner $check $worst $total $violations]
    puts [format "capture: %-7s %s %-5s worst %8.1f ps, total %10.1f ps, %d violating endpoints" $design $corner $check $worst $total $violations]
    foreach path [lsearch -all -inline [tagged_lines $log path] "$design $corner $check *"] {
      lassign $path - - - slack start end
      puts [format "capture:   %8.1f ps  %s -> %s" $slack $start $end]
      lappend worst_paths [format "%-7s %-6s %-6s %10.1f  %s -> %s" $design $corner $check $slack $start $end]
    }
    if {abs($worst) > 1e20} {
      lappend failures "$design $corner $check: no constrained path"
    } elseif {$worst < 0 || $violations > 0} {
      lappend failures "$design $corner $check: worst slack $worst ps, $violations violating endpoints"
    }
  }
  if {$status != 0 && [llength [tagged_lines $log result]]} {
    lappend failures "$design $corner: session ended with exit status $status"
  }
}

# Write the summary, then each session's paths
set handle [open $report w]
puts $handle "Timing of fbc and fbc_enc in $mode, each level alone and flat\n"
puts $handle "top        $top_netlist"
puts $handle "           $top_spef_dir"
puts $handle "           $enc_views (partition views at the top)"
puts $handle "partition  $enc_netlist"
puts $handle "           $enc_spef_dir\n"
puts $handle [format "%-8s %-6s %-6s %12s %14s %10s" design corner check "worst (ps)" "total (ps)" violating]
foreach row $rows {
  puts $handle [format "%-8s %-6s %-6s %12s %14s %10s" {*}$row]
}
puts $handle "\nWorst endpoints\n"
foreach path $worst_paths {
  puts $handle $path
}
puts $handle ""
foreach failure $failures {
  puts $handle "FAIL $failure"
}
foreach session $sessions {
  lassign $session design corner
  set section $out_dir/capture_timing_${design}_$corner.rpt
  if {[file exists $section]} {
    set input [open $section]
    puts $handle [read $input]
    close $input
  }
}
close $handle
puts "capture: report $report"

foreach failure $failures {
  puts "capture: $failure"
}
if {[llength $failures]} {
  puts "FAIL capture timing: [llength $failures] failures"
  exit 1
}
puts "PASS capture timing"
exit 0
