# Top floorplan
source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/fbc/setup.tcl

# Read the netlist with the partition's abstract
read_netlist $out_dir/1_synth.v [list $build_root/$partition_master/views/$partition_master.lef]
read_sdc $sdc_file
set_parasitics

# Make the rows and tracks
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]

# Place a macro by its lower left corner on the placement grid
proc put_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts "macro [$inst getName] ([[$inst getMaster] getName]) at $x $y $orient"
}

# Find the macros by master
set fetch_buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $partition_master} {
    set partition $inst
  } elseif {$master eq [lindex $cache_data 0]} {
    set data_bank $inst
  } elseif {$master eq [lindex $cache_tags 0]} {
    set tag_bank $inst
  } elseif {$master eq $fetch_master} {
    lappend fetch_buffers $inst
  }
}

# Place the partition west of the clamp column, over the corridor and beside the channel
put_macro $partition {*}$partition_origin R0

# Place the header cache banks in the middle
put_macro $data_bank {*}[lrange $cache_data 1 end]
put_macro $tag_bank {*}[lrange $cache_tags 1 end]

# Place each decoder lane's fetch buffer at the east edge, lane 0 north
foreach inst $fetch_buffers {
  if {![regexp {dec(\d)} [$inst getName] -> lane]} {
    error "cannot tell the decoder lane of [$inst getName]"
  }
  put_macro $inst $fetch_x [lindex $fetch_y $lane] R0
}

# Cut rows under a 1 um halo around the banks, and keep the placer out of it
set halo 1.0
foreach inst [list $data_bank $tag_bank {*}$fetch_buffers] {
  keep_out_around $inst $halo
}
keep_out_around $partition 0.0
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# Place the pins by edge
foreach {side patterns span layers} $pin_plan {
  spread_pins $side $patterns $span $layers
}

# Return the clamp cell driving a port, and the partition pin feeding a clamp
proc clamp_of_port {name} {
  global block
  foreach pin [[[$block findBTerm $name] getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  error "no clamp drives $name"
}
proc partition_pin_of {clamp} {
  global partition
  foreach pin [$clamp getITerms] {
    set net [$pin getNet]
    if {![$pin isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $partition} {
        return $other
      }
    }
  }
  return "NULL"
}

# Fix a cell at a location, flipped as its row is so that its rails match
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
proc fix_cell {inst x y} {
  global row_orient
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Place the pix_ready clamp in the west channel beside its pin
set ready_clamp [clamp_of_port pix_ready]
fix_cell $ready_clamp {*}[lmap value $ready_clamp_location {ord::microns_to_dbu $value}]

# Place the other clamps in the clamp column, each on the row of its partition pin, east of the endcaps
set endcap_width [[[ord::get_db] findMaster $tap_cell] getWidth]
set site_dbu [ord::microns_to_dbu $site_width]
set column_x [expr {[[$partition getBBox] xMax] + [ord::microns_to_dbu $halo] + $endcap_width}]
set column_x [expr {($column_x + $site_dbu - 1) / $site_dbu * $site_dbu}]
set column_end [ord::microns_to_dbu [lindex $clamp_column 2]]
set row_dbu [ord::microns_to_dbu $row_height]
set next_x {}
set placed 0
foreach inst [$block getInsts] {
  if {$inst eq $ready_clamp || ![string match *u_clamp* [$inst getName]] || ![string match AND2* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [partition_pin_of $inst]
  if {$pin eq "NULL"} {
    error "clamp [$inst getName] has no partition pin"
  }
  set row [expr {([[$pin getBBox] yMin] - [ord::microns_to_dbu 0.27]) / $row_dbu}]
  set width [[$inst getMaster] getWidth]
  while {[dict exists $next_x $row] && [dict get $next_x $row] + $width > $column_end} {
    incr row
  }
  set x [expr {[dict exists $next_x $row] ? [dict get $next_x $row] : $column_x}]
  fix_cell $inst $x [expr {[ord::microns_to_dbu 0.27] + $row * $row_dbu}]
  dict set next_x $row [expr {$x + $width}]
  incr placed
}
puts "clamps: $placed in the clamp column, [$ready_clamp getName] in the west channel"

# Place the encode clock gate beside the clock pin
set clock_gate [$block findInst $encode_clock_gate]
if {$clock_gate eq "NULL"} {
  error "no encode clock gate"
}
fix_cell $clock_gate {*}[lmap value $clock_gate_location {ord::microns_to_dbu $value}]

# Keep the channel and the corridor for what the plan puts there
# The global placer spreads the full east region's overflow into any empty
# bin, and without a limit it filled both with decoder logic. The partial
# blockages leave room for the port buffers and for repair buffers on the
# nets that run through them.
foreach region [list $west_channel [list [lindex $west_channel 2] 0 {*}[lrange $south_corridor 2 3]]] {
  lassign [lmap value $region {ord::microns_to_dbu $value}] x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setMaxDensity $channel_density
}

# Give each load of a constant a tie cell of its own
# Synthesis leaves one tie cell per value, and the one TIELO then drove the
# 92 buffers of the constant AXI outputs at 0.38 ns of slew (run top-13),
# which slew repair did not split.
# The repair puts each one beside its load, over the banks for their tied
# inputs, so they are left to global placement like the other cells.
foreach tie [list $tie_low/L $tie_high/H] {
  repair_tie_fanout -separation 0.5 [get_lib_pins */$tie]
}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

save_stage 2_1_floorplan
