# Stand-alone constraints of one mode and corner
source scripts/handoff_design.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set handoff [expr {[info exists ::env(HANDOFF)] ? $::env(HANDOFF) : "build/handoff"}]
set rc_corner [expr {[info exists ::env(RC_CORNER)] ? $::env(RC_CORNER) : "typical"}]
set run [expr {[info exists ::env(RUN)] ? $::env(RUN) : "unnamed"}]
set out $::env(OUT)
set mode_sdc constraints/${level}_$mode.sdc
set helper /opt/signoff/sdc.tcl

proc fail {message} {
  global level mode corner
  puts "FAIL $level $mode $corner: $message"
  exit 1
}

# Load the hand-off netlist and parasitics
puts "handoff_sdc: $level $mode at $corner from $mode_sdc"
if {![file readable $mode_sdc]} {
  fail "no $mode_sdc"
}
if {[catch {load_handoff_design $handoff $level $corner $rc_corner} files]} {
  fail $files
}

# Count the budgets from the built tree, as a sign-off session does
set ::clock_tree_built 1

# Record the port delays that the constraints set
set recording 0
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::real_$command
  proc ::$command {args} [format {
    if {$::recording} {
      lappend ::recorded [list %1$s $args]
    }
    ::real_%1$s {*}$args
  } $command]
}

# Record the path delays that the constraints set
rename ::set_max_delay ::real_set_max_delay
proc ::set_max_delay {args} {
  if {$::recording} {
    lappend ::path_delays $args
  }
  tailcall ::real_set_max_delay {*}$args
}

# Write a command on a list of ports, a whole bus as name[*]
proc port_command {prefix ports} {
  set names {}
  set buses [dict create]
  foreach port $ports {
    if {![string match *_p_Port $port]} {
      fail "a port delay is set on $port, which is not a port"
    }
    set name [get_full_name $port]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $name
    } else {
      lappend names $name
    }
  }
  dict for {base bits} $buses {
    if {[llength [get_ports -quiet "$base\[*\]"]] == [llength [lsort -unique $bits]]} {
      lappend names "$base\[*\]"
    } else {
      lappend names {*}$bits
    }
  }

  # Wrap long lists
  set text "$prefix \[get_ports {"
  set width [string length $text]
  set first 1
  foreach name [lsort -dictionary $names] {
    if {!$first && $width + [string length $name] > 96} {
      append text " \\\n    "
      set width 4
    } elseif {!$first} {
      append text " "
      incr width
    }
    append text $name
    incr width [string length $name]
    set first 0
  }
  return "$text}\]"
}

proc number {value} {
  set text [format %.3f $value]
  regsub {\.?0+$} $text {} text
  return [expr {$text eq "-0" ? "0" : $text}]
}

# Late or early arrival of a clock's rising edge at a register clock pin
proc arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no $side arrival at [get_full_name $pin]"
  }
  return $value
}

# Write one recorded delay with its reference pin's arrival folded in
# The timer adds the reference pin's late arrival to a -max delay and its
# early arrival to a -min one, so each side gets its own figure.
proc plain_delays {command arguments} {
  global references
  set flags {}
  set reference ""
  set clock ""
  set positional {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock {
        set clock [lindex $arguments [incr index]]
        if {[string match *_p_Clock $clock]} {
          set clock [get_name $clock]
        }
      }
      -reference_pin {
        set reference [lindex $arguments [incr index]]
      }
      -max - -min - -rise - -fall - -add_delay - -clock_fall - -network_latency_included - -source_latency_included {
        lappend flags $word
      }
      default {
        lappend positional $word
      }
    }
  }
  if {[llength $positional] != 2} {
    fail "$command $arguments: expected a delay and ports"
  }
  lassign $positional delay ports
  if {![llength $ports]} {
    return {}
  }
  if {$reference eq ""} {
    fail "$command on clock $clock has no reference pin, so the constraints were read before the clock tree"
  }
  if {[llength $reference] != 1 || ![string match *_p_Pin $reference]} {
    fail "$command names a reference $reference that is not one pin"
  }
  dict set references $clock $reference
  set sides [lsearch -all -inline -regexp $flags {^-(max|min)$}]
  if {![llength $sides]} {
    set sides {-max -min}
  }
  set others [lsearch -all -inline -not -regexp $flags {^-(max|min)$}]
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  if {$command eq "set_output_delay" && "-max" in $sides} {
    foreach port $ports {
      dict set ::output_references [get_full_name $port] $reference
    }
  }
  set lines {}
  foreach side $sides {
    set value [expr {$delay + $sign * [arrival $reference [string range $side 1 end]]}]
    lappend lines [port_command [join [concat $command -clock $clock $others $side [number $value]]] $ports]
  }
  return $lines
}

