# Flow constraints with four that match nothing

source constraints/fbc_enc_flow.sdc

# Missing pin, with the -through left empty
set_false_path -through [get_pins no_such_instance/A]

# Missing net
set_load 0.001 [get_nets no_such_net]

# Missing library cell, as a renamed SRAM master would give
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64_renamed]
