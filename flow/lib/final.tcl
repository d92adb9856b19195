# Fill and hand-off views of the routed level
source flow/lib/setup.tcl
source flow/$level/setup.tcl
open_stage 5_3_eco
set_propagated_clock [all_clocks]

# Fill the empty sites and connect the fill's rails
filler_placement [lmap suffix {L R SL} {set _ "FILLER*ASAP7_75t_$suffix"}]
global_connect
check_placement -verbose

# Write the database and the DEF before extraction, which drops the router's patches
save_stage 6_final
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
write_verilog -include_pwr_gnd $out_dir/6_final_pg.v
write_sdc -no_timestamp $out_dir/6_final.sdc

# Extract the parasitics at the platform's typical rules, and time the level on them
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef

# Time both corners on the SPEF, since extraction in the session annotates one
foreach corner $corners {
  read_spef -corner $corner $out_dir/6_final.spef
}
read_sdc $sdc_file
report_stage 6_final
