# Global routing and repair against the routed estimate

source flow/common.tcl
set stage_dir [expr {[info exists ::env(STAGE_DIR)] ? $::env(STAGE_DIR) : $build}]
set repair [expr {[info exists ::env(ROUTE_REPAIR)] ? $::env(ROUTE_REPAIR) : 1}]
set hold_margin 10

# Slow and fast corners, the macros' one view in both
read_db $stage_dir/cts.odb
define_corners slow fast
source $platform/liberty_suppressions.tcl
foreach {corner lib_corner} {slow SS fast FF} {
    foreach lib [concat [cell_libs $lib_corner $place_vts] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

proc report_corners {} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set values {}
        foreach side {max min} {
            lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        puts [format "%s corner: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner {*}$values]
    }
}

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
    repair_design
    repair_timing -setup -setup_margin 0 -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin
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
