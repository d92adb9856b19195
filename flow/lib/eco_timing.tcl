# ECO timing checks

# Judge setup with scan_en held at 0 and hold with it free
# The flow constraints leave scan_en free for the shift paths' hold, but its
# setup at the functional period means nothing: shift runs at 10 ns, which
# the sign-off scan_shift mode times.
proc eco_slack {side} {
  if {$side eq "max"} {
    set_case_analysis 0 [get_ports scan_en]
    set slack [worst_slack -max]
    unset_case_analysis [get_ports scan_en]
    return $slack
  }
  return [worst_slack -min]
}

# Slew limit of the sign-off checks, in ns, and the margin that repair keeps under it
set slew_limit_ns 0.320
set slew_margin_pct 20

# List the input pins whose slew is over the limit at any corner
proc slew_miss_pins {limit} {
  set misses {}
  foreach pin [get_pins -hierarchical -filter "direction==input" *] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $limit * 1000.0} {
      lappend misses $pin
    }
  }
  return $misses
}

proc count_slew_misses {limit} {
  return [llength [slew_miss_pins $limit]]
}
