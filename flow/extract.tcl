# Barcoo-RSD extraction of a routed stage

source flow/lib.tcl

# Run in a session of its own, because extract_parasitics drops the
# router's patches from the database that it reads
if {[info exists ::env(BACKEND_BUILD_DIR)]} {
  set build_dir $::env(BACKEND_BUILD_DIR)
}
set stage $::env(EXTRACT_STAGE)
read_views
read_stage $stage
kit_rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
