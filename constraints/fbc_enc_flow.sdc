# fbc_enc flow constraints

# Clock
set clk_period 937
create_clock -name clk -period $clk_period [get_ports clk]

source [file join [file dirname [info script]] fbc_enc_common.sdc]

# Scan enable
# scan_en is left free here, unlike in the sign-off modes, so that repair
# also sees the shift paths and fixes their hold.
budget_inputs $outside [get_ports scan_en] $scan_budget
