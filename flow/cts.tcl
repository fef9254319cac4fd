# Clock tree and timing repair

source flow/common.tcl
set stage_dir [expr {[info exists ::env(STAGE_DIR)] ? $::env(STAGE_DIR) : $build}]
set repair [expr {[info exists ::env(CTS_REPAIR)] ? $::env(CTS_REPAIR) : 1}]
set hold_margin 10
set setup_margin 10
set slew_margin 10

read_stage_corners $stage_dir/scan.odb 0
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set db [ord::get_db]

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Nets of a clock tree, through buffers and inverters but not clock gates
proc tree_nets {port} {
    set found {}
    set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend found $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_buffer $inst]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

# Take the SRAM clock gates off the clock, so that the tree builder gives neither them nor the
# macros behind them a tree of their own. Each gate joins the register tree once it is built.
set sram_gates {}
foreach inst [macro_insts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk wclk rclk}} {
            continue
        }
        set gate ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set gate [$pin getInst]
            }
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            stop "[$inst getName] is not clocked through a clock gate"
        }
        set gate_clock [[$gate findITerm CLK] getNet]
        if {$gate_clock eq "NULL" || [$gate_clock getName] ne "clk_core"} {
            stop "[$gate getName] is not on clk_core"
        }
        $net setSigType CLOCK
        dict lappend sram_gates [$gate getName] $iterm
    }
}

# A store bank's three macros stand in three columns up to 50 um apart, and one gate driving
# all three arrived 60 to 100 ps after the latest register in a trial, so each macro gets its own
# copy of its bank's gate. The copies share the enable and the test enable.
set gate_pins {}
set copies 0
dict for {name pins} $sram_gates {
    set gate [$block findInst $name]
    dict set gate_pins $name [lindex $pins 0]
    foreach iterm [lrange $pins 1 end] {
        incr copies
        set copy [odb::dbInst_create $block [$gate getMaster] ${name}_copy$copies]
        $copy setLocation {*}[$gate getLocation]
        $copy setPlacementStatus PLACED
        foreach pin {ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_copy${copies}_clock]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        $iterm disconnect
        $iterm connect $net
        dict set gate_pins [$copy getName] $iterm
    }
}
dict for {name pin} $gate_pins {
    [[$block findInst $name] findITerm CLK] disconnect
}
puts "cts: [dict size $gate_pins] SRAM clock gates ($copies of them copies) off the clock during tree building"

# The clock gates take the fastest flavour, since every gated register's insertion delay
# passes through one (the latest sink sat behind an engine's gate, 355 ps at SS against the
# 350 ps limit, in the first back-end pass).
set gates 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_L$} $name -> size]} {
        $inst swapMaster [$db findMaster ${size}_ASAP7_75t_SL]
        incr gates
    }
}
puts "cts: $gates clock gates in the SLVT flavour"

# A small buffer at each clock pin, so that the port's driver sees one small input rather
# than the wire to the tree's root (42 ps of clk_core's insertion delay was the port's own in
# the first pass), and so that every switching port has a buffer.
set port_master [$db findMaster BUFx4f_ASAP7_75t_SL]
set core [$block getCoreArea]
foreach name {clk_core clk_reg} {
    set clock_port [$block findBTerm $name]
    set port_net [$clock_port getNet]
    set port_buffer [odb::dbInst_create $block $port_master ${name}_port_buffer]
    set pin_box [$clock_port getBBox]
    set x [expr {max([$core xMin], min(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMax] - [$port_master getWidth]))}]
    set y [expr {max([$core yMin], min(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMax] - [$port_master getHeight]))}]
    $port_buffer setLocation $x $y
    $port_buffer setPlacementStatus PLACED
    set tree_net [odb::dbNet_create $block ${name}_tree]
    $tree_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $tree_net
    }
    foreach iterm [$port_buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $port_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $tree_net
        }
    }
}
global_connect
detailed_placement

