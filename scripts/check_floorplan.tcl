# Floorplan check

source flow/settings.tcl
set odb [expr {[info exists ::env(PLACE_ODB)] ? $::env(PLACE_ODB) : "$build/place.odb"}]
set planned [expr {[info exists ::env(FLOORPLAN_ENV)] ? $::env(FLOORPLAN_ENV) : "$build/floorplan.env"}]
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
puts "check_floorplan: $odb"

proc fail {message} {
    puts "  FAIL $message"
    incr ::failures
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Read the floorplan record
set record [open $planned]
set settings [dict create {*}[read $record]]
close $record

# Utilization. The outline was fixed at RTL freeze at 53% starting utilization of the frozen
# RTL's synthesized cells and the macros, so the core holds that area at 53% within a point.
# A later netlist is measured against the same core: a smaller one leaves more room, and one
# more than a point above 53% no longer fits the outline as planned.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area [dict get $settings macro_area]
set frozen [expr {100 * ($frozen_cell_area + $macro_area) / $core_area}]
puts [format "  utilization of the frozen RTL (%.1f um2 of cells) at the floorplan %.2f%%" \
    $frozen_cell_area $frozen]
if {abs($frozen - 100 * $utilization) > 1.0} {
    fail [format "the frozen RTL's utilization %.2f%% is not %.0f%% +/- 1" $frozen [expr {100 * $utilization}]]
}
set start [expr {100 * ([dict get $settings cell_area] + $macro_area) / $core_area}]
puts [format "  utilization of this netlist (%.1f um2 of cells) at the floorplan %.2f%%" \
    [dict get $settings cell_area] $start]
if {$start > 100 * $utilization + 1.0} {
    fail [format "this netlist's utilization %.2f%% is above %.0f%% + 1" $start [expr {100 * $utilization}]]
}

# Macros: placed, on grid, inside the core, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 10} {
    fail "[llength $macros] macros, expected 10"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
}

# Stacked macros: apart by the floorplan's gap at least
set gap_dbu [expr {round([dict get $settings stack_gap] * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    foreach other $macros {
        set obox [$other getBBox]
        if {$other eq $inst || [$box xMin] >= [$obox xMax] || [$obox xMin] >= [$box xMax] || [$obox yMin] < [$box yMax]} {
            continue
        }
        if {[$obox yMin] - [$box yMax] < $gap_dbu} {
            fail [format "%s stands %.3f um above %s, less than the %.3f um gap" [$other getName] \
                [um [expr {[$obox yMin] - [$box yMax]}]] [$inst getName] [dict get $settings stack_gap]]
        }
    }
}

# Orientation and channel: pins on the west edge in R0 and on the east edge in MY
set channel_min [expr {round(15.0 * $dbu)}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    switch $orient {
        R0 {set x0 [expr {[$box xMin] - $channel_min}]; set x1 [$box xMin]}
        MY {set x0 [$box xMax]; set x1 [expr {[$box xMax] + $channel_min}]}
        default {fail "$name stands $orient, expected R0 or MY"; continue}
    }
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && $orient ne "R0"} {
        fail "report buffer stands $orient, expected R0"
    }
    if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
        fail "$name faces the core edge closer than 15 um"
    }
    foreach other $macros {
        set obox [$other getBBox]
        if {$other ne $inst && $x0 < [$obox xMax] && [$obox xMin] < $x1 && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            fail "$name faces [$other getName] across less than 15 um"
        }
    }
}

# Halos: no standard cell within the halo of a macro
set halo_dbu [expr {round([dict get $settings halo] * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$box xMin] < [$mbox xMax] + $halo_dbu && [$mbox xMin] - $halo_dbu < [$box xMax] &&
            [$box yMin] < [$mbox yMax] + $halo_dbu && [$mbox yMin] - $halo_dbu < [$box yMax]} {
            incr intruders
            if {$intruders <= 5} {
                fail "[$inst getName] lies within the halo of [$macro getName]"
            }
        }
    }
}

# Rows: none shorter than a tap needs
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box dx]] < $row_min} {
        fail [format "row %s is %.2f um long" [$row getName] [um [$box dx]]]
    }
}

# Outline
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [dict get $settings aspect]
puts [format "  die %.3f x %.3f um, %.4f:1, %.1f um2" $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height}]]
if {abs($die_width / $aspect - $die_height) > 0.27} {
    fail [format "die %.3f x %.3f um is not %.2f:1 within a row" $die_width $die_height $aspect]
}

