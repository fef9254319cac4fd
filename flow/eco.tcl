# ECO on the routed database: electrical, hold and setup repair against the extracted
# parasitics at both corners, then incremental global and detailed routing of what changed.
#
# Not yet part of the flow. Its one trial, on a copy of the second pass's routed database,
# inserted 50 hold buffers and then stood at 796,753 markers halfway through its first
# detailed-route pass, and was stopped (runs/signoff-first-run.rst).

source flow/common.tcl
set stage_dir [expr {[info exists ::env(STAGE_DIR)] ? $::env(STAGE_DIR) : $build}]
set hold_margin 10
set route_threads 8

read_db $stage_dir/route.odb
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
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set block [ord::get_db_block]

# Parasitics extracted from the routing, one SPEF read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/eco_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/eco_before.spef
}

proc report_state {label} {
    puts "eco: $label"
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set values {}
        foreach side {max min} {
            lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        puts [format "%s corner: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner {*}$values]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "before repair"

# Only new and resized cells may move in legalisation
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend fixed $inst
    }
}

global_route -start_incremental
# The scan enable is held by case analysis in the functional constraints, and a constant net
# gets no electrical repair; its tree drove some SE pins at 330 ps against the 320 ps limit.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
foreach inst $fixed {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $fixed {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
global_connect
global_route -end_incremental

# Route what changed; the store's six pin markers (see the runs record) are no router's to
# mend, so the router stops after a few iterations
set_thread_count $route_threads
detailed_route -output_drc $stage_dir/eco_drc.rpt -droute_end_iter 8 -verbose 1
set markers 0
if {[file exists $stage_dir/eco_drc.rpt]} {
    set drc [open $stage_dir/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}
puts "eco: $markers violations after detailed route"

write_db $stage_dir/eco.odb
puts "wrote $stage_dir/eco.odb"
