# Global routing and repair against the routed estimate

source flow/common.tcl
set stage_dir [expr {[info exists ::env(STAGE_DIR)] ? $::env(STAGE_DIR) : $build}]
set repair [expr {[info exists ::env(ROUTE_REPAIR)] ? $::env(ROUTE_REPAIR) : 1}]
set hold_margin 10
set setup_margin 10
set slew_margin 10

read_stage_corners $stage_dir/cts.odb 1

# Global route, stopping the stage on any overflow before detailed routing
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
global_route -congestion_iterations 50 -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "route: after global route"
report_corners

# Repair against the routed estimate, then route the changes
if {$repair} {
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_hold $hold_margin
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
    global_connect
    estimate_parasitics -global_routing
    puts "route: after repair at global route"
    report_corners
}

# The technology LEF carries no antenna rules, so this finds nothing to repair
check_antennas -report_file $stage_dir/antenna.rpt

write_db $stage_dir/grt.odb
puts "wrote $stage_dir/grt.odb"
