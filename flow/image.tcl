# ============================================================================
# image.tcl -- picture of a stage's database
# ============================================================================

source $::env(FLOW_COMMON)

set stage $::env(IMAGE_STAGE)
load_stage $stage
save_image -width 900 -display_option {{Layers/Metal1} false} $build_dir/$::env(IMAGE_NAME)
