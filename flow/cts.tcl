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

# Take the SRAM clock pins off the clock, so that the tree builder does not give them an
# early tree of their own. They join the register tree once it is built.
set sram_clocks {}
foreach inst [macro_insts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk wclk rclk}} {
            continue
        }
        if {[$net getName] ne "clk_core"} {
            stop "[$inst getName] is clocked by [$net getName], not clk_core"
        }
        dict lappend sram_clocks $inst [[$iterm getMTerm] getName]
        $iterm disconnect
    }
}
puts "cts: [dict size $sram_clocks] SRAM macros off the clock during tree building"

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

# Hang each SRAM on the register tree. A buffer fed from the same net as the nearest leaf
# buffer arrives with the registers that the leaf drives. It is a size up from the tree's
# largest, because an SRAM clock pin loads as much as forty flops.
set leaves {}
foreach net [tree_nets clk_core] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$driver ne "" && $registers} {
        lappend leaves $driver
    }
}
if {![llength $leaves]} {
    stop "no leaf buffer found on the clk_core tree"
}
set sram_buffer [$db findMaster BUFx16f_ASAP7_75t_SL]
dict for {inst pins} $sram_clocks {
    # The buffer stands just outside the macro's halo on the side of its clock pin, at the
    # pin's height. Placed on the pin itself, legalisation moved one 43 um away, and its
    # SRAM became the latest sink.
    set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
    set macro_box [$inst getBBox]
    set halo_dbu [expr {round($halo * [$block getDbUnitsPerMicron])}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$macro_box xMin] < [$macro_box xMax] - ([$pin_box xMin] + [$pin_box xMax]) / 2} {
        set x [expr {[$macro_box xMin] - $halo_dbu - [$sram_buffer getWidth]}]
    } else {
        set x [expr {[$macro_box xMax] + $halo_dbu}]
    }
    set nearest ""
    set nearest_distance inf
    foreach leaf $leaves {
        set box [$leaf getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    set feed ""
    foreach iterm [$nearest getITerms] {
        if {[$iterm isInputSignal]} {
            set feed [$iterm getNet]
        }
    }
    set name [$inst getName]_clock
    set buffer [odb::dbInst_create $block $sram_buffer ${name}_buffer]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$sram_buffer getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$sram_buffer getHeight]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $feed
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    foreach pin $pins {
        [$inst findITerm $pin] connect $net
    }
    puts [format "cts: %s beside %s on %s" $name [$nearest getName] [$feed getName]]
}
global_connect
detailed_placement
check_placement -verbose

# Port budgets now count from the built tree
set ::clock_tree_built 1
read_constraints
check_constraints
estimate_parasitics -placement
puts "cts: before repair"
report_clock_skew -digits 1
report_corners

# Electrical, setup and hold repair at both corners
if {$repair} {
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin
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
