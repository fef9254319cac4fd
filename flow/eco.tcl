# ECO on the routed database

# Electrical, setup and hold repair against the extracted parasitics at both corners, then
# incremental global and detailed routing of what changed. The parasitics come from
# flow/route_spef.tcl, run in a session of its own: extraction drops the router's patches from
# the database it runs on, and a trial that extracted here stood at 796,753 markers halfway
# through its first detailed-route pass.

source flow/common.tcl
set stage_dir [expr {[info exists ::env(STAGE_DIR)] ? $::env(STAGE_DIR) : $build}]
set hold_margin 10
set setup_margin 10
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