# Ports on their edge and span
proc port_place {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            return [list $x $y [[$box getTechLayer] getName]]
        }
    }
    return {}
}
set edges {
    {mac_desc_*} top 0.0 0.5
    {mac_rx_*} top 0.25 0.75
    {pc_*} right 0.0 1.0
    {reg_*} bottom 0.0 1.0
    {clk_reg} bottom 0.0 1.0
    {rst_reg_n} bottom 0.0 1.0
    {scan_*} left 0.0 1.0
    {test_mode} left 0.0 1.0
}
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set place [port_place $bterm]
    if {$place eq ""} {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            fail "port $name is not placed"
        }
        continue
    }
    lassign $place x y layer
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ni $supply_layers} {
            fail "supply pin $name is on $layer"
        }
        continue
    }
    if {$layer ni $signal_layers} {
        fail "port $name is on $layer, above M7"
    }
    set at [expr {$y >= $die_height - 0.5 ? "top" : $y <= 0.5 ? "bottom" : $x <= 0.5 ? "left" : $x >= $die_width - 0.5 ? "right" : "inside"}]
    if {$name eq "clk_core"} {
        if {$x > 5.0 || $y > 5.0} {
            fail [format "clk_core at %.2f %.2f is not at the southwest corner" $x $y]
        }
        continue
    }
    foreach {pattern edge lo hi} $edges {
        if {[string match $pattern $name]} {
            set along [expr {$edge in {top bottom} ? $x / $die_width : $y / $die_height}]
            if {$at ne $edge || $along < $lo || $along > $hi} {
                fail [format "port %s at %.2f %.2f, expected the %s edge from %.0f%% to %.0f%%" $name $x $y $edge [expr {100 * $lo}] [expr {100 * $hi}]]
            }
            break
        }
    }
}

# Supply wires: rails on M1 and M2, straps on M8 and M9, via stacks between
set strap_layers {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "no $name net"
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer in {M1 M2}} {
                continue
            }
            # Stacked vias leave pads on the layers between
            if {$layer ni $supply_layers} {
                if {[um [$box getDX]] > 2 * $strap_width || [um [$box getDY]] > 2 * $strap_width} {
                    fail [format "%s has a strap on %s at %.2f %.2f" $name $layer [um [$box xMin]] [um [$box yMin]]]
                }
                continue
            }
            if {$layer eq "M9"} {
                dict lappend strap_layers $name [list [$box xMin] [$box xMax]]
            }
        }
    }
}

# Every store column has a VDD and a VSS strap over it
foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    set box [$inst getBBox]
    foreach name {VDD VSS} {
        set over 0
        foreach span [expr {[dict exists $strap_layers $name] ? [dict get $strap_layers $name] : {}}] {
            lassign $span x0 x1
            if {$x0 >= [$box xMin] && $x1 <= [$box xMax]} {
                set over 1
            }
        }
        if {!$over} {
            fail "no $name strap on M9 over [$inst getName]"
        }
    }
}

# Scan chains are checked once they are stitched
proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Follow a net through buffers to the scan inputs and ports it reaches
proc scan_sinks {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [$bterm getName]
            }
        }
    }
    return $found
}

# Walk a clock pin back through buffers and clock gates to its port
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set pin [$driver findITerm $input]
        set net [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
    }
    return ""
}

set stitched 0
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        set net [$bterm getNet]
        foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
            if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                set stitched 1
            }
        }
    }
}

if {!$stitched} {
    puts "  scan chains: not stitched yet"
} else {
    set on_chain [dict create]
    for {set chain 0} {$chain < 8} {incr chain} {
        set expected [expr {$chain == 7 ? "clk_reg" : "clk_core"}]
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set sinks [scan_sinks [$bterm getNet]]
        set length 0
        set last ""
        set clocks {}
        while {1} {
            if {[llength $sinks] != 1} {
                fail "chain $chain: [llength $sinks] scan inputs follow [expr {$last eq "" ? "scan_in" : [$last getName]}]"
                break
            }
            set next [lindex $sinks 0]
            if {[string match scan_out* $next]} {
                if {$next ne "scan_out\[$chain\]"} {
                    fail "chain $chain ends at $next"
                }
                break
            }
            if {[dict exists $on_chain [$next getName]]} {
                fail "chain $chain: [$next getName] is on two chains or in a loop"
                break
            }
            dict set on_chain [$next getName] $chain
            set clock [clock_port $next]
            if {$clock ne $expected} {
                fail "chain $chain: [$next getName] is clocked from '$clock', not $expected"
            }
            incr length
            set last $next
            set sinks [scan_sinks [[$next findITerm QN] getNet]]
        }
        if {$last ne "" && [string match *meta_reg [$last getName]]} {
            fail "chain $chain ends on a synchronizer's first stage [$last getName]"
        }
        puts "  scan chain $chain: $length flops on $expected"
    }
    set flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr flops
            if {![dict exists $on_chain [$inst getName]]} {
                fail "scan flop [$inst getName] is on no chain"
            }
        }
    }
    puts "  scan chains: [dict size $on_chain] of $flops scan flops stitched"
}

if {$failures} {
    puts "check_floorplan: FAIL ($failures)"
    exit 1
}
puts "check_floorplan: PASS"