# Build the trees
estimate_parasitics -placement
set buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# Clusters of at most 20 registers within 50 um: the builder's own clustering by buffer load
# gave five levels under an engine's clock gate and 355 ps at SS; these gave four, and with
# the two changes above, 339 ps on estimated parasitics.
clock_tree_synthesis -buf_list $buffers -root_buf BUFx16f_ASAP7_75t_SL \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
    -repair_clock_nets -dont_use_dummy_load

# Time the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Register arrivals on the built tree, before the SRAM gates join it
set register_earliest inf
set register_latest -inf
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set register_earliest [expr {min($register_earliest, $arrival)}]
    set register_latest [expr {max($register_latest, $arrival)}]
}
set sram_target [expr {($register_earliest + $register_latest) / 2.0}]
set sram_ceiling [expr {$register_latest - 10.0}]
puts [format "cts: registers arrive from %.1f to %.1f ps, SRAM clock pins aimed at %.1f ps" \
    $register_earliest $register_latest $sram_target]

# Hang each SRAM gate on the register tree. In the second run of release 1.1 the gates hung on
# the input of a leaf buffer near the pin, and four macros of the east columns arrived 11 to
# 29 ps after the latest register once routed, so each gate now tries tree nets of every level
# and takes the one that brings the macro's clock nearest the middle of the registers' arrivals,
# with no more than 60 ps of slew at the gate on these estimates, the clock pin limit at TT,
# since the estimate is at SS. A leaf net's gate stands beside the net's pin and drives the
# wire to a buffer at the macro: placed at the macro, in a trial, the leaf net's stub to the top
# of a store column had 380 ps of slew. It is the largest single-row gate, because an SRAM clock
# pin loads as much as forty flops.
proc sram_score {arrival slew} {
    global sram_target sram_ceiling
    set score [expr {abs($arrival - $sram_target)}]
    if {$arrival > $sram_ceiling} {
        set score [expr {$score + 1000.0}]
    }
    if {$slew > 60.0} {
        set score [expr {$score + 2000.0}]
    }
    return $score
}

