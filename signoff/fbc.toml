# Fanning-FBC top level
include = "signoff/fbc.limits.toml"
design = "design.json"

# The partition's views; an early run may point this at a trial view
[vars]
enc_views = "build/fbc_enc/views"

[files]
synth = "build/fbc/1_synth.v"
odb = "build/fbc/6_final.odb"
gds = "build/fbc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fbc_func.sdc"]

[[mode]]
name = "func_encoff"
sdc = ["constraints/fbc_func_encoff.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/fbc_scan_shift.sdc"]

# SRAMs
[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sram/fakeram7_128x64.sv"]

# Encode partition
[[macro]]
name = "fbc_enc"
lef = "$enc_views/fbc_enc.lef"
gds = "build/fbc_enc/6_final.gds"
lib = { slow = "$enc_views/fbc_enc_ss.lib", typical = "$enc_views/fbc_enc_tt.lib", fast = "$enc_views/fbc_enc_ff.lib" }

# Port budgets in scan shift, for which the specification gives none.
# The functional ones are kept, and the tester gets 30% of the period.
[[timing.port]]
name = "pix_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "tex*"
modes = ["scan_shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "axi_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name = "apb_*"
modes = ["scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "pwr_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 30.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 30.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches the chains after global placement"

# AXI4 fields that the master never varies
[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_awlock", "axi_awcache", "axi_awprot",
         "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]",
         "axi_awid[1]", "axi_awid[2]", "axi_awid[3]", "axi_wlast",
         "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]",
         "axi_arsize", "axi_arburst", "axi_arlock", "axi_arcache", "axi_arprot",
         "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]",
         "axi_arid[2]", "axi_arid[3]"]
reason = "the master writes single 16-byte beats and reads bursts of one to four, always INCR at 16-byte aligned addresses, with fixed AxCACHE and AxPROT, no lock, and IDs 0 to 2"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "both resets are asserted asynchronously at their pins and released through the two flops of their own fbc_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.req_q", "u_cfg.fresh_q", "u_cfg.ack_q"]
reason = "the four-phase handshake of the configuration crossing: request and fresh flag into clk, acknowledge into pclk, each through fbc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.held_*"]
reason = "the held register set is loaded only while request and acknowledge are both low, and clk takes it only when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.status_held_q"]
reason = "the held status, ENC_BUSY included, changes only as the clk side raises or lowers the acknowledge, and pclk takes it only once the synchronized acknowledge has followed"

# Sub-block rate in every run that measures one, the frontload run's near
# 64-byte substreams on both lanes included
[[goal]]
figure = "bench_max_subblock_cycles"
max = 64

# Sub-block rate of the phases in which the L2 returns one lane's beats
# ahead of the other's (in order, first ready, ready IDs at random), inside
# its stated 60 cycles
[[goal]]
figure = "bench_max_rhold_subblock_cycles"
max = 64

# Bump feed points, written by scripts/bump_sources.py from the grid stage's list
[power]
sources.VDD = [["M9", 186.000, 20.000], ["M9", 178.000, 20.000], ["M9", 186.000, 100.000], ["M9", 178.000, 100.000], ["M9", 226.000, 60.000], ["M9", 218.000, 60.000], ["M9", 226.000, 138.835], ["M9", 218.000, 138.835], ["M9", 266.000, 20.000], ["M9", 258.000, 20.000], ["M9", 266.000, 100.000], ["M9", 258.000, 100.000]]
sources.VDD_ENC = [["M9", 22.032, 20.000], ["M9", 14.032, 20.000], ["M9", 22.032, 100.000], ["M9", 14.032, 100.000], ["M9", 62.032, 60.000], ["M9", 54.032, 60.000], ["M9", 62.032, 138.835], ["M9", 54.032, 138.835], ["M9", 102.032, 20.000], ["M9", 94.032, 20.000], ["M9", 102.032, 100.000], ["M9", 94.032, 100.000], ["M9", 142.032, 60.000], ["M9", 134.032, 60.000], ["M9", 142.032, 138.835], ["M9", 134.032, 138.835]]
sources.VSS = [["M9", 26.032, 60.000], ["M9", 18.032, 60.000], ["M9", 26.032, 136.835], ["M9", 18.032, 136.835], ["M9", 66.032, 20.000], ["M9", 58.032, 20.000], ["M9", 66.032, 100.000], ["M9", 58.032, 100.000], ["M9", 106.032, 60.000], ["M9", 98.032, 60.000], ["M9", 106.032, 136.835], ["M9", 98.032, 136.835], ["M9", 146.032, 20.000], ["M9", 138.032, 20.000], ["M9", 146.032, 100.000], ["M9", 138.032, 100.000], ["M9", 182.000, 60.000], ["M9", 174.000, 60.000], ["M9", 182.000, 136.835], ["M9", 174.000, 136.835], ["M9", 222.000, 20.000], ["M9", 214.000, 20.000], ["M9", 222.000, 100.000], ["M9", 214.000, 100.000], ["M9", 262.000, 60.000], ["M9", 254.000, 60.000], ["M9", 262.000, 136.835], ["M9", 254.000, 136.835]]
# End of bump feed points
