# Fixes on the ECO's routed database, against its own extraction (flow/eco_fix_check.tcl)
#
# The ECO repairs against the routed parasitics, but the nets that it adds have none until
# they are routed. In the release 1.1 run the sign-off then found one hold buffer of the ECO
# (hold14608, an HB4xp67 on the address of bank 0's three macros) at 384.5 ps of slew at SS,
# and 14 registers behind one clock buffer over the typical corner's clock slew limit. This
# stage reads the routed ECO's extraction and
#   - puts a BUFx6f beside the driver of each net with a pin over its slew limit at either
#     corner, driving all of that net's loads;
#   - moves each clock buffer that eco_fix_check.tcl listed to the middle of its sinks, so
#     that the long wire is on its input, which carries one load.
# Only the new and moved cells move in legalisation, the wiring of every changed net is taken
# out, and flow/eco_route.sh routes them from fix/eco_repaired.odb into fix/eco.odb.

source flow/common.tcl
set stage_dir [expr {[info exists ::env(STAGE_DIR)] ? $::env(STAGE_DIR) : $build}]
set fix_dir $stage_dir/fix

read_stage_corners $stage_dir/eco.odb 1
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set block [ord::get_db_block]
set spef $fix_dir/eco.spef
if {![file readable $spef]} {
    stop "missing $spef"
}
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set list_file $fix_dir/clock_drivers.txt
if {![file readable $list_file]} {
    stop "missing $list_file"
}
puts "eco_fix: before"
report_corners

# Pins and places of every routed net, as in flow/eco.tcl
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
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend fixed $inst
    }
}
set dbu [$block getDbUnitsPerMicron]

global_route -start_incremental

# Slew: the pins over their limit, read from the checker's report
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set nets {}
foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
        set sta_net [get_nets -of_objects [get_pins $pin]]
        set net [sta::sta_to_db_net $sta_net]
        if {[lsearch -exact -index 0 $nets $net] < 0} {
            lappend nets [list $net $sta_net]
            puts "eco_fix: $pin at $slew ps against $limit ps on [$net getName]"
        }
    }
}
set index 0
foreach item $nets {
    lassign $item net sta_net
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        stop "[$net getName] has no driving cell"
    }
    lassign [$driver getLocation] x y
    incr index
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net $sta_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_fix_slew$index -net_name eco_fix_slew${index}_net
    puts "eco_fix: BUFx6f beside [$driver getName] on [$net getName]"
}

# Clock buffers over the typical corner's clock slew limit move to the middle of their sinks
set handle [open $list_file]
set names [split [string trim [read $handle]] "\n"]
close $handle
foreach name $names {
    if {$name eq ""} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        stop "$name is not in the database"
    }
    set sx 0.0
    set sy 0.0
    set sinks 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                set box [[$load getInst] getBBox]
                set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
                set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
                incr sinks
            }
        }
    }
    if {$sinks == 0} {
        stop "$name drives no sink"
    }
    set old [$inst getLocation]
    $inst setLocation [expr {int($sx / $sinks)}] [expr {int($sy / $sinks)}]
    $inst setPlacementStatus PLACED
    set fixed [lsearch -all -inline -not -exact $fixed $inst]
    puts "eco_fix: $name moved from $old to [$inst getLocation], the middle of its $sinks sinks"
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

set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $signatures $name] && [$net getWire] ne "NULL" && [net_signature $net] ne [dict get $signatures $name]} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco_fix: wiring of $rerouted changed nets taken out"
global_route -end_incremental
write_db $fix_dir/eco_repaired.odb
puts "wrote $fix_dir/eco_repaired.odb"
