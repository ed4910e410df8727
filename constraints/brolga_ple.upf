# ============================================================================
# brolga_ple.upf -- supply domains, power states and clamps
# ============================================================================

upf_version 2.1
set_design_top brolga_ple
set_scope .

# ----------------------------------------------------------------------------
# Supply ports and nets
# ----------------------------------------------------------------------------

create_supply_port VDD     -direction in
create_supply_port VDD_PBB -direction in
create_supply_port VSS     -direction in

create_supply_net VDD
create_supply_net VDD_PBB
create_supply_net VSS

connect_supply_net VDD     -ports VDD
connect_supply_net VDD_PBB -ports VDD_PBB
connect_supply_net VSS     -ports VSS

create_supply_set SS_AON -function {power VDD}     -function {ground VSS}
create_supply_set SS_PBB -function {power VDD_PBB} -function {ground VSS}

# ----------------------------------------------------------------------------
# Power domains
# ----------------------------------------------------------------------------

# OpenROAD's read_upf refuses the scope, supply and power state commands,
# the -supply and -include_scope options of the domains and the port lists
# and supply sets of the clamps. The domains and clamps are therefore also
# written in the subset that it reads, brolga_ple_openroad.upf. Both files
# must give the same domains, elements, clamp values and isolation signals,
# and make upf-check compares them before it checks the final database.

create_power_domain PD_TOP -include_scope   -supply {primary SS_AON}
create_power_domain PD_PBB -elements {u_pbb} -supply {primary SS_PBB}

# VDD_PBB is switched by the board regulator, which the block drives through
# pwr_pbb_en and reads through pwr_pbb_good. The block has no power switch.

# ----------------------------------------------------------------------------
# Power states
# ----------------------------------------------------------------------------

add_power_state SS_AON -supply \
    -state {ON  -supply_expr {power == `{FULL_ON, 1.08, 1.20, 1.32} && ground == `{FULL_ON, 0.0}} -simstate NORMAL}

add_power_state SS_PBB -supply \
    -state {ON  -supply_expr {power == `{FULL_ON, 1.08, 1.20, 1.32} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
    -state {OFF -supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}

add_power_state PD_TOP -domain \
    -state {ON -logic_expr {primary == ON}}

add_power_state PD_PBB -domain \
    -state {ON  -logic_expr {primary == ON}} \
    -state {OFF -logic_expr {primary == OFF}}

# ----------------------------------------------------------------------------
# Clamps
# ----------------------------------------------------------------------------

# The clamps already exist as AND and OR gates in u_clamp, on the always-on
# side of every output of u_pbb. These strategies describe those gates, so no
# isolation cell is to be inserted for them.

# Data clamps, to 0
set_isolation ISO_PBB_DATA -domain PD_PBB \
    -applies_to           outputs \
    -exclude_elements     {u_pbb/clear_done u_pbb/idle} \
    -isolation_supply_set SS_AON \
    -isolation_signal     u_power_seq/data_clamp_q \
    -isolation_sense      high \
    -clamp_value          0 \
    -location             parent

# Status clamps, clear done to 0 and engine idle to 1
set_isolation ISO_PBB_CLEAR_DONE -domain PD_PBB \
    -elements             {u_pbb/clear_done} \
    -isolation_supply_set SS_AON \
    -isolation_signal     u_power_seq/status_clamp_q \
    -isolation_sense      high \
    -clamp_value          0 \
    -location             parent

set_isolation ISO_PBB_IDLE -domain PD_PBB \
    -elements             {u_pbb/idle} \
    -isolation_supply_set SS_AON \
    -isolation_signal     u_power_seq/status_clamp_q \
    -isolation_sense      high \
    -clamp_value          1 \
    -location             parent

# In test mode every clamp follows pwr_pbb_good instead of these registers,
# and the scan outputs of the switched chains pass clamps of their own, added
# with the chains at placement.
