# ============================================================================
# image.tcl -- picture of the placed design
# ============================================================================

source $::env(FLOW_COMMON)

load_stage 4_place
save_image -width 900 -display_option {{Layers/Metal1} false} $build_dir/place.png
