# fbc scan capture mode

# Clocks, both from the tester at the shift frequency
set clk_period 10000
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# Select the functional inputs of every flop
set_case_analysis 0 [get_ports scan_en]

# Open the clamps and force the encode clock on, so both domains capture
set_case_analysis 1 [get_ports scan_mode]

# Let the encode clock through its gate
# OpenSTA disables the clock arc of an ICG whose enable is held at 1, which
# would leave every partition register without a clock. The gate's enable is
# marked don't-care, so the timer passes the clock as the forced-on gate does.
set_logic_dc [get_pins u_pwr.u_enc_clock_gate.u_icg/ENA]

# Crossings between clk and pclk
# The tester pulses clk and pclk in separate capture cycles, never on the
# same edge, so the common file's bound of one clk period and its hold false
# paths between the two clocks stand in capture as well. The pclk tree is
# 110 to 150 ps shorter than the clk tree, and on one shared edge up to 79
# clk endpoints of the crossings in the closing run enc-19/top-22 missed
# hold, by as much as 79.4 ps.
source [file join [file dirname [info script]] fbc_common.sdc]

# Reset to the AXI4 valids
# Restate the common bound on rst_n for the gated valids alone. The timer
# leaves the reference pin's arrival out of a bound that ends at an output,
# so the path keeps the 394 ps inside the block that the budgets give.
set_max_delay 937 -from [get_ports rst_n] -to [get_ports {axi_arvalid axi_awvalid axi_wvalid}]
