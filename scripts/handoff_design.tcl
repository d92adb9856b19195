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
  return [concat $netlist $spef $views]
}