set gate_master [$db findMaster ICGx5_ASAP7_75t_SL]
set repeater_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set dbu_per_um [$block getDbUnitsPerMicron]
set halo_dbu [expr {round($halo * $dbu_per_um)}]
set port_net [[$block findBTerm clk_core] getNet]
set tree [lsearch -all -inline -not [tree_nets clk_core] $port_net]
dict for {name pin} $gate_pins {
    set gate [$block findInst $name]
    $gate swapMaster $gate_master
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # A buffer just outside the halo drives the macro pin, so the gate drives only a buffer
    # input. On trial 2's tree this brought the latest macro from 375.5 to 362.9 ps.
    set macro_box [[$pin getInst] getBBox]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set rx [expr {[$macro_box xMin] - $halo_dbu - [$repeater_master getWidth]}]
    } else {
        set rx [expr {[$macro_box xMax] + $halo_dbu}]
    }
    set rx [expr {max([$core xMin], min($rx, [$core xMax] - [$repeater_master getWidth]))}]
    set ry [expr {max([$core yMin], min($pin_y, [$core yMax] - [$repeater_master getHeight]))}]
    set repeater [odb::dbInst_create $block $repeater_master ${name}_repeater]
    $repeater setLocation $rx $ry
    $repeater setPlacementStatus PLACED
    set gated [[$gate findITerm GCLK] getNet]
    set out [odb::dbNet_create $block ${name}_repeated]
    $out setSigType CLOCK
    $pin disconnect
    $pin connect $out
    [$repeater findITerm A] connect $gated
    [$repeater findITerm Y] connect $out

    # nearest pin of each tree net, and whether the net feeds other clock buffers
    set nearby {}
    set upper {}
    foreach net $tree {
        set best inf
        set best_inst ""
        set feeds_buffers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_buffer [$iterm getInst]]} {
                set feeds_buffers 1
            }
            set box [[$iterm getInst] getBBox]
            set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
            if {$distance < $best} {
                set best $distance
                set best_inst [$iterm getInst]
            }
        }
        if {$best_inst eq ""} {
            continue
        }
        lappend nearby [list $best $net $best_inst]
        if {$feeds_buffers} {
            lappend upper [list $best $net $best_inst]
        }
    }

    # Try the four nearest nets with the gate beside their pin, and the four nearest upper nets
    # with the gate beside that pin or beside the repeater. The tops of the east store columns
    # stand 37 to 58 um from any clock pin, where only a gate at the macro, fed by an upper
    # net's long branch, comes near the registers' arrivals.
    set options {}
    foreach entry [lrange [lsort -real -index 0 $nearby] 0 3] {
        lassign $entry distance net beside
        lappend options [list $net $beside $distance]
    }
    foreach entry [lrange [lsort -real -index 0 $upper] 0 3] {
        lassign $entry distance net beside
        lappend options [list $net $beside $distance] [list $net $repeater $distance]
    }
    set chosen ""
    set chosen_score inf
    foreach option $options {
        lassign $option net beside distance
        set box [$beside getBBox]
        set x [expr {max([$core xMin], min([$box xMax], [$core xMax] - [$gate_master getWidth]))}]
        set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - [$gate_master getHeight]))}]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $net
        estimate_parasitics -placement
        set arrival [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise]
        set slew [get_property [get_pins $name/CLK] slew_max_rise]
        set score [sram_score $arrival $slew]
        puts [format "cts: %s on %s beside %s (%.1f um from the pin): %s at %.1f ps, gate clock slew %.1f ps" \
            $name [$net getName] [$beside getName] [expr {$distance / double($dbu_per_um)}] \
            [[$pin getInst] getName] $arrival $slew]
        if {$score < $chosen_score} {
            set chosen [list $net $x $y $arrival [$beside getName]]
            set chosen_score $score
        }
    }

    # Where no option lands in time with a clean slew, one of the six nearest upper nets drives
    # a buffer beside its pin or halfway up or down to the macro in the gate's own column, clear
    # of the macros, and that buffer drives the gate beside the repeater. At the top of the east
    # columns the nearest upper nets gave 327 to 352 ps, or over 70 ps of slew at the gate.
    set feed ""
    if {$chosen_score >= 1000.0} {
        set feed [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_SL] ${name}_feed]
        $feed setPlacementStatus PLACED
        set feed_net [odb::dbNet_create $block ${name}_feed_net]
        $feed_net setSigType CLOCK
        [$feed findITerm Y] connect $feed_net
        set box [$repeater getBBox]
        set gate_x [expr {max([$core xMin], min([$box xMax], [$core xMax] - [$gate_master getWidth]))}]
        set gate_y [expr {max([$core yMin], min([$box yMin], [$core yMax] - [$gate_master getHeight]))}]
        $gate setLocation $gate_x $gate_y
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $feed_net
        foreach entry [lrange [lsort -real -index 0 $upper] 0 5] {
            lassign $entry distance net beside
            set box [$beside getBBox]
            foreach place {beside halfway} {
                if {$place eq "beside"} {
                    set feed_x [$box xMax]
                    set feed_y [$box yMin]
                } else {
                    set feed_x $gate_x
                    set feed_y [expr {([$box yMin] + $gate_y) / 2}]
                }
                $feed setLocation $feed_x $feed_y
                [$feed findITerm A] disconnect
                [$feed findITerm A] connect $net
                estimate_parasitics -placement
                set arrival [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise]
                set slew [expr {max([get_property [get_pins $name/CLK] slew_max_rise], \
                    [get_property [get_pins ${name}_feed/A] slew_max_rise])}]
                set score [sram_score $arrival $slew]
                puts [format "cts: %s behind a buffer %s %s on %s (%.1f um from the pin): %s at %.1f ps, slew %.1f ps" \
                    $name [expr {$place eq "beside" ? "beside" : "halfway from"}] [$beside getName] [$net getName] \
                    [expr {$distance / double($dbu_per_um)}] [[$pin getInst] getName] $arrival $slew]
                if {$score < $chosen_score} {
                    set chosen [list $net $gate_x $gate_y $arrival "a buffer from [$beside getName]" $feed_x $feed_y]
                    set chosen_score $score
                }
            }
        }
    }
    if {$chosen eq ""} {
        stop "no clock net near [[$pin getInst] getName]"
    }
    lassign $chosen net x y arrival beside feed_x feed_y
    $gate setLocation $x $y
    [$gate findITerm CLK] disconnect
    if {$feed ne "" && [llength $chosen] > 5} {
        $feed setLocation $feed_x $feed_y
        [$feed findITerm A] disconnect
        [$feed findITerm A] connect $net
        [$gate findITerm CLK] connect $feed_net
    } else {
        if {$feed ne ""} {
            odb::dbInst_destroy $feed
            odb::dbNet_destroy $feed_net
        }
        [$gate findITerm CLK] connect $net
    }
    puts [format "cts: %s beside %s for %s on %s (%.1f ps)" $name $beside \
        [[$pin getInst] getName] [$net getName] $arrival]
}
global_connect
detailed_placement
check_placement -verbose

