# Partition power grid
source flow/lib/setup.tcl
source flow/fbc_enc/setup.tcl
open_stage 2_1_floorplan

# Connect every cell and bank to the switched rail
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power $power_net -ground $ground_net

# Cell rails on M1 and M2, straps on M5 and M6, and M7 straps as the pins
define_pdn_grid -name enc -voltage_domains Core -pins M7
add_pdn_stripe -grid enc -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid enc -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid enc -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid enc -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid enc -layer M7 -width 0.544 -spacing 3.776 -pitch 8.64 -offset 2.16 -extend_to_boundary
add_pdn_connect -grid enc -layers {M1 M2}
add_pdn_connect -grid enc -layers {M2 M5}
add_pdn_connect -grid enc -layers {M5 M6}

# Space the M6 to M7 cuts 45 nm apart, which pdngen's default arrays break
add_pdn_connect -grid enc -layers {M6 M7} -cut_pitch {0.078 0.078}

# Reach the banks' M4 supply pins from the M5 straps over them
define_pdn_grid -name banks -macro -cells $bank_master -voltage_domains Core \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
check_power_grid -net $power_net
check_power_grid -net $ground_net

save_stage 2_2_pdn
