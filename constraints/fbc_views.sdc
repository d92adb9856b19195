# fbc constraints for its timing views

# Clocks
# No driving cell, derate or uncertainty is set, as for the partition's
# views. The integrator's SDC adds the port budgets and margins. scan_en
# and scan_mode stay free, so one view serves every mode.
create_clock -name clk -period 937 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Crossings between clk and pclk
# The held configuration and status copies are bounded to one clk period
# in the functional SDC; the views leave the unrelated clocks apart.
set_clock_groups -asynchronous -group [get_clocks clk] -group [get_clocks pclk]
