# Parasitics of the routed database for the ECO stage, extracted in a session of their own
# because extraction drops the router's patches from the database it runs on

source flow/common.tcl
set stage_dir [expr {[info exists ::env(STAGE_DIR)] ? $::env(STAGE_DIR) : $build}]
read_db $stage_dir/route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/route.spef
puts "wrote $stage_dir/route.spef"
