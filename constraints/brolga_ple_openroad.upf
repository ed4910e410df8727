# ============================================================================
# brolga_ple_openroad.upf -- domains and clamps in OpenROAD's UPF subset
# ============================================================================

# The power intent is brolga_ple.upf. This file repeats its domains and
# clamps with only the commands and options that OpenROAD's read_upf accepts,
# so that the final database can be checked through OpenROAD's own view.
# Supplies and clamp port lists are not expressible here and stay in the full
# file.

# ----------------------------------------------------------------------------
# Power domains
# ----------------------------------------------------------------------------

create_power_domain PD_TOP -elements {.}
create_power_domain PD_PBB -elements {u_pbb}

# ----------------------------------------------------------------------------
# Clamps
# ----------------------------------------------------------------------------

# Data clamps, to 0
set_isolation ISO_PBB_DATA -domain PD_PBB \
    -applies_to       outputs \
    -isolation_signal u_power_seq/data_clamp_q \
    -isolation_sense  high \
    -clamp_value      0 \
    -location         parent

# Status clamps, clear done to 0 and engine idle to 1
set_isolation ISO_PBB_CLEAR_DONE -domain PD_PBB \
    -isolation_signal u_power_seq/status_clamp_q \
    -isolation_sense  high \
    -clamp_value      0 \
    -location         parent

set_isolation ISO_PBB_IDLE -domain PD_PBB \
    -isolation_signal u_power_seq/status_clamp_q \
    -isolation_sense  high \
    -clamp_value      1 \
    -location         parent
