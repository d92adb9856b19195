# Parasitics of a routed stage, in a session of its own
# Extraction drops the router's patches from the database in memory, so a
# session that goes on to edit and route must read the SPEF instead.
source flow/lib/setup.tcl
source flow/$level/setup.tcl
set stage $::env(STAGE)
read_db $out_dir/$stage.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$stage.spef
puts "extract: $out_dir/$stage.spef"
