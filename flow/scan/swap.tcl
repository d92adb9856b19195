# Scan flop swap
source flow/lib/setup.tcl
source flow/$::env(LEVEL)/setup.tcl
open_stage 2_2_pdn

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable's net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "scan_en has no net"
}
set enable_net [$enable_port getNet]

# Replace each DFFHQN by the SDFH of the same drive and flavour
# dbInst swapMaster refuses masters with more pins, so each flop is rebuilt
# under its own name, which keeps it matched in equivalence checking.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "no SDFHx${drive} for $master_name"
  }

  # Note the connections, then rebuild
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    set iterm [$inst findITerm $pin]
    dict set nets $pin [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}
global_connect

# Check that no plain flop is left
set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    puts "not swapped: [$inst getName] ([[$inst getMaster] getName])"
    incr left
  }
}
puts "scan swap: $swapped flops now SDFH, $left plain flops left"
if {$left > 0} {
  error "plain flops are left"
}

save_stage 2_3_scan
