# Detailed routing of the globally routed database

source flow/common.tcl
set stage_dir [expr {[info exists ::env(STAGE_DIR)] ? $::env(STAGE_DIR) : $build}]
set_thread_count $route_threads

read_db $stage_dir/grt.odb
# The router takes its layers from here: signals on M2 to M7, clocks on M4 to M7
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

detailed_route -output_drc $stage_dir/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
set markers 0
if {[file exists $stage_dir/route_drc.rpt]} {
    set drc [open $stage_dir/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}
puts "route: $markers violations after detailed route"

write_db $stage_dir/route.odb
puts "wrote $stage_dir/route.odb"
