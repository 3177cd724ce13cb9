###############################################################################
# yaqui_bpe.upf  Supplies and power domains of the block
###############################################################################

# -----------------------------------------------------------------------------
# Supply ports and nets
# -----------------------------------------------------------------------------

create_supply_port VDD_AON -direction in
create_supply_port VDD_SW  -direction in
create_supply_port VSS     -direction in

create_supply_net VDD_AON
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_SW  -ports VDD_SW
connect_supply_net VSS     -ports VSS

create_supply_set aon_supply -function {power VDD_AON} -function {ground VSS}
create_supply_set sw_supply  -function {power VDD_SW}  -function {ground VSS}

# -----------------------------------------------------------------------------
# Domains
# -----------------------------------------------------------------------------

# The top scope holds only u_aon and the wiring to u_engine, so the strip's
# domain is the top's.
create_power_domain PD_AON    -include_scope     -supply {primary aon_supply}
create_power_domain PD_ENGINE -elements {u_engine} -supply {primary sw_supply}

# -----------------------------------------------------------------------------
# Isolation
# -----------------------------------------------------------------------------

# The clamps already stand in the RTL as AND cells in u_aon/u_iso, because
# the kit has no isolation cell. This strategy describes them: no tool is
# to insert cells for it.
set_isolation engine_clamps -domain PD_ENGINE \
    -applies_to outputs \
    -clamp_value 0 \
    -isolation_supply_set aon_supply \
    -isolation_signal u_aon/iso_pass \
    -isolation_sense low \
    -location parent

# -----------------------------------------------------------------------------
# Power states
# -----------------------------------------------------------------------------

add_port_state VDD_AON -state {on 0.70}
add_port_state VDD_SW  -state {on 0.70} -state {off off}
add_port_state VSS     -state {ground 0.00}

create_pst block_states -supplies {VDD_AON VDD_SW  VSS}
add_pst_state engine_on  -pst block_states -state {on on  ground}
add_pst_state engine_off -pst block_states -state {on off ground}
