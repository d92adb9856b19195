# Flat design of both levels
source flow/lib/platform.tcl
suppress_msg 1212

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Inputs
set top_run [setting FLAT_TOP_RUN build/signoff/fbc]
set enc_run [setting FLAT_ENC_RUN build/signoff/fbc_enc]
set top_netlist [setting FLAT_TOP_NETLIST $top_run/layout/final.v]
set enc_netlist [setting FLAT_ENC_NETLIST $enc_run/layout/final.v]
set top_spef_dir [setting FLAT_TOP_SPEF $top_run/parasitics]
set enc_spef_dir [setting FLAT_ENC_SPEF $enc_run/parasitics]
set partition u_enc
set out_dir [setting FLAT_OUT build/checks/flat]
set modes {func func_encoff scan_shift}
set spef_corner {ss SS ff FF}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Start one session of script for each {mode corner}, at most jobs at a time
# Returns {mode corner status log} for each, where status is the session's exit status.
proc run_sessions {script sessions} {
  global out_dir
  set jobs [expr {max(1, min(4, [setting FLAT_JOBS 2]))}]
  set timeout [setting FLAT_TIMEOUT 1800]
  set executable [info nameofexecutable]
  file mkdir $out_dir/logs
  set results {}
  set running {}
  set pending $sessions
  while {[llength $pending] || [llength $running]} {
    while {[llength $pending] && [llength $running] < $jobs} {
      lassign [lindex $pending 0] mode corner
      set pending [lrange $pending 1 end]
      set log $out_dir/logs/[file rootname [file tail $script]]_${mode}_$corner.log
      set ::env(FLAT_SESSION) "$mode $corner"
      puts "flat: $mode at $corner started, log $log"
      set channel [open "|timeout $timeout [list $executable] -no_init -exit [list $script] >& [list $log]" w]
      lappend running [list $mode $corner $log $channel]
      unset ::env(FLAT_SESSION)
    }

    # Wait for the oldest session
    lassign [lindex $running 0] mode corner log channel
    set running [lrange $running 1 end]
    set status 0
    if {[catch {close $channel} message options]} {
      set code [lindex [dict get $options -errorcode] 0]
      set status [expr {$code eq "CHILDSTATUS" ? [lindex [dict get $options -errorcode] 2] : 1}]
    }
    if {$status == 124} {
      puts "flat: $mode at $corner timed out after $timeout s"
    } else {
      puts "flat: $mode at $corner ended with exit status $status"
    }
    lappend results [list $mode $corner $status $log]
  }
  return $results
}

# Return the lines of log that begin with tag, without it
proc tagged_lines {log tag} {
  set lines {}
  if {![file exists $log]} {
    return $lines
  }
  set handle [open $log]
  foreach line [split [read $handle] "\n"] {
    if {[string match "$tag *" $line]} {
      lappend lines [string range $line [expr {[string length $tag] + 1}] end]
    }
  }
  close $handle
  return $lines
}

# Read a SPEF's header and name map, and call body for each net's lines
proc each_spef_net {file header_var map_var lines_var body} {
  upvar $header_var header $map_var map $lines_var lines
  set header {}
  set map [dict create]
  set lines {}
  set handle [open $file]
  set section header
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string match //* $line]} {
      continue
    }
    if {[string match "\\*D_NET *" $line]} {
      set section net
      set lines [list $line]
    } elseif {$section eq "net"} {
      lappend lines $line
      if {$line eq "*END"} {
        set section between
        uplevel 1 $body
      }
    } elseif {$line eq "*NAME_MAP"} {
      set section map
    } elseif {$section eq "map" && [regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
      dict set map $index $name
    } elseif {$section eq "header" && [regexp {^\*(SPEF|DESIGN|DATE|VENDOR|PROGRAM|VERSION|DESIGN_FLOW|DIVIDER|DELIMITER|BUS_DELIMITER|[TCRL]_UNIT)\s} $line]} {
      lappend header $line
    } elseif {[string match "\\**" $line]} {
      set section other
    }
  }
  close $handle
}

