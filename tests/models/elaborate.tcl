# RTL elaboration for simulation
yosys -import

set top $::env(TOP)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the kit cells and macros as black boxes
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_liberty -lib $lib_dir/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz
read_verilog -lib {*}[lsort [glob sram/*.sv]]

# Elaborate, keeping the partition a module of its own at the top
set slang_args [list --top $top]
if {$top eq "fbc"} {
  lappend slang_args --blackboxed-module fbc_enc
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)

# Clear the parameters that read_slang copies from the partition's body onto
# u_enc (its localparam LANES and generate indices l and t), because the
# partition declares none.
set cells [yosys tee -q -s result.string dump t:fbc_enc]
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+) } $cells] {
  setparam -unset $name t:fbc_enc
}

# Write plain Verilog
hierarchy -top $top
yosys proc
opt_clean

# Map bit-wise muxes to gates
# read_slang leaves a $bwmux cell in the top, and write_verilog prints it as
# an instance of a module named $bwmux, which Icarus lacks.
bwmuxmap
write_verilog -noattr $::env(OUT)

# Refuse any internal cell left as an instance
set netlist [open $::env(OUT)]
set internal [regexp -all -inline -line {^\s*\\(\$\S+)\s+(?:#|\S+\s*\()} [read $netlist]]
close $netlist
set types {}
foreach {line type} $internal {
  lappend types $type
}
if {[llength $types] > 0} {
  puts stderr "elaborate: $::env(OUT) instantiates [llength $types] internal cells that Icarus lacks ([join [lsort -unique $types] {, }])"
  exit 1
}