# Port budgets count from the built tree; reading the constraints again also times the gates
read_constraints
check_constraints
estimate_parasitics -placement

proc pin_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

set earliest inf
set latest -inf
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
}
puts [format "cts: registers and macros arrive from %.1f to %.1f ps" $earliest $latest]
dict for {name pin} $gate_pins {
    puts [format "cts: %s clock arrives at %.1f ps" [[$pin getInst] getName] [pin_arrival $pin]]
}

# Useful skew for the core reset synchronizer. Its synchronous reset fans out through the
# units' enable logic to thousands of registers, and in trial 2 of release 1.1 those were the
# worst setup paths at every stage (-34.2 ps at SS on the routed parasitics), with the
# synchronizer's clock at 342 ps estimated (306 ps routed) at the end of a crowded leaf. The
# flop moves up its branch, behind one or two buffers of its own on one of the three nets above
# its leaf: of those, the one with the earliest edge at least 5 ps after the earliest register's
# on these estimates, and with a clean slew at the flop. Routing brings a branch from an upper
# net in more than the registers' leaves: in the second run of release 1.1 a branch estimated
# 8 ps before the earliest register was routed 19 ps before it, and set the skew over all sinks
# (the requirements' 80 ps). The
# flop's own input comes from the first stage of the synchronizer, one register with nothing
# between, and its scan input gets hold repair like any other.
set sync_flop [$block findInst u_core_reset.sync_reg]
if {$sync_flop eq "NULL"} {
    stop "u_core_reset.sync_reg not found"
}
set sync_clock [$sync_flop findITerm CLK]
set sync_arrival [pin_arrival $sync_clock]
set floor inf
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    if {[get_full_name $pin] ne "u_core_reset.sync_reg/CLK"} {
        set floor [expr {min($floor, [get_property $pin arrival_max_rise])}]
    }
}
set leaf_net [$sync_clock getNet]
set leaf_driver ""
foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set leaf_driver [$iterm getInst]
    }
}
if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
    stop "u_core_reset.sync_reg is not on a leaf buffer"
}

# Nets up the branch from the leaf: the leaf buffer's input net, then its driver's input net
set ancestors {}
set driver $leaf_driver
while {[llength $ancestors] < 3} {
    set net [[$driver findITerm A] getNet]
    lappend ancestors $net
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] \
        || [string match *_port_buffer [$driver getName]]} {
        break
    }
}

