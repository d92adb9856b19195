# fbc_enc functional mode

# Clock
set clk_period 937
create_clock -name clk -period $clk_period [get_ports clk]

# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] fbc_enc_common.sdc]
