# Synthesis
yosys -import
source flow/lib/platform.tcl

set top $::env(LEVEL)
set out_dir $build_root/$top
set period_ps $::env(PERIOD_PS)
set black_boxes [expr {[info exists ::env(BLACK_BOXES)] ? $::env(BLACK_BOXES) : {}}]
file mkdir $out_dir $build_root/lib

# Unpack the slow corner, which ABC maps against. Each run writes a file of
# its own name first, because both levels can be synthesized at once.
set slow_libs {}
foreach lib [cell_libs ss] {
  set plain $build_root/lib/[file rootname [file tail $lib]]
  if {[file extension $lib] ne ".gz"} {
    set plain $build_root/lib/[file tail $lib]
  }
  if {![file exists $plain]} {
    exec zcat -f $lib > $plain.[pid]
    file rename -force $plain.[pid] $plain
  }
  lappend slow_libs $plain
}

# Map to LVT only, and leave SLVT to timing repair, because ABC picks flavours
# of equal area at random and would exceed the SLVT share.
set liberty_args {}
foreach lib [lsearch -all -inline $slow_libs *_LVT_*] {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# Read cells and macros as black boxes
foreach lib [concat $slow_libs $sram_libs] {
  read_liberty -lib -overwrite $lib
}

# Elaborate
set rtl_files [concat rtl/fbc_pkg.sv [lsort [lsearch -all -inline -not [glob rtl/*.sv] rtl/fbc_pkg.sv]]]
set slang_args [list -D SYNTHESIS --top $top --ignore-assertions]
foreach module $black_boxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init

# Clear the parameters of black-box instances. read_slang copies every
# localparam and generate index of the black box's body onto its instances
# (LANES, l and t on u_enc), while a hardened block takes no parameter.
foreach module $black_boxes {
  set cells [yosys tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+) } $cells] {
    setparam -unset $name t:$module
  }
}
hierarchy -check -top $top

# Map the partition's register arrays to flops a word at a time. Widened
# arrays give a flop the name of another word (cost[1][0] holding
# cost[4][0]), and the comparison with the RTL pairs registers by name. The
# top keeps the widening, since its netlist mapped this way carried
# unknowns into the isolation simulation.
if {$top eq "fbc_enc"} {
  yosys proc
  yosys memory -nowiden
}

# Generic synthesis without ABC or adder cells
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Name flops after their registers so equivalence can match them
splitnets
yosys rename -wire
opt_clean -purge

# Map flops to the LVT DFFHQN the scan swap expects
dfflibmap -liberty [lindex $slow_libs [lsearch $slow_libs *SEQ_LVT*]] {*}$dont_use_args
opt

# Map logic for delay at the clock period
setundef -zero
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $min_buffer"
puts $handle "set_load 3.898"
close $handle
abc -D $period_ps -constr $constraints -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell $tie_high H -locell $tie_low L
insbuf -buf $min_buffer A Y
opt_clean -purge

# Report and write
tee -o $out_dir/synth_check.txt check -mapped
set stat_args {}
foreach lib [concat $slow_libs $sram_libs] {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
