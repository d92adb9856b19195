# fbc_enc scan shift mode

# Clock from the tester at 100 MHz
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]

# Select the scan inputs of every flop
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] fbc_enc_common.sdc]
