# fbc_enc constraints for its timing views

# Clock
# No driving cell, derate or uncertainty is set. write_timing_model would
# count the clock port's driver into every arc, and the top applies its
# own derates and margins to the block. scan_en stays free, so one view
# serves every mode of the top.
create_clock -name clk -period 937 [get_ports clk]
