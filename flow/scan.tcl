# Scan stitching

source flow/common.tcl
set stage_dir [expr {[info exists ::env(STAGE_DIR)] ? $::env(STAGE_DIR) : $build}]
set input [expr {[info exists ::env(SCAN_INPUT)] ? $::env(SCAN_INPUT) : "$stage_dir/place.odb"}]
read_stage $input
set block [ord::get_db_block]
set db [ord::get_db]
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set chains {clk_core {0 1 2 3 4 5 6} clk_reg {7}}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_location {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc first_stage {name} {
    return [string match *meta_reg $name]
}

# Tour the flops one clock net at a time: each net's flops in one run, the nearest net's
# first. Flops behind different clock gates see their edges tens of picoseconds apart, and in
# a trial every step between two of them needed hold buffers (911 of 1,074 scan input ends).
proc tour_by_clock {flops x y} {
    set groups {}
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set order {}
    while {[dict size $groups]} {
        set best ""
        set best_distance inf
        dict for {net members} $groups {
            foreach inst $members {
                lassign [center $inst] inst_x inst_y
                set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
                if {$distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
        set run [tour [dict get $groups $best] $x $y]
        lappend order {*}$run
        lassign [center [lindex $run end]] x y
        set groups [dict remove $groups $best]
    }
    return $order
}

# Greedy nearest-neighbour tour from a start point, Manhattan distance
proc tour {flops x y} {
    set left {}
    foreach inst $flops {
        lappend left [list $inst {*}[center $inst]]
    }
    set order {}
    while {[llength $left]} {
        set best 0
        set best_distance inf
        set index 0
        foreach entry $left {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] inst x y
        lappend order $inst
        set left [lreplace $left $best $best]
    }
    return $order
}

# Remove a net left without loads, and the buffers and ties that only drove it
proc remove_dangling {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        if {![regexp {^(BUF|TIE|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set inputs {}
                break
            }
            lappend inputs $other
        }
        puts "scan: removed [[$inst getMaster] getName] [$inst getName]"
        odb::dbInst_destroy $inst
        foreach other $inputs {
            remove_dangling $other
        }
    }
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc add_buffer {name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $::port_buffer $name]
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$::port_buffer getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$::port_buffer getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Sort the scan flops by clock, with flops behind the clock gates on their master clock
set domain {}
foreach clock [dict keys $chains] {
    foreach sta_inst [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $sta_inst]
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        if {[dict exists $domain $inst]} {
            stop "[$inst getName] is clocked by more than one clock"
        }
        dict set domain $inst $clock
    }
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain $inst]} {
        stop "scan flop [$inst getName] is on neither clock"
    }
}

# Split each clock's flops into bands by height, one band per chain, lowest band to the lowest port
set members {}
dict for {clock indices} $chains {
    set flops {}
    dict for {inst flop_clock} $domain {
        if {$flop_clock eq $clock} {
            lappend flops [list $inst {*}[center $inst]]
        }
    }
    set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
    set ports {}
    foreach index $indices {
        lappend ports [list $index [lindex [port_location scan_in\[$index\]] 1]]
    }
    set ports [lsort -integer -index 1 [lsort -integer -index 0 $ports]]
    set count [llength $indices]
    set total [llength $flops]
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last [expr {($band + 1) * $total / $count - 1}]
        set index [lindex $ports $band 0]
        dict set members $index [lmap entry [lrange $flops $first $last] {lindex $entry 0}]
        dict set chain_clock $index $clock
    }
}

# Order each chain from its scan input, and end none on a synchronizer's first stage
set orders {}
foreach index [lsort -integer [dict keys $members]] {
    set order [tour_by_clock [dict get $members $index] {*}[port_location scan_in\[$index\]]]
    if {[first_stage [[lindex $order end] getName]]} {
        for {set position [expr {[llength $order] - 2}]} {$position >= 0} {incr position -1} {
            if {![first_stage [[lindex $order $position] getName]]} {
                break
            }
        }
        if {$position < 0} {
            stop "chain $index holds only synchronizer first stages"
        }
        set moved [lindex $order $position]
        set order [concat [lreplace $order $position $position] [list $moved]]
    }
    dict set orders $index $order
}

# Free every scan input before stitching
dict for {inst clock} $domain {
    [$inst findITerm SI] disconnect
}

# Stitch each chain from its input buffer through every flop to its output buffer
set record [open $stage_dir/scan_chains.txt w]
puts $record "# chain clock length first last"
dict for {index order} $orders {
    set in_port [$block findBTerm scan_in\[$index\]]
    set out_port [$block findBTerm scan_out\[$index\]]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        stop "no scan port for chain $index"
    }

    # Input buffer beside the port
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block scan_in\[$index\]]
        $in_port connect $in_net
    }
    set buffer [add_buffer scan_in_buffer_$index {*}[port_location scan_in\[$index\]]]
    [$buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block scan_in_buffered_$index]
    [$buffer findITerm Y] connect $previous

    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # Drop the output port's tie and drive the port from the chain end through a buffer
    set old [$out_port getNet]
    if {$old ne "NULL"} {
        $out_port disconnect
        remove_dangling $old
    }
    set out_net [odb::dbNet_create $block scan_out\[$index\]]
    $out_port connect $out_net
    set buffer [add_buffer scan_out_buffer_$index {*}[port_location scan_out\[$index\]]]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net

    set length [llength $order]
    set clock [dict get $chain_clock $index]
    puts $record "$index $clock $length [[lindex $order 0] getName] [[lindex $order end] getName]"
    puts [format "scan: chain %d on %s, %d flops, ends at %s" $index $clock $length [[lindex $order end] getName]]
}
close $record
global_connect

# The net that a port reaches through its port buffer and any repair buffers
proc buffered_from {net} {
    set block [ord::get_db_block]
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# A buffer at the scan enable and test mode ports, unless the placement's port buffering
# gave them one
foreach name {scan_en test_mode} {
    set port [$block findBTerm $name]
    set port_net [$port getNet]
    set loads [$port_net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set buffered [odb::dbNet_create $block ${name}_buffered]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    set buffer [add_buffer ${name}_port_buffer {*}[port_location $name]]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffered
    puts "scan: $name buffered at its port"
}

# Check every scan flop is stitched and enabled
set stitched 0
dict for {inst clock} $domain {
    if {[[$inst findITerm SI] getNet] eq "NULL" || [buffered_from [[$inst findITerm SE] getNet]] ne "scan_en"} {
        stop "[$inst getName] is not stitched"
    }
    incr stitched
}
puts "scan: $stitched flops on [dict size $orders] chains"

# Buffer the enable tree and the new chain wires
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_constraints
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $stage_dir/scan.odb
puts "wrote $stage_dir/scan.odb"
