# Port register clock arrivals
# Run from the project's root with LEVEL=fbc_enc SDC=constraints/fbc_enc_flow.sdc,
# and STAGE=4_cts for placement estimates (global routing by default).
source flow/lib/setup.tcl
source flow/lib/clock.tcl
source flow/fbc_enc/setup.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_1_grt"}]
open_stage $stage
if {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Spread about the mean
set pins [port_register_clock_pins $port_skew_ports]
if {[llength $pins] == 0} {
  error "port skew: no register at $port_skew_ports"
}
set mean [mean_arrival $pins]
set earliest {}
set latest {}
foreach pin $pins {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "port skew: no arrival at $pin"
  }
  if {$earliest eq {} || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival $pin]
  }
  if {$latest eq {} || $arrival > [lindex $latest 0]} {
    set latest [list $arrival $pin]
  }
}
puts [format "port registers %d, mean %.1f ps, earliest %+.1f ps (%s), latest %+.1f ps (%s)" [llength $pins] $mean \
  [expr {[lindex $earliest 0] - $mean}] [lindex $earliest 1] [expr {[lindex $latest 0] - $mean}] [lindex $latest 1]]

# Each gate of port registers
set is_port [dict create]
foreach pin $pins {
  dict set is_port $pin 1
}
foreach gate [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set below {}
  foreach pin [gate_register_pins $gate] {
    if {[dict exists $is_port $pin]} {
      lappend below $pin
    }
  }
  if {[llength $below] > 0} {
    set clock_pin [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
    puts [format "gate %-40s clock pin %6.1f ps, %3d port registers, their mean %+.1f ps" \
      [$gate getName] $clock_pin [llength $below] [expr {[mean_arrival $below] - $mean}]]
  }
}