# The first buffer stands beside the net's pin nearest to the flop and drives the wire to the
# flop itself, or to a second buffer beside the flop: hung directly on the third-level net in
# a trial, the flop's clock pin saw 168.6 ps of slew, and one buffer on the first-level net
# gave the flop 271.6 ps, too early.
set sync_buffers {}
set sync_nets {}
foreach suffix {{} 2} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_SL] u_core_reset_clock_leaf$suffix]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block u_core_reset_clock_leaf${suffix}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend sync_buffers $buffer
    lappend sync_nets $net
}
proc sync_option {net masters} {
    global db sync_flop sync_clock sync_buffers sync_nets
    lassign $sync_buffers first second
    lassign $sync_nets first_net second_net
    set flop_box [$sync_flop getBBox]
    set nearest ""
    set nearest_distance inf
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set distance [expr {abs([$box xMin] - [$flop_box xMin]) + abs([$box yMin] - [$flop_box yMin])}]
        if {$distance < $nearest_distance} {
            set nearest [$iterm getInst]
            set nearest_distance $distance
        }
    }
    set box [$nearest getBBox]
    $first setLocation [$box xMin] [$box yMin]
    $first swapMaster [$db findMaster [lindex $masters 0]_ASAP7_75t_SL]
    [$first findITerm A] disconnect
    [$first findITerm A] connect $net
    [$second findITerm A] disconnect
    $sync_clock disconnect
    if {[llength $masters] > 1} {
        $second setLocation [$flop_box xMin] [$flop_box yMin]
        $second swapMaster [$db findMaster [lindex $masters 1]_ASAP7_75t_SL]
        [$second findITerm A] connect $first_net
        $sync_clock connect $second_net
    } else {
        $sync_clock connect $first_net
    }
    estimate_parasitics -placement
    set pin [get_pins u_core_reset.sync_reg/CLK]
    return [list [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}
set chosen ""
set chosen_arrival inf
foreach net $ancestors {
    foreach masters {BUFx2 BUFx4f BUFx6f BUFx12f {BUFx12f BUFx2} {BUFx12f BUFx4f}} {
        lassign [sync_option $net $masters] arrival slew
        puts [format "cts: u_core_reset.sync_reg behind %s on %s: %.1f ps, slew %.1f ps" \
            [join $masters " and "] [$net getName] $arrival $slew]
        if {$arrival >= $floor + 5.0 && $slew <= 45.0 && $arrival < $chosen_arrival} {
            set chosen [list $net $masters]
            set chosen_arrival $arrival
        }
    }
}
if {$chosen eq "" || $chosen_arrival >= $sync_arrival} {
    set chosen [list $leaf_net {}]
    $sync_clock disconnect
    $sync_clock connect $leaf_net
    set unused $sync_buffers
} else {
    sync_option {*}$chosen
    set unused [lrange $sync_buffers [llength [lindex $chosen 1]] end]
}
foreach buffer $unused {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}
global_connect
detailed_placement
estimate_parasitics -placement
lassign $chosen net masters
puts [format "cts: u_core_reset.sync_reg from %s (%.1f ps) to %s on %s: %.1f ps, earliest register %.1f ps" \
    [$leaf_net getName] $sync_arrival [expr {[llength $masters] ? [join $masters " and "] : "its leaf"}] \
    [$net getName] [pin_arrival $sync_clock] $floor]
puts "cts: before repair"
report_clock_skew -digits 1
report_corners

# Electrical, setup and hold repair at both corners
if {$repair} {
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_hold $hold_margin
    detailed_placement
    global_connect
    check_placement -verbose
    estimate_parasitics -placement
}

# Reports
set report $stage_dir/cts_report.txt
utl::teeFileBegin $report
report_clock_skew -digits 1
report_clock_latency -digits 1
report_corners
report_design_area
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -scenes fast -digits 1
utl::teeFileEnd
check_supplies

write_db $stage_dir/cts.odb
puts "wrote $stage_dir/cts.odb"
