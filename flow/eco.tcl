# ECO on the routed database

# Electrical, setup and hold repair against the extracted parasitics at both corners, then
# incremental global and detailed routing of what changed. The parasitics come from
# flow/route_spef.tcl, run in a session of its own: extraction drops the router's patches from
# the database it runs on, and a trial that extracted here stood at 796,753 markers halfway
# through its first detailed-route pass.

source flow/common.tcl
set stage_dir [expr {[info exists ::env(STAGE_DIR)] ? $::env(STAGE_DIR) : $build}]
set hold_margin 10
set setup_margin 15
set slew_margin 10

read_stage_corners $stage_dir/route.odb 1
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

# A late load on a long net of many loads gets a driver of its own. Where a path that the
# footprint-keeping repair left under the margin has a wire of at least 20 ps to one input on
# a net of eight loads or more, that input is moved to a new BUFx12f beside the net's driver,
# so that the long wire carries one load. The release 1.1 run's repair left -0.9 ps at
# pc_req_ready, where the core reset's fan-out reached the output's AND gate over 81 um of a
# 55-load net (70 ps of wire, 210 ps of slew). New nets have no parasitics until they are
# routed (EST-0027), so the gain is judged on the final extraction.
proc split_late_loads {margin} {
    set block [ord::get_db_block]
    set done {}
    # A path report frees the path ends of an earlier search, so the endpoints are named first
    set late {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
        -endpoint_path_count 1 -sort_by_slack] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$slack < $margin} {
            lappend late [list [get_full_name [$path_end pin]] $slack]
        }
    }
    foreach item $late {
        lassign $item endpoint slack
        set end_pin [get_pins -quiet $endpoint]
        if {$end_pin eq ""} {
            set end_pin [get_ports $endpoint]
        }
        sta::redirect_string_begin
        report_checks -path_delay max -corner slow -to $end_pin -format json
        set json [sta::redirect_string_end]
        if {![regexp {"startpoint": "([^"]*)"} $json -> startpoint] ||
            ![regexp {"source_path": \[(.*?)\]} $json -> source]} {
            stop "split_late_loads: unreadable path report for $endpoint"
        }
        set points {}
        foreach point [regexp -all -inline {\{[^{}]*\}} $source] {
            if {![regexp {"pin": "([^"]*)"} $point -> pin] ||
                ![regexp {"arrival": ([-0-9.e+]+)} $point -> arrival]} {
                stop "split_late_loads: unreadable path point $point"
            }
            set net ""
            regexp {"net": "([^"]*)"} $point -> net
            lappend points [list $pin $net [expr {$arrival * 1e12}] [regexp {"capacitance"} $point]]
        }
        # The data part of the path starts at the startpoint
        set first [lsearch -exact -index 0 $points $startpoint]
        set best {}
        set best_wire 20.0
        for {set i [expr {max($first, 0)}]} {$i < [llength $points] - 1} {incr i} {
            lassign [lindex $points $i] driver net arrival is_output
            lassign [lindex $points [expr {$i + 1}]] load load_net load_arrival
            if {!$is_output || $net eq "" || $load_net ne $net} {
                continue
            }
            set db_net [$block findNet $net]
            if {$db_net eq "NULL" || [llength [$db_net getITerms]] < 9} {
                continue
            }
            set wire [expr {$load_arrival - $arrival}]
            if {$wire >= $best_wire} {
                set best_wire $wire
                set best [list $driver $load $net]
            }
        }
        if {$best eq ""} {
            puts [format "eco: %s at %.1f ps has no long wire on a net of many loads" $endpoint $slack]
            continue
        }
        lassign $best driver load net
        if {[lsearch -exact $done $load] >= 0} {
            continue
        }
        lappend done $load
        set driver_inst [[get_pins $driver] instance]
        set db_inst [$block findInst [get_full_name $driver_inst]]
        lassign [$db_inst getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        set name eco_split[llength $done]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins $load] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name ${name}_net
        puts [format "eco: %s at %.1f ps: %s drives %s over %.1f ps of wire on %s; new driver %s" \
            $endpoint $slack $driver $load $best_wire $net $name]
    }
    puts "eco: [llength $done] late loads given a driver of their own"
}

proc report_state {label} {
    puts "eco: $label"
    report_corners
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "before repair"

# Pins and places of every routed net, so that the nets that the repair touches or whose
# cells move can be found and routed again. A swap between threshold flavours keeps every
# pin shape, so the flavour is left out.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} cell
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] $cell [$inst getLocation] [$inst getOrient]"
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
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
# Setup repair only swaps cells for others of the same footprint. A gate clone that the
# repair placed on estimated wires (clone2952, an AND5x1 in the core reset's fan-out) took
# 142 ps once routed, and the closure run's first final extraction stood at -44.7 ps at SS.
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffering -skip_pin_swap \
    -match_cell_footprint
split_late_loads $setup_margin
repair_hold $hold_margin
report_state "after repair"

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

# The changes are routed in sessions of their own by flow/eco_route.sh, which writes eco.odb.
write_db $stage_dir/eco_repaired.odb
puts "wrote $stage_dir/eco_repaired.odb"
