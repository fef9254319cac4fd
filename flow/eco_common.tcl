# Shared steps of the stages that change a routed database (flow/eco_timing.tcl)
#
# Each such stage records the pins and places of every routed net before it changes
# anything, lets only its new and moved cells move in legalisation, and takes out the wiring
# of every net whose pins or places changed, so that flow/eco_route.sh routes exactly those.

# A routed database at the slow and fast corners, with the parasitics of its routing, which
# were extracted in a session of their own: extraction drops the router's patches from the
# database it runs on
proc read_routed_stage {odb spef} {
    read_stage_corners $odb 1
    set_routing_layers -signal $::min_layer-$::max_layer -clock M4-$::max_layer
    if {![file readable $spef]} {
        stop "missing $spef"
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Pins and places of a net. A swap between threshold flavours keeps every pin shape, so the
# flavour is left out.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} cell
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] $cell [$inst getLocation] [$inst getOrient]"
    }
    return [lsort $pins]
}

proc routed_net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
            dict set signatures [$net getName] [net_signature $net]
        }
    }
    return $signatures
}

# The placed cells, with their masters, so that a cell that the repair resizes can be told
proc placed_insts {} {
    set insts {}
    set ::eco_masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend insts $inst
            dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
        }
    }
    return $insts
}

# Legalise with every cell of the list held in place, except the cells whose master changed.
# The Liberty files carry no footprints, so setup repair with -match_cell_footprint may still
# size a cell up to a wider one: a trial of the timing round on the release 1.1 run's layout
# resized clone14494 from BUFx8 to BUFx12f, and with it held, legalisation left it over its
# neighbour (DPL-0033). A swap between threshold flavours keeps the width and the place.
proc legalize_changes {fixed} {
    set resized 0
    foreach inst $fixed {
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set old [dict get $::eco_masters [$inst getName]]
        set new [[$inst getMaster] getName]
        if {[regsub {_ASAP7_75t_(L|R|SL)$} $old {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} $new {}]} {
            incr resized
            continue
        }
        $inst setPlacementStatus LOCKED
    }
    puts "$::eco_prefix: $resized resized cells free to move in legalisation"
    detailed_placement
    foreach inst $fixed {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
    global_connect
}

# A changed net keeps no old wire
proc take_out_changed_wiring {signatures} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[dict exists $signatures $name] && [$net getWire] ne "NULL" &&
            [net_signature $net] ne [dict get $signatures $name]} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

proc report_state {label} {
    puts "$::eco_prefix: $label"
    report_corners
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# A buffer beside the driver of each net with a pin over its slew limit at either corner,
# driving all of that net's loads. Returns the number of buffers.
proc buffer_slew_violators {buffer_cell name_prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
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
                puts "$::eco_prefix: $pin at $slew ps against $limit ps on [$net getName]"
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
        insert_buffer -buffer_cell $buffer_cell -net $sta_net \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name_prefix$index -net_name $name_prefix${index}_net
        puts "$::eco_prefix: $buffer_cell beside [$driver getName] on [$net getName]"
    }
    return $index
}

# A late load on a long net of many loads gets a driver of its own. Where a path under the
# margin at the slow corner has a wire of at least 20 ps to one input on a net of eight loads
# or more, that input is moved to a new BUFx12f beside the net's driver, so that the long wire
# carries one load. Returns the number of loads moved. The release 1.1 run's ECO repair left
# -0.9 ps at pc_req_ready, where the core reset's fan-out reached the output's AND gate over
# 81 um of a 55-load net (70 ps of wire, 210 ps of slew). New nets have no parasitics until
# they are routed (EST-0027), so the gain is judged on the next extraction.
proc split_late_loads {margin name_prefix} {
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
            puts [format "%s: %s at %.1f ps has no long wire on a net of many loads" \
                $::eco_prefix $endpoint $slack]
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
        set name $name_prefix[llength $done]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins $load] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name ${name}_net
        puts [format "%s: %s at %.1f ps: %s drives %s over %.1f ps of wire on %s; new driver %s" \
            $::eco_prefix $endpoint $slack $driver $load $best_wire $net $name]
    }
    puts "$::eco_prefix: [llength $done] late loads given a driver of their own"
    return [llength $done]
}

# Each leaf clock buffer named in the file moves to the middle of its sinks, so that its long
# wire is on its input, which carries one load. A buffer that also drives other clock buffers
# stays, and its registers get a leaf buffer of their own in their middle instead: in the second
# run of release 1.1 a third-level buffer moved to its sinks brought a register's clock 8.6 ps
# before every other register's and widened the skew. Returns the moved and new cells.
proc move_clock_buffers {list_file} {
    set block [ord::get_db_block]
    if {![file readable $list_file]} {
        stop "missing $list_file"
    }
    set handle [open $list_file]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    set moved {}
    set leaves 0
    foreach name $names {
        if {$name eq ""} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            stop "$name is not in the database"
        }
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
        if {$net eq ""} {
            stop "$name drives no net"
        }

        # sinks, and the registers among them
        set sinks {}
        set registers {}
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            lappend sinks $load
            if {![regexp {^(BUF|INV|HB|ICG)} [[[$load getInst] getMaster] getName]]} {
                lappend registers $load
            }
        }
        if {![llength $sinks]} {
            stop "$name drives no sink"
        }
        set at_leaf [expr {[llength $registers] == [llength $sinks]}]
        if {![llength $registers]} {
            puts "$::eco_prefix: $name keeps its place, it drives clock buffers and no register"
            continue
        }
        set group [expr {$at_leaf ? $sinks : $registers}]
        set sx 0.0
        set sy 0.0
        foreach load $group {
            set box [$load getBBox]
            set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
            set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set x [expr {int($sx / [llength $group])}]
        set y [expr {int($sy / [llength $group])}]

        # move a leaf buffer
        if {$at_leaf} {
            set old [$inst getLocation]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend moved $inst
            puts "$::eco_prefix: $name moved from $old to [$inst getLocation], the middle of its [llength $sinks] sinks"
            continue
        }

        # give the registers of an upper buffer a leaf of their own
        incr leaves
        set leaf [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL] \
            ${::eco_prefix}_clock_leaf$leaves]
        $leaf setLocation $x $y
        $leaf setPlacementStatus PLACED
        set leaf_net [odb::dbNet_create $block ${::eco_prefix}_clock_leaf${leaves}_net]
        $leaf_net setSigType CLOCK
        foreach load $registers {
            $load disconnect
            $load connect $leaf_net
        }
        [$leaf findITerm A] connect $net
        [$leaf findITerm Y] connect $leaf_net
        lappend moved $leaf
        puts "$::eco_prefix: $name keeps its place, its [llength $registers] registers of [llength $sinks] sinks behind [$leaf getName]"
    }
    return $moved
}