# Write a path delay that ends at output ports with the reference's late arrival taken off
# The timer leaves a reference pin's arrival out of an output delay that
# ends a set_max_delay path, so the flow's bound counts the port's whole
# budget. Folding the arrival into the port's delay would loosen such a
# bound by that arrival, so it is taken from the bound as well. A path delay
# that does not end at output ports is written as it stands.
proc folded_path_delay {arguments} {
  set value ""
  set from {}
  set to {}
  set flags {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -from { set from [lindex $arguments [incr index]] }
      -to { set to [lindex $arguments [incr index]] }
      -ignore_clock_latency { lappend flags $word }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          return {}
        }
        set value $word
      }
    }
  }
  if {![llength $to] || [lsearch -not -glob $to *_p_Port] >= 0} {
    return {}
  }
  set references {}
  foreach port $to {
    if {[dict exists $::output_references [get_full_name $port]]} {
      lappend references [dict get $::output_references [get_full_name $port]]
    }
  }
  if {![llength $references]} {
    return {}
  }
  if {[llength $references] != [llength $to] || [llength [lsort -unique $references]] != 1} {
    fail "set_max_delay $arguments ends at outputs whose delays have different reference pins"
  }
  if {![llength $from] || [lsearch -not -glob $from *_p_Port] >= 0} {
    fail "set_max_delay $arguments ends at output ports but starts elsewhere than at ports"
  }
  set late [arrival [lindex $references 0] max]
  set text [port_command [join [concat set_max_delay [number [expr {$value - $late}]] $flags -from]] $from]
  set ends [port_command "" $to]
  return [list [format "# %s ps less the reference's late arrival of %.3f ps, as in the outputs' -max delays" [number $value] $late] \
    "$text -to [string trim $ends]"]
}

