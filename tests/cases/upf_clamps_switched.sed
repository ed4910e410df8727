# ============================================================================
# upf_clamps_switched.sed -- power intent with the clamps in PD_PBB
# ============================================================================

# sed -f tests/cases/upf_clamps_switched.sed constraints/brolga_ple.upf
# sed -f tests/cases/upf_clamps_switched.sed constraints/brolga_ple_openroad.upf
#
# u_clamp joins the switched domain, so its cells should sit on VDD_PBB and
# every output of u_pbb would reach the always-on logic without a clamp.

s/^\(create_power_domain PD_PBB -elements\) {u_pbb}/\1 {u_pbb u_clamp}/
