# ECO on the routed database: electrical, hold and setup repair against the extracted
# parasitics at both corners, then incremental global and detailed routing of what changed.
#
# Not yet a stage of the flow: run flow/route_spef.tcl and then this script by hand, each with
# openroad -no_init -no_splash -exit; the final stage reads the routed database. Its first
# trial extracted the parasitics in this session; extraction dropped the router's patches, and
# the detailed route then stood at 796,753 markers halfway through its first pass. The
# parasitics now come from flow/route_spef.tcl; the second trial routed back to the store's
# six markers and mended every hold miss, but not the scan enable slews
# (runs/signoff-first-run.rst).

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

# Parasitics of this routing, extracted in another session: extraction drops the router's
# patches from the database it runs on
set spef $stage_dir/route.spef
if {![file readable $spef]} {
    stop "missing $spef"
}
foreach corner {slow fast} {
    read_spef -corner $corner $spef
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

# Pins and places of every routed net, so that the nets that the repair touches or whose
# cells move can be found and routed again
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    return [lsort $pins]
}
set signatures {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
        dict set signatures [$net getName] [net_signature $net]
    }
}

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

# The shift mode times the reset pins as tester inputs with a minimum delay of 0, while the
# functional constraints, the only ones that the repair reads, give them no hold relation.
# The first whole sign-off run found them 6.8 ps short at FF, so two buffers go ahead of each
# synchronizer's first flop (about 20 ps at FF; the functional bound on the path is 941 ps).
set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach sync {u_core_reset u_reg_reset} {
    set iterm [$block findITerm ${sync}.meta_reg/D]
    if {$iterm eq "NULL"} {
        stop "no ${sync}.meta_reg/D"
    }
    set location [[$iterm getInst] getLocation]
    set net [$iterm getNet]
    foreach stage {0 1} {
        set buffer [odb::dbInst_create $block $hold_master ${sync}_shift_hold_$stage]
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        set next [odb::dbNet_create $block ${sync}_shift_hold_net_$stage]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $next
        set net $next
    }
    $iterm disconnect
    $iterm connect $net
    puts "eco: two hold buffers ahead of ${sync}.meta_reg/D"
}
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

# A changed net keeps no old wire: its wiring is taken out and routed again
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $signatures $name] && [$net getWire] ne "NULL" && [net_signature $net] ne [dict get $signatures $name]} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: wiring of $rerouted changed nets taken out"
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
