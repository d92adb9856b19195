# Fanning-FBC power intent

upf_version 2.1

# Supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDD_ENC -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_ENC
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_ENC -ports VDD_ENC
connect_supply_net VSS -ports VSS

create_supply_set SS_VDD -function {power VDD} -function {ground VSS}
create_supply_set SS_VDD_ENC -function {power VDD_ENC} -function {ground VSS}

# Domains
# The encode partition is its own domain. VDD_ENC is switched by the SoC
# outside the block, so the block holds no power switch.
create_power_domain PD_TOP -include_scope -supply {primary SS_VDD}
create_power_domain PD_ENC -elements {u_enc} -supply {primary SS_VDD_ENC}

# Supply states
add_port_state VDD -state {ON 0.70}
add_port_state VDD_ENC -state {ON 0.70} -state {OFF off}
add_port_state VSS -state {GND 0.00}

create_pst fbc_pst -supplies {VDD VDD_ENC VSS}
add_pst_state run -pst fbc_pst -state {ON ON GND}
add_pst_state encode_off -pst fbc_pst -state {ON OFF GND}

# Isolation
# Every output of u_enc already passes an AND2x2_ASAP7_75t_R in u_clamp
# (u_clamp/g_bit[*]/u_and, data on A, enable on B), powered from VDD.
# The enable is clamp_pass, the output of the always-on register
# u_pwr/clamp_pass_q, so the clamps drive 0 while it is low. Because the
# cells are in the RTL, implementation must insert no further isolation.
set_isolation iso_enc_outputs \
  -domain PD_ENC \
  -applies_to outputs \
  -clamp_value 0 \
  -isolation_supply_set SS_VDD \
  -isolation_signal clamp_pass \
  -isolation_sense low \
  -location parent

use_interface_cell iso_enc_and \
  -strategy iso_enc_outputs \
  -domain PD_ENC \
  -lib_cells {AND2x2_ASAP7_75t_R}

# Inputs of u_enc come from VDD logic at the same voltage, and are not isolated
set_isolation no_iso_enc_inputs \
  -domain PD_ENC \
  -applies_to inputs \
  -no_isolation

# Level shifting
# Both rails have the same voltage.
set_level_shifter no_shift_enc \
  -domain PD_ENC \
  -applies_to both \
  -no_shift

# Retention
# None. The partition keeps no state across a power cycle and is reset
# synchronously at every power-up.
