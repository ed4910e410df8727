# ============================================================================
# sram_stuck_bit_512x64.sed -- customer key SRAM model with bit 62 stuck at 1
# ============================================================================

# sed -f tests/cases/sram_stuck_bit_512x64.sed RM_IHPSG13_1P_512x64_c2_bm_bist.v
#
# Bits 63:61 of a key word are always 0 and not compared, so lookups do not
# see the fault. BIST and table reads over APB do.

s/\.A_DOUT(A_DOUT)/.A_DOUT(dout_core)/
/^ *output \[63:0\] A_DOUT;/a\
    // stuck at 1 on every read\
    wire [63:0] dout_core;\
    assign A_DOUT = dout_core | 64'h4000_0000_0000_0000;
