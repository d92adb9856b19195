# Read-back of a mode's stand-alone hand-off constraints
source scripts/handoff_design.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set handoff [expr {[info exists ::env(HANDOFF)] ? $::env(HANDOFF) : "build/handoff"}]
set rc_corner [expr {[info exists ::env(RC_CORNER)] ? $::env(RC_CORNER) : "typical"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss tt ff}}]
set out_dir [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/$level/check_sdc"}]
set tolerance 0.1

# Read one SDC in a session of its own and write its port delays and other constraints
if {[info exists ::env(SDC_SESSION)]} {
  lassign $::env(SDC_SESSION) role corner sdc dump
  proc fail {message} {
    puts "FAIL $message"
    exit 1
  }
  if {![file readable $sdc]} {
    fail "no $sdc"
  }

  # Refuse a hand-off file that reads other files
  if {$role eq "handoff"} {
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(source|read_sdc|include|load|package)\s+(.*)$} $line -> command target]} {
        fail "$sdc needs a file outside the hand-off: $command $target"
      }
    }
  }

  if {[catch {load_handoff_design $handoff $level $corner $rc_corner} message]} {
    fail $message
  }
  # Count the flow's budgets from the built tree, as a sign-off session does
  if {$role eq "flow"} {
    set ::clock_tree_built 1
  }
  puts "check_sdc: reading $sdc"
  sta::redirect_string_begin
  set code [catch {read_sdc $sdc} message]
  set messages [sta::redirect_string_end]
  if {$code} {
    fail "$sdc does not read: $message"
  }
  set messages [lsearch -all -inline -not [split $messages "\n"] {}]
  foreach line $messages {
    puts "check_sdc: $line"
  }

  # Parse the constraints as the timer holds them
  set written [file rootname $dump].sdc
  write_sdc -digits 6 $written
  set handle [open $written]
  set text [string map {"\\\n" " "} [read $handle]]
  close $handle
  interp create parser
  foreach command {get_clocks get_ports get_pins} {
    parser eval [list proc $command {args} {lindex $args end}]
  }
  parser eval {
    proc record {direction arguments} {
      set flags {}
      set clock ""
      set reference ""
      set positional {}
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
          -clock { set clock [lindex $arguments [incr index]] }
          -reference_pin { set reference [lindex $arguments [incr index]] }
          default {
            if {[string match -* $word] && ![string is double -strict $word]} {
              lappend flags $word
            } else {
              lappend positional $word
            }
          }
        }
      }
      lappend ::records [list $direction $clock $flags $reference {*}$positional]
    }
    proc set_input_delay {args} { record input $args }
    proc set_output_delay {args} { record output $args }
    set records {}
  }
  interp create bounds
  foreach {command kind} {get_clocks clock get_ports port get_pins pin} {
    bounds eval [list proc $command {args} "lmap name \[lindex \$args end\] {string cat $kind: \$name}"]
  }
  bounds eval {
    proc set_max_delay {args} {
      set ::arguments $args
    }
  }
  set others {}
  set bounded {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    if {[regexp {^set_(input|output)_delay\s} $line]} {
      parser eval $line
      continue
    }

    # Keep a path delay that ends at output ports apart, with its ports and value
    if {[regexp {^set_max_delay\s} $line]} {
      bounds eval $line
      set arguments [bounds eval {set ::arguments}]
      set to [concat {*}[lindex $arguments [expr {[lsearch -exact $arguments -to] + 1}]]]
      if {"-to" in $arguments && [llength $to] && [lsearch -not -glob $to port:*] < 0} {
        lappend bounded $arguments
        continue
      }
    }
    lappend others [regsub -all {\s+} $line " "]
  }

  # Fold each reference pin's arrival into its delay, late for -max and early for -min
  set handle [open $dump w]
  set delays 0
  foreach record [parser eval {set records}] {
    lassign $record direction clock flags reference value ports
    set sides [lmap flag [lsearch -all -inline -regexp $flags {^-(max|min)$}] {string range $flag 1 end}]
    set edges [lmap flag [lsearch -all -inline -regexp $flags {^-(rise|fall)$}] {string range $flag 1 end}]
    set clock_edge [expr {"-clock_fall" in $flags ? "fall" : "rise"}]
    foreach side [expr {[llength $sides] ? $sides : {max min}}] {
      set arrival 0.0
      if {$reference ne ""} {
        set arrival [get_property [get_pins $reference] arrival_${side}_$clock_edge]
      }
      set effective [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
      foreach edge [expr {[llength $edges] ? $edges : {rise fall}}] {
        foreach port $ports {
          puts $handle [list delay [list $direction $port $clock $clock_edge $side $edge] $effective]
          incr delays
        }
      }
    }
  }

  # Take each reference pin's late arrival from a path delay to its output ports
  # The timer leaves that arrival out of the output delay at the end of a
  # set_max_delay path, so the stand-alone value is the flow's less it.
  set output_references [dict create]
  foreach record [parser eval {set records}] {
    lassign $record direction clock flags reference value ports
    if {$direction eq "output" && "-min" ni $flags} {
      foreach port $ports {
        dict lappend output_references $port $reference
      }
    }
  }
  foreach arguments $bounded {
    set value ""
    set ends {}
    set flags {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      if {$word in {-from -to -through}} {
        lappend ends $word [lsort [concat {*}[lindex $arguments [incr index]]]]
      } elseif {[string match -* $word] && ![string is double -strict $word]} {
        lappend flags $word
      } else {
        set value $word
      }
    }
    set references {}
    foreach item [concat {*}[lindex $arguments [expr {[lsearch -exact $arguments -to] + 1}]]] {
      set port [string range $item 5 end]
      if {[dict exists $output_references $port]} {
        lappend references {*}[dict get $output_references $port]
      }
    }
    set references [lsort -unique $references]
    if {[llength $references] > 1} {
      fail "set_max_delay $arguments ends at output ports with [llength $references] reference pins"
    }
    set late 0.0
    if {[lindex $references 0] ne ""} {
      set late [get_property [get_pins [lindex $references 0]] arrival_max_rise]
    }
    puts $handle [list delay [list max_delay {*}$ends {*}[lsort $flags]] [expr {$value - $late}]]
    incr delays
  }
  foreach line $others {
    puts $handle [list other $line]
  }

  # Worst slack through each port, which the timer reaches without the parser
  set slacks 0
  foreach port [get_ports *] {
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        puts $handle [list slack [list [get_full_name $port] $side] $slack]
        incr slacks
      }
    }
  }
  foreach line $messages {
    puts $handle [list message $line]
  }
  close $handle
  puts "check_sdc: $role at $corner, $delays port delays, [llength $others] other constraints and $slacks port slacks"
  exit 0
}

