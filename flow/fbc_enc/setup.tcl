# Partition settings

set power_net VDD_ENC
set ground_net VSS

# Outline, placed at (4.050, 4.050) in the top
# The rows stop one row short of the north and south edges, so that the
# outer supply rails and their vias lie inside the outline.
set die_width 132.030
set die_height 113.940
set core_area {0.000 0.270 132.030 113.670}
set top_origin {4.050 4.050}

# Staging banks, one row a lane from north to south, bank 0 west of bank 1
set bank_x {0.000 26.730}
set bank_y {92.070 63.720 28.620 0.270}
set bank_master fakeram7_128x64

# Lane stripes from north to south, for the floorplan check
set lane_stripes {{85.455 113.940} {56.970 85.455} {28.485 56.970} {0.000 28.485}}

# Pins by edge: name patterns, span along the edge in um, layers in turn
set pin_plan {
  west  {pix_valid pix_tile* pix_data* pix_ready}       {50.600 63.400} {M4 M6}
  east  {cd_valid cd_ready cd_last cd_raw cd_end* cd_tag* cd_strb* cd_addr* cd_hdr_addr* cd_data* idle} {20.000 94.000} {M4 M6}
  south {scan_in* scan_out* scan_en}                    {86.000 92.000}  {M5 M7}
  south {clk}                                           {111.950 111.950} {M5}
  south {rst_n tile_hold cfg_body_base*}                {96.000 111.400} {M5 M7}
  south {cfg_hdr_base*}                                 {112.500 131.000} {M5 M7}
}

# Scan chains by clock
set scan_groups {clk {0 1 2 3}}

# Placement and repair
# The first synthesis fills 70% of the free area, so the density target sits above it.
set place_density 0.80
# Flat timing reads hold inside the block a few ps worse than the block alone, so the block keeps 6 ps.
set hold_margin_ps 6
