# Partition settings

set power_net VDD_ENC
set ground_net VSS

# Outline, placed at (4.032, 4.032) in the top
# The rows stop one row short of the north and south edges, so that the
# outer supply rails and their vias lie inside the outline.
set die_width 158.058
set die_height 143.910
set core_area {0.000 0.270 158.058 143.640}
set top_origin {4.032 4.032}

# Staging banks, one row a lane from north to south, bank 0 west of bank 1
# Corners lie on multiples of 0.048 um in y and x, so that the M4 pins meet
# the M4 tracks and the M5 tracks cross them. Off the tracks, detailed
# routing found no path into the pins (DRT-0255).
set bank_x {0.000 26.784}
set bank_y {120.960 84.240 36.720 2.160}
set bank_master fakeram7_128x64

# Lane stripes from north to south, for the floorplan check
set lane_stripes {{107.933 143.910} {71.955 107.933} {35.978 71.955} {0.000 35.978}}

# Pins by edge: name patterns, span along the edge in um, layers in turn
# Edge pins stay off M6 and M7, whose straps reach the outline. The west
# pins lie between the banks of lanes 1 and 2, which reach the west edge.
set pin_plan {
  west  {pix_valid pix_tile* pix_data* pix_ready}       {59.500 83.000} {M4}
  east  {cd_valid cd_ready cd_last cd_raw cd_end* cd_tag* cd_strb* cd_addr* cd_hdr_addr* cd_data* idle} {24.800 116.400} {M4}
  south {scan_in* scan_out* scan_en}                    {104.000 110.000} {M5}
  south {rst_n tile_hold cfg_body_base*}                {112.000 144.500} {M5}
  south {clk}                                           {145.950 145.950} {M5}
  south {cfg_hdr_base*}                                 {147.500 156.500} {M5}
}

# Scan chains by clock
set scan_groups {clk {0 1 2 3}}

# Global routing
# Detailed routing of run enc-7 began with 23,533 violations, mostly on M2,
# and took 2.5 hours. Half of M2 and a third of M3 are kept free, so that
# global routing lifts wires off the cell pins' layers.
dict set routing_adjustment M2 0.5
dict set routing_adjustment M3 0.35

# Placement and repair
# Cells and banks fill about half the core. At a density target of 0.65 the
# placer packed the middle lanes to 55% and left the outer ones at 45%, and
# repair and the tree then took lane 1 to 60.9% (run enc-9), where global
# routing detoured a leaf clock net by 35 um. A target near the mean spreads
# the middle lanes outward.
set place_density 0.55

# Stripes that the global placer fills to less than the density target,
# each as its y range and a density in percent
# Lane 1's stripe drew cells of the other lanes and reached 60.4% at the
# clock stage of run enc-22t, with the partition at 56.3%. Held to 88%, it
# passed its surplus to lane 2, which the second stripe holds to 96%.
set sparse_stripes {{71.955 107.933 88} {35.978 71.955 96}}

# Port skew balance at the clock stage
# A gate's registers spread a few ps about their own mean, so a gate is
# moved once its mean lies 12 ps from the ports' mean, well inside the
# sign-off goal of 21.44 ps on each register.
set port_skew_ports {pix_* cd_* idle}
set port_gate_margin_ps 12
set port_delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R}

# Flat timing reads hold inside the block a few ps worse than the block alone, so the block keeps 6 ps.
set hold_margin_ps 6
