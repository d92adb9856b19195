# fbc_enc flow constraints

# Clock
set clk_period 937
create_clock -name clk -period $clk_period [get_ports clk]

source [file join [file dirname [info script]] fbc_enc_common.sdc]

# Scan enable
# scan_en is left free here, unlike in the sign-off modes, so that repair
# also sees the shift paths and fixes their hold.
budget_inputs $outside [get_ports scan_en] $scan_budget

# Pixel input hold margin
# Flat timing of runs top-11 and enc-8 read hold at pix_tile up to 13.6 ps
# worse than the partition alone, because the top counts the budget from its
# own registers' mean clock arrival, which the partition's registers follow
# by about 55 ps at FF. The flow repairs these inputs against 25 ps less.
set_input_delay {*}$outside -min -25 [get_ports -filter "direction == input" pix_*]

# Compressed-data bus setup margin
# Run enc-15 signed off with +3.7 ps of setup at cd_strb[8], after the ECO
# had started 8.4 ps short. The flow repairs the bus against 15 ps more.
set_output_delay {*}$outside -max [expr {656 + 15}] [get_ports -filter "direction == output" cd_*]
