# Fanning-FBC encode partition
include = "signoff/fbc_enc.limits.toml"
design = "designs/fbc_enc.json"

[files]
synth = "build/fbc_enc/1_synth.v"
odb = "build/fbc_enc/6_final.odb"
gds = "build/fbc_enc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fbc_enc_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/fbc_enc_scan_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sram/fakeram7_128x64.sv"]

# The top's SRAMs, which the bench needs around the partition
[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sram/fakeram_256x64.sv"]

# Port budgets of the partition, split from the top's timing plan
[[timing.port]]
name = "pix_*"                     # top adds 60 ps in the west channel
input_ns = [0.0, 0.435]
output_ns = [0.0, 0.435]

[[timing.port]]
name = "cd_*"                      # outputs leave 70% of the period to the top
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.656]

[[timing.port]]
name = "idle"
output_ns = [0.0, 0.656]

[[timing.port]]
name = "cfg_*"                     # from top registers, 40% of the period
input_ns = [0.0, 0.375]

[[timing.port]]
name = "tile_hold"
input_ns = [0.0, 0.375]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.375]

[[timing.port]]
name = "scan_in*"                  # tester budget, 30% of the chain's clock
input_pct = [0.0, 30.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches the chains after global placement"
