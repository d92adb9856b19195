# Top settings

set power_net VDD
set partition_power_net VDD_ENC
set ground_net VSS

# Outline, with one row left free at the north and south edges for the outer rails
set die_width 295.920
set die_height 147.960
set core_area {0.000 0.270 295.920 147.690}

# Regions from west to east
set west_channel {0.000 0.000 4.032 147.960}
set south_corridor {0.000 0.000 162.090 4.032}
set clamp_column {162.090 0.000 166.158 147.960}
set east_region {166.158 0.000 295.920 147.960}

# Partition, its pins facing the channel, the corridor and the clamp column
# Macro corners lie on multiples of 0.048 um, so that their pins stay on the
# M4 and M5 tracks, as the partition's own are.
set partition_master fbc_enc
set partition_origin {4.032 4.032}

# Header cache in the middle, the data bank's pins facing the tag bank's across the controller
set cache_data {fakeram_256x128 168.480 32.400 MY}
set cache_tags {fakeram7_256x32 195.264 54.000 R0}

# Fetch buffers at the east edge, pins facing west to their decoder lanes
set fetch_x 278.784
set fetch_y {103.680 2.160}
set fetch_master fakeram_256x64

# Cell density allowed in the west channel and the south corridor, in percent
set channel_density 15

# Port buffers placed beside their pins in the west channel
set channel_ports pix_*
set channel_buffer_x 1.000

# Encode clock gate beside the clock pin, and the pix_ready clamp beside its pin
set clock_pin_x 150.000
set encode_clock_gate u_pwr.u_enc_clock_gate.u_icg
set clock_gate_location {149.580 1.350}
set ready_clamp_location {1.620 86.940}

# Pins by edge: name patterns, span along the edge in um, layers in turn
# Edge pins stay off M6 and M7, whose straps reach the outline.
set pin_plan {
  west  {pix_valid pix_tile* pix_data* pix_ready}        {63.532 87.032} {M4}
  east  {tex1_*}                                         {53.500 70.800} {M4}
  east  {tex0_*}                                         {74.500 91.800} {M4}
  north {axi_aw* axi_w* axi_b* axi_ar* axi_r*}           {168.000 268.000} {M5}
  south {clk}                                            {150.000 150.000} {M5}
  south {rst_n presetn pclk pwr_req pwr_ack scan_en scan_mode scan_in* scan_out*} {168.000 190.000} {M5}
  south {apb_*}                                          {192.000 266.000} {M5}
}

# Bumps on a 40 um grid, 16 um pads, power and ground in turn
set bump_pitch 40.0
set bump_size 16.0

# Scan chains by clock
set scan_groups {clk {4 5 6} pclk {7}}

# Placement and repair
# Cells and macros fill about half the east region, so the density target sits above it.
set place_density 0.65
set hold_margin_ps 6

# Partition timing views
read_block_views $partition_master
