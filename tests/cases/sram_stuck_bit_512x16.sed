# ============================================================================
# sram_stuck_bit_512x16.sed -- customer result SRAM model with bit 14 stuck at 1
# ============================================================================

# sed -f tests/cases/sram_stuck_bit_512x16.sed RM_IHPSG13_1P_512x16_c2_bm_bist.v
#
# Bits 15:13 of a result word are always 0. Besides BIST and table reads over
# APB, the source search sees the fault, because it compares the whole word,
# so sa_hit is lost on results of known sources.

s/\.A_DOUT(A_DOUT)/.A_DOUT(dout_core)/
/^ *output \[15:0\] A_DOUT;/a\
    // stuck at 1 on every read\
    wire [15:0] dout_core;\
    assign A_DOUT = dout_core | 16'h4000;
