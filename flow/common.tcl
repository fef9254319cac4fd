# Shared OpenROAD steps

source flow/settings.tcl
set_thread_count $threads

proc stop {message} {
    puts "FLOW ERROR: $message"
    exit 1
}

proc read_libraries {corner} {
    source $::platform/liberty_suppressions.tcl
    foreach lib [cell_libs $corner $::place_vts] {
        read_liberty $lib
    }
    foreach lib $::macro_libs {
        read_liberty $lib
    }
}

proc read_stage {odb} {
    read_db $odb
    read_libraries SS
    set_dont_use $::dont_use
    read_constraints
    set_supply_rc
}

# Slow and fast corners, the macros' one view in both
proc read_corners {} {
    define_corners slow fast
    source $::platform/liberty_suppressions.tcl
    foreach {corner lib_corner} {slow SS fast FF} {
        foreach lib [concat [cell_libs $lib_corner $::place_vts] $::macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
    set_dont_use $::dont_use
}

proc read_stage_corners {odb tree_built} {
    read_db $odb
    read_corners
    set ::clock_tree_built $tree_built
    read_constraints
    set_supply_rc
}

proc set_supply_rc {} {
    source $::platform/setRC.tcl
    # Supply layers carry no resistance in the platform
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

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

# Read the SDC and refuse a name that matches nothing
proc read_constraints {} {
    set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
    utl::teeStringBegin
    read_sdc $sdc
    set log [utl::teeStringEnd]
    set missing [regexp -all -line {^\[?WARNING STA-\d+\]? .*not found} $log]
    if {$missing} {
        stop "$missing names in $sdc match nothing"
    }
}

# Refuse unconstrained endpoints and other setup gaps
proc check_constraints {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set text [string trim [sta::redirect_string_end]]
    if {$text ne ""} {
        puts $text
        stop "check_setup is not clean"
    }
    puts "check_setup: clean"
}

proc macro_insts {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# Refuse macros that are unplaced, off grid, outside the core or overlapping
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [macro_insts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            stop "macro $name is not fixed"
        }
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign $corners x0 y0 x1 y1
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            stop "macro $name is off the manufacturing grid"
        }
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            stop "macro $name lies outside the core"
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                stop "macros $name and $other overlap"
            }
        }
        lappend boxes $name {*}$corners
    }
    puts "macros: [expr {[llength $boxes] / 5}] placed legally"
}

# Refuse a supply that leaves a pin unconnected
proc check_supplies {} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                stop "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -error_file $::build/grid_$net.rpt} message]} {
            stop "supply $net: $message"
        }
    }
    puts "supplies: VDD and VSS connected"
}

# Hold repair may use the kit's delay cells, which give several times a BUFx2's delay for
# their area (1,680 hold buffers at the clock tree stage of a trial without them, 897 with).
# Electrical and setup repair keep them out.
proc repair_hold {margin} {
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    set_opt_config -disable_buffer_pruning true
    repair_timing -hold -hold_margin $margin
    set_opt_config -disable_buffer_pruning false
    set_dont_use $delay_cells
}

proc write_stage {name} {
    write_db $::build/$name.odb
    puts "wrote $::build/$name.odb"
}

# Supply shapes and via pads on a layer wider than a limit across its direction, in um
proc wide_supply_shapes {layer limit} {
    set block [ord::get_db_block]
    set limit_dbu [expr {round($limit * [$block getDbUnitsPerMicron])}]
    set count 0
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                set shapes [list $box]
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    set shapes [expr {$via eq "NULL" ? [[$box getTechVia] getBoxes] : [$via getBoxes]}]
                }
                foreach shape $shapes {
                    if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne $layer} {
                        continue
                    }
                    # Width runs across the layer's routing direction
                    set width [expr {[[$shape getTechLayer] getDirection] eq "VERTICAL" ? [$shape getDX] : [$shape getDY]}]
                    if {$width > $limit_dbu} {
                        incr count
                    }
                }
            }
        }
    }
    return $count
}