# Walk a constraints file a statement at a time
# Comments and plain SDC commands are kept, with variables filled in. The
# statements that build the budgets (the helper, its calls, procs and
# variables) are run but not written, and the port delays that they set are
# written in their place. A group whose statements are all dropped loses its
# comments.
set output {}
set references [dict create]
set output_references [dict create]
proc walk {file} {
  global helper output
  if {![file readable $file]} {
    fail "no $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set saved [info script]
  info script $file
  set pending {}
  set dropped 0
  set statement ""
  set lines [lrange [split $text "\n"] 1 end]
  foreach line $lines {
    if {$statement eq ""} {
      set trimmed [string trim $line]
      if {$trimmed eq ""} {
        if {$dropped} {
          set pending {}
          set dropped 0
        }
        lappend pending [list text ""]
        continue
      }
      if {[string match #* $trimmed]} {
        lappend pending [list text $line]
        continue
      }
    }
    append statement $line "\n"
    if {![info complete $statement]} {
      continue
    }
    set command [string trim $statement]
    set statement ""
    set first [lindex [regexp -inline {^\S+} $command] 0]

    # Follow constraints files, and keep a place for the derivation of the helper's figures
    if {$first eq "source"} {
      set target [uplevel #0 [list subst [string range $command 7 end]]]
      if {[file normalize $target] eq $helper} {
        uplevel #0 [list source $target]
        lappend output {*}$pending [list derivation]
        set pending {}
      } elseif {[file dirname [file normalize $target]] eq [file normalize constraints]} {
        lappend output {*}$pending
        set pending {}
        walk $target
      } else {
        fail "$file sources $target, which the hand-off does not hold"
      }
      continue
    }

    set ::recorded {}
    set ::path_delays {}
    set ::recording 1
    if {[catch {uplevel #0 $command} message]} {
      fail "$file: $command: $message"
    }
    set ::recording 0
    if {[llength $::recorded]} {
      lappend output {*}$pending
      foreach record $::recorded {
        foreach delay [plain_delays {*}$record] {
          lappend output [list text $delay]
        }
      }
      set pending {}
    } elseif {$first in {set proc}} {
      set dropped 1
    } elseif {[llength $::path_delays] == 1 && [llength [set folded [folded_path_delay [lindex $::path_delays 0]]]]} {
      lappend output {*}$pending
      foreach line $folded {
        lappend output [list text $line]
      }
      set pending {}
    } else {
      if {[catch {uplevel #0 [list subst -nocommands -nobackslashes $command]} plain]} {
        fail "$file: $command: $plain"
      }
      lappend output {*}$pending [list text $plain]
      set pending {}
    }
  }
  if {$statement ne ""} {
    fail "$file ends inside a statement"
  }
  info script $saved
}

walk $mode_sdc
if {![dict size $references]} {
  fail "$mode_sdc sets no port delay with a reference pin"
}

# Describe each clock's reference for the derivation comment
set names [lmap file $files {file tail $file}]
set text "Measured for run $run in an OpenSTA session on [join $names {, }] and\
  the kit's [string toupper $corner] Liberty, with the $mode constraints of the flow and every clock\
  propagated. Each clock's mean is over the clock pins of its registers. The flow names the register\
  nearest that mean as the reference pin of every port delay. Here that register's late arrival is\
  added to each -max input delay and taken from each -max output delay, and its early arrival\
  likewise for -min, as the timer does with a reference pin."
set derivation {}
set line "#"
foreach word $text {
  if {[string length "$line $word"] > 76} {
    lappend derivation $line
    set line "#"
  }
  append line " " $word
}
lappend derivation $line
dict for {clock pin} $references {
  set registers [all_registers -clock $clock -clock_pins]
  set clocked 0
  foreach register $registers {
    if {abs([get_property $register arrival_max_rise]) < 1e6} {
      incr clocked
    }
  }
  set over [expr {$clocked == [llength $registers] ? "its $clocked registers" :
    "the $clocked of its [llength $registers] registers that the clock reaches"}]
  lappend derivation [format "# %s: mean %.3f ps over %s" $clock [mean_clock_arrival $clock] $over] \
    "#   reference [get_full_name $pin]" \
    [format "#   late %.3f ps, early %.3f ps" [arrival $pin max] [arrival $pin min]]
}
lappend derivation "set_propagated_clock \[all_clocks\]"

# Write the file
set title "# $level $mode constraints at [string toupper $corner], stand-alone"
set lines [list $title "# Written by scripts/handoff_sdc.tcl from $mode_sdc; do not edit."]
foreach item $output {
  switch -- [lindex $item 0] {
    text {
      if {[lindex $item 1] ne "" || [lindex $lines end] ne ""} {
        lappend lines [lindex $item 1]
      }
    }
    derivation { lappend lines {*}$derivation }
  }
}
file mkdir [file dirname $out]
set handle [open $out w]
puts $handle [join $lines "\n"]
close $handle
set count [llength [lsearch -all -regexp $lines {^set_(input|output)_delay }]]
puts "handoff_sdc: $level $mode at $corner, $count port delays written to $out"
dict for {clock pin} $references {
  puts [format "handoff_sdc: %s reference %s, late %.3f ps, early %.3f ps" $clock [get_full_name $pin] [arrival $pin max] [arrival $pin min]]
}
