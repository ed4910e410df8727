# ============================================================================
# sram_stuck_bit.sed -- flood-list SRAM model with bit 20 stuck at 1
# ============================================================================

# sed -f tests/cases/sram_stuck_bit.sed RM_IHPSG13_1P_512x32_c2_bm_bist.v
#
# Bit 20 is stored but not used by lookups, so only BIST can see the fault.

s/\.A_DOUT(A_DOUT)/.A_DOUT(dout_core)/
/^ *output \[31:0\] A_DOUT;/a\
    // stuck at 1 on every read\
    wire [31:0] dout_core;\
    assign A_DOUT = dout_core | 32'h0010_0000;
