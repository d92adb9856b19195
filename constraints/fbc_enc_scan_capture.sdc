# fbc_enc scan capture mode

# Clock from the tester at the shift frequency
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]

# Select the functional inputs of every flop
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] fbc_enc_common.sdc]
