# Hand-off design in a timing session
source flow/lib/platform.tcl
suppress_msg 1212

# Read the kit's Liberty at corner, then a level's hand-off netlist and SPEF
# The top links the partition through its hand-off Liberty view.
proc load_handoff_design {handoff level corner rc_corner} {
  global sram_libs
  set netlist $handoff/$level/$level.v
  set spef $handoff/$level/${level}_$rc_corner.spef
  set views {}
  if {$level eq "fbc"} {
    lappend views $handoff/fbc_enc/fbc_enc_$corner.lib
  }
  foreach file [concat $netlist $spef $views] {
    if {![file readable $file]} {
      error "no $file"
    }
  }
  foreach lib [concat [cell_libs $corner] $sram_libs $views] {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design $level
  read_spef $spef
  open_clock_gates
  return [concat $netlist $spef $views]
}

# Mark every clock gate's enables don't-care, so the timer passes the clock through it
# OpenSTA stops the clock at an ICG whose enable or test enable case
# analysis holds at 1, as scan_en does in scan_shift, and the registers
# behind it would then drop out of the mean that the port budgets count
# from. The sign-off runs count every register in every mode.
proc open_clock_gates {} {
  suppress_msg 1521
  set enables {}
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    foreach pin [get_pins -quiet -of_objects $gate] {
      if {[get_property $pin lib_pin_name] in {ENA SE}} {
        lappend enables $pin
      }
    }
  }
  if {[llength $enables]} {
    set_logic_dc $enables
  }
  puts "handoff: [llength $enables] clock gate enables marked don't-care"
}
