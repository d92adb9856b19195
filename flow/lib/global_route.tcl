# Global routing and repair
source flow/lib/setup.tcl
source flow/lib/clock.tcl
source flow/$level/setup.tcl

# List the leaf clock nets whose route strays beyond their pins' box, by how far in um
# Guides cover whole global routing cells, so one cell beyond the box is not counted.
proc stray_leaf_nets {limit_um} {
  set block [ord::get_db_block]
  set columns [[$block getGCellGrid] getGridX]
  set cell [expr {[lindex $columns 1] - [lindex $columns 0]}]
  set reaches [dict create]
  foreach pin [all_registers -clock_pins] {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[dict exists $reaches $net]} {
      continue
    }
    set pins [$net getTermBBox]
    set reach 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set reach [expr {max($reach, [$pins xMin] - [$box xMin], [$box xMax] - [$pins xMax],
        [$pins yMin] - [$box yMin], [$box yMax] - [$pins yMax])}]
    }
    dict set reaches $net [ord::dbu_to_microns [expr {max(0, $reach - $cell)}]]
  }
  return [dict filter $reaches script {net reach} {expr {$reach > $limit_um}}]
}

# Cut each listed net into clusters within span_um, each driven by a copy of the net's buffer at its middle
proc split_leaf_nets {nets span_um} {
  set block [ord::get_db_block]
  set copies 0
  dict for {net reach} $nets {
    set driver ""
    set sinks {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      } elseif {[$pin isInputSignal]} {
        lassign [[$pin getInst] getLocation] x y
        lappend sinks [list $pin $x $y]
      }
    }
    set clusters [split_gate_clusters $sinks [ord::microns_to_dbu $span_um]]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $clusters] < 2} {
      puts "leaf routes: [$net getName] left as it is"
      continue
    }
    set clusters [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $clusters]
    set input [[$driver findITerm A] getNet]
    set index 0
    foreach cluster $clusters {
      set mid_x [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / [llength $cluster]}]
      set mid_y [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / [llength $cluster]}]
      if {$index > 0} {
        set suffix $index
        while {[$block findInst [$driver getName]_r$suffix] ne "NULL" || [$block findNet [$net getName]_r$suffix] ne "NULL"} {
          incr suffix
        }
        set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_r$suffix]
        set copy_net [odb::dbNet_create $block [$net getName]_r$suffix]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm Y] connect $copy_net
        foreach sink $cluster {
          [lindex $sink 0] disconnect
          [lindex $sink 0] connect $copy_net
        }
        $copy setPlacementStatus PLACED
        set driver_here $copy
        incr copies
      } else {
        set driver_here $driver
      }
      $driver_here setLocation $mid_x $mid_y
      incr index
    }
    puts [format "leaf routes: %s, %.1f um out, cut into %s sinks" [$net getName] $reach \
      [join [lmap cluster $clusters {llength $cluster}] /]]
  }
  global_connect
  puts "leaf routes: [dict size $nets] leaf nets strayed, $copies driver copies added"
}

# Report the worst register clock-pin slew at each corner
proc report_clock_pin_slew {} {
  global corners
  set pins [all_registers -clock_pins]
  foreach corner $corners {
    set worst 0
    set worst_pin ""
    foreach pin $pins {
      sta::with_output_to_variable line [list report_slews -scenes $corner -digits 1 $pin]
      set slew [tcl::mathfunc::max {*}[lrange [regexp -all -inline {[0-9]+\.[0-9]+} $line] end-3 end]]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    puts "clock pins: worst slew at $corner $worst ps, $worst_pin"
  }
}

open_stage 4_cts
set_propagated_clock [all_clocks]

# Route signals on M2 to M7 and the clock on M5 to M7, leaving M8 and M9 to the supplies
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
dict for {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $out_dir/5_1_grt_congestion.rpt} message]} {
  save_stage 5_1_grt_failed
  error "global route: $message"
}

# Cut each leaf clock net that the router took far outside its registers
# Leaf clock nets route with the signals. On run enc-20's clock stage the
# router took 23 of them 5 to 17 um beyond their registers and back through
# the packers' fullest rows (trial enc-21t). Detailed routing followed, and the worst net's far
# register saw 81.8 ps of clock slew at TT. Each cluster of such a net gets
# a copy of its buffer, so that the distance is spanned by the net above,
# which routes on the clock layers.
set leaf_stray_um 5
set leaf_cluster_um 15
global_route -start_incremental
split_leaf_nets [stray_leaf_nets $leaf_stray_um] $leaf_cluster_um
detailed_placement
global_route -end_incremental

# Count the port budgets again on the routed estimates
estimate_parasitics -global_routing
read_sdc $sdc_file

# Repair slew and capacitance, then setup and hold
# Extracted slews after detailed routing came out up to 25% above these
# estimates (0.401 ns against 0.32 in run enc-9), and cells added after
# routing could not be routed, so the repair keeps a margin here.
set slew_margin_pct 30
repair_design -slew_margin $slew_margin_pct -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/5_1_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/5_1_grt_congestion_timing.rpt

# Cut the leaf nets that the repairs' reroutes took out
global_route -start_incremental
split_leaf_nets [stray_leaf_nets $leaf_stray_um] $leaf_cluster_um
detailed_placement
global_route -end_incremental

# Repair setup and hold again on the final routes
# The hold buffers and the reroutes after the first repair move the
# arbiter's wide select nets, which can lose the setup slack that the
# repair had won.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Check antennas, of which the ASAP7 technology file states no rule
check_placement -verbose
check_antennas -report_file $out_dir/5_1_grt_antennas.rpt

estimate_parasitics -global_routing
report_stage 5_1_grt
write_guides $out_dir/5_1_grt.guide

# Stop if a leaf clock net still strays from its registers
report_clock_pin_slew
set stray [stray_leaf_nets $leaf_stray_um]
dict for {net reach} $stray {
  puts "leaf routes: [$net getName] still $reach um out"
}
if {[dict size $stray] > 0} {
  save_stage 5_1_grt_failed
  error "global route: [dict size $stray] leaf clock nets stray more than $leaf_stray_um um from their sinks"
}
puts "leaf routes: no leaf clock net strays more than $leaf_stray_um um"

save_stage 5_1_grt
