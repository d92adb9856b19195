# Global routing and repair
source flow/lib/setup.tcl
source flow/$level/setup.tcl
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

# Check antennas, of which the ASAP7 technology file states no rule
check_placement -verbose
check_antennas -report_file $out_dir/5_1_grt_antennas.rpt

estimate_parasitics -global_routing
report_stage 5_1_grt
write_guides $out_dir/5_1_grt.guide

save_stage 5_1_grt