# Return a SPEF node or pin name with its name map index replaced
proc unmapped {map name} {
  if {[regexp {^(\*\d+)(.*)$} $name -> index rest] && [dict exists $map $index]} {
    return [dict get $map $index]$rest
  }
  return $name
}

# Join the two halves of every net that crosses the partition's boundary
# OpenSTA keeps a net's parasitics on its highest net, so the top's half of a
# boundary net replaces the partition's half and its loads or driver inside
# the partition go unannotated. This writes each such net once more, with the
# partition's half hung on the top's node at the partition pin, to be read
# after both files.
proc stitch_boundary {top_spef enc_spef instance stitched} {
  set halves [dict create]
  each_spef_net $enc_spef header map lines {
    set ports {}
    foreach line $lines {
      if {[regexp {^\*P\s+(\S+)} $line -> port]} {
        lappend ports [unmapped $map $port]
      }
    }
    if {![llength $ports]} {
      continue
    }
    set half {}
    foreach line $lines {
      set words [regexp -all -inline {\S+} $line]
      set kind [lindex $words 0]
      if {$kind eq "*I"} {
        lappend half [lreplace $words 1 1 $instance/[unmapped $map [lindex $words 1]]]
      } elseif {[string is integer -strict $kind]} {
        set nodes {}
        foreach node [lrange $words 1 end-1] {
          set node [unmapped $map $node]
          if {[string first : $node] < 0} {
            lappend nodes $instance:$node
          } else {
            lappend nodes $instance/$node
          }
        }
        lappend half [list $kind {*}$nodes [lindex $words end]]
      } elseif {$kind in {*CAP *RES}} {
        lappend half $kind
      }
    }
    foreach port $ports {
      dict set halves $port [list [lindex [regexp -all -inline {\S+} [lindex $lines 0]] 1] $half]
    }
  }
  set enc_header $header

  set nets 0
  set joined {}
  set handle [open $stitched w]
  each_spef_net $top_spef header map lines {
    set pins {}
    foreach line $lines {
      if {[regexp {^\*I\s+(\S+):(\S+)\s} $line -> owner pin] && [unmapped $map $owner] eq $instance} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      continue
    }
    if {$nets == 0} {
      puts $handle [join $header "\n"]
    }
    incr nets

    # Gather each section from both halves
    set sections [dict create *CONN {} *CAP {} *RES {}]
    set section ""
    foreach line [lrange $lines 1 end-1] {
      set words [regexp -all -inline {\S+} $line]
      if {[lindex $words 0] in {*CONN *CAP *RES}} {
        set section [lindex $words 0]
      } elseif {$section ne ""} {
        set mapped {}
        foreach word $words {
          lappend mapped [unmapped $map $word]
        }
        dict lappend sections $section $mapped
      }
    }
    set added {}
    foreach pin $pins {
      if {![dict exists $halves $pin]} {
        continue
      }
      lappend joined $pin
      lassign [dict get $halves $pin] enc_net half
      if {$enc_net in $added} {
        continue
      }
      lappend added $enc_net
      set section *CONN
      foreach words $half {
        if {$words in {*CAP *RES}} {
          set section $words
        } else {
          dict lappend sections $section $words
        }
      }
    }

    # Write the joined net with its elements numbered afresh
    set total 0.0
    foreach words [dict get $sections *CAP] {
      set total [expr {$total + [lindex $words end]}]
    }
    puts $handle "\n*D_NET [unmapped $map [lindex [regexp -all -inline {\S+} [lindex $lines 0]] 1]] $total"
    foreach section {*CONN *CAP *RES} {
      puts $handle $section
      set index 0
      foreach words [dict get $sections $section] {
        if {$section eq "*CONN"} {
          puts $handle [join $words]
        } else {
          puts $handle [join [lreplace $words 0 0 [incr index]]]
        }
      }
    }
    puts $handle "*END"
  }
  close $handle

  # Both files must agree on units and separators
  if {[lsearch -inline -regexp $header {^\*DIVIDER\s}] ne "*DIVIDER /" || [lsearch -inline -regexp $header {^\*DELIMITER\s}] ne "*DELIMITER :"} {
    fail "flat: $top_spef has a divider or delimiter other than / and :"
  }
  foreach keyword {DIVIDER DELIMITER BUS_DELIMITER T_UNIT C_UNIT R_UNIT} {
    set top_value [lsearch -inline -regexp $header "^\\*$keyword\\s"]
    set enc_value [lsearch -inline -regexp $enc_header "^\\*$keyword\\s"]
    if {$top_value ne $enc_value} {
      fail "flat: the SPEFs differ in $keyword ($top_value, $enc_value)"
    }
  }
  return [list $nets [llength $joined] [llength [dict keys $halves]]]
}