# Start both sessions of every corner, at most jobs at a time
set failures 0
proc fail {message} {
  global failures level mode
  puts "FAIL $level $mode $message"
  incr failures
}

puts "check_sdc: $level $mode, hand-off $handoff/$level/constraints, corners [join $corners {, }]"

# Refuse any hand-off constraints file that reads another file
foreach file [glob -nocomplain $handoff/$level/constraints/*.sdc] {
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(source|read_sdc|include|load|package)\s} $line]} {
      fail "[file tail $file] needs a file outside the hand-off: [string trim $line]"
    }
  }
}
file mkdir $out_dir
set sessions {}
foreach corner $corners {
  set flow_sdc constraints/${level}_$mode.sdc
  set handoff_sdc $handoff/$level/constraints/${level}_${mode}_$corner.sdc
  foreach {role sdc} [list flow $flow_sdc handoff $handoff_sdc] {
    set dump $out_dir/${mode}_${corner}_$role.txt
    file delete $dump
    lappend sessions [list $role $corner $sdc $dump $out_dir/${mode}_${corner}_$role.log]
  }
}
set jobs [expr {[info exists ::env(CHECK_JOBS)] ? $::env(CHECK_JOBS) : 2}]
set running {}
set pending $sessions
set status [dict create]
while {[llength $pending] || [llength $running]} {
  while {[llength $pending] && [llength $running] < $jobs} {
    set pending [lassign $pending session]
    lassign $session role corner sdc dump log
    set ::env(SDC_SESSION) [list $role $corner $sdc $dump]
    puts "check_sdc: $role constraints at $corner, $sdc"
    lappend running [list $session [open "|timeout 1800 [list [info nameofexecutable]] -no_init -exit [list [info script]] >& [list $log]" w]]
    unset ::env(SDC_SESSION)
  }
  set running [lassign $running oldest]
  lassign $oldest session channel
  set code 0
  if {[catch {close $channel} message options]} {
    set error [dict get $options -errorcode]
    set code [expr {[lindex $error 0] eq "CHILDSTATUS" ? [lindex $error 2] : 1}]
  }
  dict set status [lindex $session 4] $code
}

# Read a session's dump, or fail with its log's reason
proc read_dump {session} {
  global status
  lassign $session role corner sdc dump log
  set code [dict get $status $log]
  if {$code != 0 || ![file readable $dump]} {
    set reason "exit status $code"
    if {[file readable $log]} {
      set handle [open $log]
      set reasons [lsearch -all -inline -regexp [split [read $handle] "\n"] {^(FAIL|Error)}]
      close $handle
      if {[llength $reasons]} {
        set reason [lindex $reasons 0]
      }
    }
    fail "$corner: the $role session of $sdc gave no result ($reason, log $log)"
    return {}
  }
  set handle [open $dump]
  set delays [dict create]
  set slacks [dict create]
  set others {}
  set messages {}
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line kind key value
    switch -- $kind {
      delay { dict set delays $key $value }
      slack { dict set slacks $key $value }
      other { lappend others $key }
      message { lappend messages $key }
    }
  }
  close $handle
  return [list $delays [lsort $others] $messages $slacks]
}

# Show at most a few items of a list
proc some {items} {
  set shown [lrange $items 0 2]
  if {[llength $items] > 3} {
    lappend shown "and [expr {[llength $items] - 3}] more"
  }
  return [join $shown "; "]
}

# Compare the hand-off's constraints with the flow's at each corner
foreach corner $corners {
  set flow [lsearch -inline -index 1 [lsearch -all -inline -index 0 $sessions flow] $corner]
  set given [lsearch -inline -index 1 [lsearch -all -inline -index 0 $sessions handoff] $corner]
  set before $failures
  set expected [read_dump $flow]
  set found [read_dump $given]
  if {![llength $expected] || ![llength $found]} {
    continue
  }
  lassign $expected expected_delays expected_others
  lassign $found found_delays found_others

  # Messages while the hand-off file was read
  set messages [lindex $found 2]
  if {[llength $messages]} {
    fail "$corner: [lindex $given 2] reads with [llength $messages] messages: [some $messages]"
  }

  # Port delays, per port, clock, side and edge
  set missing {}
  set extra {}
  set differ {}
  set worst 0.0
  dict for {key value} $expected_delays {
    if {![dict exists $found_delays $key]} {
      lappend missing [join $key]
      continue
    }
    set difference [expr {[dict get $found_delays $key] - $value}]
    set worst [expr {max($worst, abs($difference))}]
    if {abs($difference) > $tolerance} {
      lappend differ [format "%s: %.3f ps, the flow's %.3f ps" [join $key] [dict get $found_delays $key] $value]
    }
  }
  dict for {key value} $found_delays {
    if {![dict exists $expected_delays $key]} {
      lappend extra [join $key]
    }
  }
  if {[llength $missing]} {
    fail "$corner: [llength $missing] port delays of the flow are missing: [some $missing]"
  }
  if {[llength $extra]} {
    fail "$corner: [llength $extra] port delays that the flow does not set: [some $extra]"
  }
  if {[llength $differ]} {
    fail "$corner: [llength $differ] port delays differ by more than $tolerance ps: [some $differ]"
  }
  if {![dict size $expected_delays]} {
    fail "$corner: the flow's constraints set no port delay"
  }

  # Worst slack through every port
  set expected_slacks [lindex $expected 3]
  set found_slacks [lindex $found 3]
  set differ {}
  set worst_slack 0.0
  dict for {key value} $expected_slacks {
    if {![dict exists $found_slacks $key]} {
      lappend differ "[join $key]: no slack, the flow's [format %.3f $value] ps"
      continue
    }
    set difference [expr {[dict get $found_slacks $key] - $value}]
    set worst_slack [expr {max($worst_slack, abs($difference))}]
    if {abs($difference) > $tolerance} {
      lappend differ [format "%s: %.3f ps, the flow's %.3f ps" [join $key] [dict get $found_slacks $key] $value]
    }
  }
  dict for {key value} $found_slacks {
    if {![dict exists $expected_slacks $key]} {
      lappend differ "[join $key]: [format %.3f $value] ps, the flow's none"
    }
  }
  if {[llength $differ]} {
    fail "$corner: [llength $differ] port slacks differ by more than $tolerance ps: [some $differ]"
  }

  # Every other constraint as the timer writes it back
  set only_flow {}
  set only_handoff {}
  foreach line $expected_others {
    if {[set index [lsearch -exact $found_others $line]] < 0} {
      lappend only_flow $line
    } else {
      set found_others [lreplace $found_others $index $index]
    }
  }
  set only_handoff $found_others
  if {[llength $only_flow] || [llength $only_handoff]} {
    fail "$corner: other constraints differ, [llength $only_flow] only in the flow's ([some $only_flow]),\
      [llength $only_handoff] only in the hand-off's ([some $only_handoff])"
  }

  if {$failures == $before} {
    puts [format "PASS %s %s %s: %d port delays and %d port slacks within %.1f ps of the flow's (worst %.4f and %.4f ps), %d other constraints alike, read with no message" \
      $level $mode $corner [dict size $expected_delays] [dict size $expected_slacks] $tolerance $worst $worst_slack [llength $expected_others]]
  }
}

if {$failures} {
  puts "FAIL: $level $mode hand-off constraints, $failures problems"
  exit 1
}
puts "PASS: $level $mode hand-off constraints at [join $corners {, }] read alone and match the flow's"
