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
    source $::platform/setRC.tcl
    # Supply layers carry no resistance in the platform
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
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

proc write_stage {name} {
    write_db $::build/$name.odb
    puts "wrote $::build/$name.odb"
}
