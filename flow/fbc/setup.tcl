# Top settings

set power_net VDD
set partition_power_net VDD_ENC
set ground_net VSS

# Outline, with one row left free at the north and south edges for the outer rails
set die_width 236.088
set die_height 117.990
set core_area {0.000 0.270 236.088 117.720}

# Regions from west to east
set west_channel {0.000 0.000 4.050 117.990}
set south_corridor {0.000 0.000 136.080 4.050}
set clamp_column {136.080 0.000 140.130 117.990}
set east_region {140.130 0.000 236.088 117.990}

# Partition, its pins facing the channel, the corridor and the clamp column
set partition_master fbc_enc
set partition_origin {4.050 4.050}

# Header cache in the middle, the data bank's pins facing the tag bank's across the controller
set cache_data {fakeram_256x128 142.020 16.740 MY}
set cache_tags {fakeram7_256x32 168.750 37.800 R0}

# Fetch buffers at the east edge, pins facing west to their decoder lanes
set fetch_x 219.348
set fetch_y {75.600 0.270}
set fetch_master fakeram_256x64

# Cell density allowed in the west channel and the south corridor, in percent
set channel_density 15

# Encode clock gate beside the clock pin, and the pix_ready clamp beside its pin
set clock_pin_x 116.000
set encode_clock_gate u_pwr.u_enc_clock_gate.u_icg
set clock_gate_location {115.560 1.350}
set ready_clamp_location {1.620 67.230}

# Pins by edge: name patterns, span along the edge in um, layers in turn
set pin_plan {
  west  {pix_valid pix_tile* pix_data* pix_ready}        {54.650 67.450} {M4 M6}
  east  {tex1_*}                                         {43.500 57.500} {M4 M6}
  east  {tex0_*}                                         {60.500 74.500} {M4 M6}
  north {axi_aw* axi_w* axi_b* axi_ar* axi_r*}           {141.000 218.000} {M5 M7}
  south {clk}                                            {116.000 116.000} {M5}
  south {rst_n presetn pclk pwr_req pwr_ack scan_en scan_mode scan_in* scan_out*} {141.000 160.000} {M5 M7}
  south {apb_*}                                          {162.000 216.000} {M5 M7}
}

# Bumps on a 40 um grid, 16 um pads, power and ground in turn
set bump_pitch 40.0
set bump_size 16.0

# Scan chains by clock
set scan_groups {clk {4 5 6} pclk {7}}

# Placement and repair
# The first synthesis fills about 70% of the free area, so the density target sits above it.
set place_density 0.80
set hold_margin_ps 6

# Partition timing views
read_block_views $partition_master
