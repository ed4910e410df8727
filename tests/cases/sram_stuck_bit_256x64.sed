# ============================================================================
# sram_stuck_bit_256x64.sed -- backbone SRAM model with bit 60 stuck at 1
# ============================================================================

# sed -f tests/cases/sram_stuck_bit_256x64.sed RM_IHPSG13_1P_256x64_c2_bm_bist.v
#
# Bits 63:57 of a backbone word are not used by lookups, so only BIST and
# table reads over APB see the fault.

s/\.A_DOUT(A_DOUT)/.A_DOUT(dout_core)/
/^ *output \[63:0\] A_DOUT;/a\
    // stuck at 1 on every read\
    wire [63:0] dout_core;\
    assign A_DOUT = dout_core | 64'h1000_0000_0000_0000;
