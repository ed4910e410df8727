# ============================================================================
# extract.tcl -- extracted parasitics of a stage's database (EXTRACT_STAGE)
# ============================================================================

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own, and the database is not written.
source $::env(FLOW_COMMON)

set stage $::env(EXTRACT_STAGE)
load_stage $stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extract_rules
write_spef $build_dir/$stage.spef
puts "extract: $stage.spef written"
