# ============================================================================
# views_model_setup_zero.sed -- timing model with no setup at desc_valid
# ============================================================================

# sed -f tests/cases/views_model_setup_zero.sed brolga_ple_func_on_slow.lib
#
# Both data edges of the desc_valid setup arc are cut to zero, so the model
# would pass any descriptor arriving up to the capturing edge.

/^    pin("desc_valid") {/,/^    }/{
    /timing_type : setup_rising;/,/^      }/s/values("[-0-9.e]*")/values("0.00000")/
}