# Read Liberty, both netlists and both SPEFs of one corner
proc load_flat_design {corner} {
  global top_netlist enc_netlist top_spef_dir enc_spef_dir partition out_dir sram_libs spef_corner

  foreach file [list $top_netlist $enc_netlist] {
    if {![file exists $file]} {
      fail "flat: no netlist $file"
    }
  }
  set spef_name [dict get $spef_corner $corner].spef
  set top_spef $top_spef_dir/$spef_name
  set enc_spef $enc_spef_dir/$spef_name
  foreach file [list $top_spef $enc_spef] {
    if {![file exists $file]} {
      fail "flat: no parasitics $file"
    }
  }

  # Read the cells of the corner
  # The SRAMs have a typical view only, which serves both corners.
  puts "flat: reading Liberty at $corner"
  foreach lib [concat [cell_libs $corner] $sram_libs] {
    read_liberty $lib
  }

  # Link the top with the partition's netlist
  # Tap cells have no Liberty and come out as empty black boxes. Every other
  # instance must have a cell, and the partition must be linked as a module.
  puts "flat: linking $top_netlist with $enc_netlist"
  suppress_msg 198 199
  read_verilog $top_netlist
  read_verilog $enc_netlist
  if {![link_design fbc]} {
    fail "flat: fbc does not link"
  }
  set partition_cell [get_cells -quiet $partition]
  if {![llength $partition_cell] || ![get_property $partition_cell is_hierarchical]} {
    fail "flat: $partition is not linked to the partition's netlist"
  }
  set leaves 0
  set inside 0
  set taps 0
  set missing {}
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} {
      continue
    }
    incr leaves
    if {[string match $partition/* [get_full_name $inst]]} {
      incr inside
    }
    if {[$inst liberty_cell] ne "NULL"} {
      continue
    }
    set pins [get_pins -quiet -of_objects $inst]
    if {![llength $pins] && [string match TAPCELL* [get_property $inst ref_name]]} {
      incr taps
    } else {
      lappend missing "[get_full_name $inst] ([get_property $inst ref_name])"
    }
  }
  puts "flat: $leaves instances, $inside of them in $partition, $taps tap cells without Liberty"
  if {$inside == 0} {
    fail "flat: $partition holds no instance"
  }
  if {[llength $missing]} {
    fail "flat: [llength $missing] instances have no Liberty cell, such as [lrange $missing 0 4]"
  }

  # Annotate parasitics, the boundary nets joined
  set stitched $out_dir/logs/boundary_[pid]_$spef_name
  file mkdir $out_dir/logs
  puts "flat: joining the nets across $partition from $top_spef and $enc_spef"
  lassign [stitch_boundary $top_spef $enc_spef $partition $stitched] nets joined ports
  puts "flat: $nets top nets reach $partition, $joined of its $ports port nets joined to them"
  set log $out_dir/logs/spef_[pid]_$corner.log
  log_begin $log
  read_spef -path $partition $enc_spef
  read_spef $top_spef
  if {$nets} {
    read_spef $stitched
  }
  log_end
  file delete $stitched
  set handle [open $log]
  set warnings [regexp -all -line {^Warning} [read $handle]]
  close $handle
  file delete $log
  if {$warnings} {
    fail "flat: $warnings warnings while reading the parasitics"
  }
  check_annotation
}

# Fail for any driver with loads whose net lacks parasitics
# Drivers with no load, such as the tree's dummy loads and unread SRAM
# outputs, are counted and left out.
proc check_annotation {} {
  set text [with_output_to_variable report { report_parasitic_annotation -report_unannotated }]
  set unloaded 0
  set bad {}
  set kind ""
  foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
      set kind [expr {$partial eq "" ? "unannotated" : "partial"}]
    } elseif {[regexp {^ (\S.*)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      set loads 0
      if {[llength $pin]} {
        set pins [$pin connected_pin_iterator]
        while {[$pins has_next]} {
          set other [$pins next]
          if {[$other is_leaf] && [$other is_load]} {
            incr loads
          }
        }
        $pins finish
      }
      if {$kind eq "unannotated" && $loads == 0 && [llength $pin]} {
        incr unloaded
      } else {
        lappend bad "$kind $name"
      }
    }
  }
  puts "flat: parasitics on every loaded net, $unloaded drivers without load left out"
  if {[llength $bad]} {
    fail "flat: [llength $bad] drivers without full parasitics, such as [lrange $bad 0 4]"
  }
}

# Return the cell pins that the partition's clock port drives
proc partition_clock_loads {} {
  global partition
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $partition/clk]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  if {![llength $loads]} {
    fail "flat: $partition/clk drives no cell"
  }
  return $loads
}

# Constrain the session for one mode, with the tree built
# The SDC counts port budgets from the mean clock arrival of the top's
# registers, and the top's sign-off takes that mean with the partition as
# an abstract. The partition's clock is held off while the SDC is read, so
# its registers do not move the reference pin.
proc read_mode {mode} {
  global partition
  set ::clock_tree_built 1
  set clock_loads [partition_clock_loads]
  set extra [setting FLAT_EXTRA_SDC ""]

  # Read the constraints again once held clock gates are opened
  # The port budgets count from the mean arrival at the port registers, and
  # while a held gate stops the clock in the timer, the registers behind it
  # are left out of that mean. The second reading counts them, as the
  # top's sign-off does, whose scan_shift budgets use func's reference
  # registers.
  foreach reading {first second} {
    set_disable_timing $clock_loads
    puts "flat: reading constraints/fbc_$mode.sdc, $partition clock held off at [llength $clock_loads] pins"
    read_sdc constraints/fbc_$mode.sdc
    unset_disable_timing $clock_loads
    set_propagated_clock [all_clocks]
    if {$extra ne ""} {
      puts "flat: reading $extra as well"
      read_sdc $extra
    }
    if {$reading eq "second" || [open_held_clock_gates] == 0} {
      break
    }
  }
}

# Let the clock through every clock gate that case analysis holds open
# OpenSTA disables the CLK to GCLK arc of an ICG whose enable or test enable
# is held at 1, which drops the registers behind it from every check, as
# scan_en does to every gate in scan_shift. The held enables are marked
# don't-care. A gate held shut is left to check_clocked.
proc open_held_clock_gates {} {
  # Each timing update warns that the propagated 1 differs from the don't-care
  suppress_msg 1521
  set gates 0
  set marked {}
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    set held {}
    set open 0
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin lib_pin_name] ni {ENA SE}} {
        continue
      }
      set value [sta::pin_sim_logic_value $pin]
      if {$value in {0 1}} {
        lappend held $pin
      }
      if {$value eq "1"} {
        set open 1
      }
    }
    if {$open} {
      incr gates
      lappend marked {*}$held
    }
  }
  if {[llength $marked]} {
    set_logic_dc $marked
  }
  puts "flat: $gates clock gates held open, [llength $marked] enable pins marked don't-care"
  return $gates
}

# Fail for any register or macro clock pin that either clock edge misses
# A constant on a clock gate's enable can stop the clock in the timer, and the
# registers behind the gate would then drop out of every check.
proc check_clocked {tag} {
  set pins [all_registers -clock_pins]
  set unclocked {}
  foreach pin $pins {
    set reached 1
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_max_$edge]
      if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        set reached 0
      }
    }
    if {!$reached} {
      lappend unclocked [get_full_name $pin]
    }
  }
  if {![llength $pins]} {
    fail "$tag: no register clock pin"
  }
  if {[llength $unclocked]} {
    fail "$tag: [llength $unclocked] of [llength $pins] register clock pins without a clock arrival, such as [lrange $unclocked 0 2]"
  }
  puts "$tag: the clock reaches all [llength $pins] register clock pins"
}
