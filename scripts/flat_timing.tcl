# Flat timing of both levels
source scripts/flat_design.tcl

set checks_by_corner {ss {setup hold} ff {hold}}
set report $out_dir/flat_timing.rpt

# Time one mode at one corner, in a session of its own
if {[info exists ::env(FLAT_SESSION)]} {
  lassign $::env(FLAT_SESSION) mode corner
  load_flat_design $corner
  read_mode $mode
  check_clocked flat
  set section $out_dir/flat_timing_${mode}_$corner.rpt

  foreach check [dict get $checks_by_corner $corner] {
    set side [dict get {setup max hold min} $check]
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set violations [sta::endpoint_violation_count $side]
    puts [format "result %s %s %s %.1f %.1f %d" $mode $corner $check $worst $total $violations]

    # List the three worst endpoints
    set ends [find_timing_paths -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
    foreach end [lrange $ends 0 2] {
      puts [format "path %s %s %s %.1f %s %s" $mode $corner $check \
        [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }

    # Write the worst paths of each group
    set handle [open $section a]
    puts $handle "\n$mode at $corner, $check\n"
    close $handle
    report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 1 >> $section
  }
  exit 0
}

# Start a session for each mode and corner
puts "flat: top $top_netlist, parasitics in $top_spef_dir"
puts "flat: partition $enc_netlist, parasitics in $enc_spef_dir"
file mkdir $out_dir
set sessions {}
foreach mode $modes {
  foreach corner [dict keys $checks_by_corner] {
    lappend sessions [list $mode $corner]
    file delete $out_dir/flat_timing_${mode}_$corner.rpt
  }
}
set failures {}
set rows {}
set worst_paths {}
foreach result [run_sessions [info script] $sessions] {
  lassign $result mode corner status log
  set lines [tagged_lines $log result]
  foreach check [dict get $checks_by_corner $corner] {
    set line [lsearch -inline $lines "$mode $corner $check *"]
    if {$line eq ""} {
      set reason [lindex [tagged_lines $log FAIL] 0]
      lappend failures "$mode $corner $check: no result (exit $status[expr {$reason ne "" ? ", $reason" : ""}])"
      lappend rows [list $mode $corner $check - - -]
      continue
    }
    lassign $line - - - worst total violations
    lappend rows [list $mode $corner $check $worst $total $violations]
    puts [format "flat: %-11s %s %-5s worst %8.1f ps, total %10.1f ps, %d violating endpoints" $mode $corner $check $worst $total $violations]
    foreach path [lsearch -all -inline [tagged_lines $log path] "$mode $corner $check *"] {
      lassign $path - - - slack start end
      puts [format "flat:   %8.1f ps  %s -> %s" $slack $start $end]
      lappend worst_paths [format "%-12s %-6s %-6s %10.1f  %s -> %s" $mode $corner $check $slack $start $end]
    }
    if {abs($worst) > 1e20} {
      lappend failures "$mode $corner $check: no constrained path"
    } elseif {$worst < 0 || $violations > 0} {
      lappend failures "$mode $corner $check: worst slack $worst ps, $violations violating endpoints"
    }
  }
  if {$status != 0 && [llength [tagged_lines $log result]]} {
    lappend failures "$mode $corner: session ended with exit status $status"
  }
}

# Write the summary, then each session's paths
set handle [open $report w]
puts $handle "Flat timing of fbc with fbc_enc as $partition\n"
puts $handle "top        $top_netlist"
puts $handle "           $top_spef_dir"
puts $handle "partition  $enc_netlist"
puts $handle "           $enc_spef_dir\n"
puts $handle [format "%-12s %-6s %-6s %12s %14s %10s" mode corner check "worst (ps)" "total (ps)" violating]
foreach row $rows {
  puts $handle [format "%-12s %-6s %-6s %12s %14s %10s" {*}$row]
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
  lassign $session mode corner
  set section $out_dir/flat_timing_${mode}_$corner.rpt
  if {[file exists $section]} {
    set input [open $section]
    puts $handle [read $input]
    close $input
  }
}
close $handle
puts "flat: report $report"

foreach failure $failures {
  puts "flat: $failure"
}
if {[llength $failures]} {
  puts "FAIL flat timing: [llength $failures] failures"
  exit 1
}
puts "PASS flat timing"
exit 0
