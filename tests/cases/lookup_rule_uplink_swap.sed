# ============================================================================
# lookup_rule_uplink_swap.sed -- lookup rule with the uplinks swapped
# ============================================================================

# sed -f tests/cases/lookup_rule_uplink_swap.sed tb/netlist/ple_lookup_rule.svh
#
# A backbone unicast then leaves on the other uplink than the stored one.

s/egress       = 4'd12 + {3'd0, peer\[48\]};/egress       = 4'd13 - {3'd0, peer[48]};/
