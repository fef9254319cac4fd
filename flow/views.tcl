# Hand-off views

source flow/common.tcl

foreach name {VIEW_STEP VIEWS_ODB VIEWS_DIR} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
set step $::env(VIEW_STEP)
set odb $::env(VIEWS_ODB)
set out $::env(VIEWS_DIR)
if {$step ni {abstract constraints model}} {
    stop "VIEW_STEP must be abstract, constraints or model, not $step"
}
if {![file readable $odb]} {
    stop "missing $odb"
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc has_shape {shapes layer x0 y0 x1 y1} {
    foreach shape $shapes {
        lassign $shape shape_layer a b c d
        if {$shape_layer eq $layer && abs($a - $x0) < 1e-6 && abs($b - $y0) < 1e-6
            && abs($c - $x1) < 1e-6 && abs($d - $y1) < 1e-6} {
            return 1
        }
    }
    return 0
}

read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "views: $step from $odb"

if {$step eq "abstract"} {
    # Write the abstract
    set lef $out/bfm.lef
    write_abstract_lef -bloat_occupied_layers $lef.tmp

    # Leave M9 unobstructed, so that the SoC's grid can land on the supply pins there. The
    # writer blocks every occupied layer over the whole outline, and M9 holds only the pins.
    set kept {}
    set in_obstruction 0
    set skip 0
    foreach line [split [read_text $lef.tmp] \n] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            OBS {
                set in_obstruction 1
            }
            LAYER {
                set skip [expr {$in_obstruction && [lindex $words 1] eq "M9"}]
            }
            END {
                set in_obstruction 0
                set skip 0
            }
        }
        if {!$skip} {
            lappend kept $line
        }
    }
    write_text $lef.tmp [join $kept \n]

    # Read the abstract back
    set size {}
    set pin ""
    set layer ""
    set in_obstruction 0
    set obstruction_layers {}
    set rects [dict create]
    set uses [dict create]
    foreach line [split [read_text $lef.tmp] \n] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            SIZE {
                set size [list [lindex $words 1] [lindex $words 3]]
            }
            PIN {
                set pin [lindex $words 1]
                dict set rects $pin {}
            }
            USE {
                if {$pin ne ""} {
                    dict set uses $pin [lindex $words 1]
                }
            }
            OBS {
                set in_obstruction 1
            }
            LAYER {
                set layer [lindex $words 1]
                if {$in_obstruction && $layer ni $obstruction_layers} {
                    lappend obstruction_layers $layer
                }
            }
            RECT {
                if {$pin ne "" && !$in_obstruction} {
                    dict lappend rects $pin [list $layer {*}[lrange $words 1 4]]
                }
            }
            END {
                if {[lindex $words 1] eq $pin} {
                    set pin ""
                }
            }
        }
    }

    # Hold it to the database
    set failures {}
    set width [expr {double([$die dx]) / $dbu}]
    set height [expr {double([$die dy]) / $dbu}]
    if {[llength $size] != 2 || abs([lindex $size 0] - $width) > 1e-6 || abs([lindex $size 1] - $height) > 1e-6} {
        lappend failures "SIZE is {$size}, the outline [format {%.3f x %.3f} $width $height] um"
    }
    set edges [dict create]
    set signal_pins 0
    set straps [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set type [$bterm getSigType]
        set supply [expr {$type in {POWER GROUND}}]
        if {![dict exists $rects $name]} {
            lappend failures "pin $name is missing"
            continue
        }
        set shapes [dict get $rects $name]
        if {$supply && (![dict exists $uses $name] || [dict get $uses $name] ne $type)} {
            lappend failures "supply pin $name is not USE $type"
        }
        set count 0
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr count
                set layer [[$box getTechLayer] getName]
                set x0 [expr {double([$box xMin] - [$die xMin]) / $dbu}]
                set y0 [expr {double([$box yMin] - [$die yMin]) / $dbu}]
                set x1 [expr {double([$box xMax] - [$die xMin]) / $dbu}]
                set y1 [expr {double([$box yMax] - [$die yMin]) / $dbu}]
                if {![has_shape $shapes $layer $x0 $y0 $x1 $y1]} {
                    lappend failures [format "pin %s has no %s shape at %.3f %.3f %.3f %.3f" $name $layer $x0 $y0 $x1 $y1]
                }
                if {$supply} {
                    if {$layer ne "M9"} {
                        lappend failures "supply pin $name has a shape on $layer"
                    }
                    continue
                }
                set edge [expr {$y1 > $height - 1e-6 ? "north" : $y0 < 1e-6 ? "south" : $x1 > $width - 1e-6 ? "east" : $x0 < 1e-6 ? "west" : ""}]
                if {$edge eq ""} {
                    lappend failures "pin $name lies off the outline"
                }
                dict incr edges "$edge $layer"
            }
        }
        if {$count != [llength $shapes]} {
            lappend failures "pin $name has [llength $shapes] shapes, the database $count"
        }
        if {$supply} {
            dict set straps $name $count
        } else {
            incr signal_pins
        }
    }
    foreach name [dict keys $rects] {
        if {[$block findBTerm $name] eq "NULL"} {
            lappend failures "pin $name is not a port of the database"
        }
    }
    set tech [ord::get_db_tech]
    set top_level [[$tech findLayer $max_layer] getRoutingLevel]
    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level >= 1 && $level <= $top_level && [$layer getName] ni $obstruction_layers} {
            lappend failures "no obstruction on [$layer getName]"
        }
    }
    if {[llength $failures]} {
        foreach failure $failures {
            puts "views: $failure"
        }
        stop "$lef.tmp does not match $odb ([llength $failures] errors)"
    }
    file rename -force $lef.tmp $lef
    puts "views: wrote $lef and read it back"

    # Write the netlists without fill and taps
    set physical {}
    set logical 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_WELLTAP" || ([$master getType] eq "CORE_SPACER" && [string match FILLER* [$master getName]])} {
            if {[$master getName] ni $physical} {
                lappend physical [$master getName]
            }
        } else {
            incr logical
        }
    }
    write_verilog -remove_cells $physical $out/bfm.v
    write_verilog -include_pwr_gnd -remove_cells $physical $out/bfm_pg.v
    puts "views: wrote $out/bfm.v and bfm_pg.v without [join $physical {, }]"

    # Record the figures that the read-back compares
    set record "outline [format {%.3f %.3f} $width $height]\n"
    append record "signal_pins $signal_pins\n"
    dict for {name count} $edges {
        append record "pins $name $count\n"
    }
    dict for {name count} $straps {
        append record "supply $name $count\n"
    }
    append record "obstructions [join $obstruction_layers { }]\n"
    append record "instances $logical\n"
    append record "left_out [join $physical { }]\n"
    write_text $out/abstract.txt $record
    exit
}

# One corner's boundary constraints or timing model
set corner $::env(VIEW_CORNER)
if {$corner ni {SS TT FF}} {
    stop "VIEW_CORNER must be SS, TT or FF, not $corner"
}
set spef $::env(VIEWS_SPEF)
set sdc $::env(SDC_FILE)
foreach file [list $spef $sdc] {
    if {![file readable $file]} {
        stop "missing $file"
    }
}

# Refuse a port driver. The model's arcs start at the ports, so a driver in the constraints
# would be counted into every arc.
if {[regexp -line {^\s*set_driving_cell} [read_text $sdc]]} {
    stop "$sdc sets a driving cell"
}

# Rewrite the constraints for a plain timing session: each delay at its budget from the mean
# clock arrival, which is filled in once measured
if {$step eq "constraints"} {
    set mode $::env(VIEW_MODE)
    set source $::env(VIEWS_SOURCE)
    set conditions {SS "SS (0.63 V, 100 C)" TT "TT (0.70 V, 25 C)" FF "FF (0.77 V, 0 C)"}
    set text [read_text $sdc]
    set references [dict create]
    foreach {- variable clock} [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]\s*$} $text] {
        dict set references $variable $clock
    }
    if {[lsort [dict values $references]] ne {clk_core clk_reg}} {
        stop "$sdc takes the mean arrival of [dict values $references], not of clk_core and clk_reg"
    }
    set source_lines [split [string trimright $text \n] \n]
    set lines {}
    foreach line $source_lines next [lrange $source_lines 1 end] {
        if {[regexp {^\s*source\s+(\S+)} $line -> file]} {
            if {$file ne "/opt/signoff/sdc.tcl"} {
                stop "$sdc sources $file"
            }
            lappend lines \
                "# Mean clock arrival at the registers at [dict get $conditions $corner], from which every port budget" \
                "# counts, measured on $source" \
                "# with bfm.spef, the derates below and no port driver. Each corner has its own file."
            dict for {variable clock} $references {
                lappend lines "set ${variable}_mean <$variable>"
            }
            continue
        }
        if {[regexp {^set \w+ \[at_mean_arrival} $line]} {
            continue
        }
        if {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) (\S+) (.+)$} $line -> command variable side budget objects]} {
            if {![dict exists $references $variable] || ![string is double -strict $budget]} {
                stop "cannot place this delay at its mean arrival: $line"
            }
            set mean "\$${variable}_mean"
            if {$command eq "set_input_delay" && $budget == 0} {
                set value $mean
            } elseif {$command eq "set_input_delay"} {
                set value "\[expr {$mean + $budget}\]"
            } elseif {$budget == 0} {
                set value "\[expr {-$mean}\]"
            } else {
                set value "\[expr {$budget - $mean}\]"
            }
            lappend lines "$command -clock [dict get $references $variable] -$side $value $objects"
            continue
        }
        lappend lines $line

        # Propagate the clocks, since the budgets count from the built tree
        if {[regexp {^create_clock } $line] && ![regexp {^create_clock } $next]} {
            lappend lines "set_propagated_clock \[all_clocks\]"
        }
    }
    set boundary [join $lines \n]\n

    # Refuse what a plain timing session cannot read
    foreach pattern {{(?n)^\s*source\M} /opt/signoff at_mean_arrival mean_clock_arrival} {
        if {[regexp $pattern $boundary]} {
            stop "the $mode constraints at $corner still match '$pattern'"
        }
    }
    dict for {variable clock} $references {
        if {[regexp "\\\$$variable\\M" $boundary]} {
            stop "the $mode constraints at $corner still use \$$variable"
        }
    }
}

# Load this corner alone
read_libraries $corner
read_spef $spef

# Refuse a driver without parasitics, unless it drives nothing
proc loads {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            return 0
        }
        return [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        return -1
    }
    set net [$bterm getNet]
    return [expr {$net eq "NULL" ? 0 : [$net getITermCount] + [$net getBTermCount] - 1}]
}
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers.\n(.*?)Found} $annotation -> count listed]} {
    stop "no parasitic annotation report"
}
set unannotated 0
foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    if {[loads $name] != 0} {
        puts "views: $name has no parasitics"
        incr unannotated
    }
}
if {$unannotated} {
    stop "$spef leaves $unannotated drivers without parasitics"
}
puts "views: parasitics on every loaded net, $count outputs drive nothing"

# Read the constraints with the clock tree built. Every path search would repeat the warning
# that the asynchronous clocks have no common period.
suppress_message STA 1010
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

if {$step eq "constraints"} {
    if {[info commands mean_clock_arrival] eq ""} {
        stop "$sdc does not load the sign-off's SDC helper, so there is no mean arrival to measure"
    }

    # Measure each clock's mean arrival as the sign-off's helper takes it
    set record ""
    foreach variable [dict keys $references] {
        set clock [dict get $references $variable]
        set mean [format %.1f [mean_clock_arrival $clock]]
        set boundary [string map [list "<$variable>" $mean] $boundary]
        append record "clock $clock mean $mean\n"
    }
    puts -nonewline $record
    write_text $out/arrival_${mode}_$corner.txt $record
    write_text $out/bfm_${mode}_$corner.sdc $boundary
    puts "views: wrote $out/bfm_${mode}_$corner.sdc"
    exit
}

# Collect registers and macro clock pins
proc clock_sinks {clock} {
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    foreach inst [macro_insts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk wclk rclk}} {
                continue
            }
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin ne "" && [lsearch -exact [get_property $pin clocks] [get_clocks $clock]] >= 0} {
                lappend pins $pin
            }
        }
    }
    return [lsort -unique $pins]
}

# Latest and earliest late rising arrival, as the clock tree report takes them, and the
# earliest early one
proc clock_spread {pins} {
    set latest -inf
    set earliest inf
    set early inf
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set early_arrival [get_property $pin arrival_min_rise]
        if {![string is double -strict $arrival] || ![string is double -strict $early_arrival]} {
            stop "[get_full_name $pin] has no clock arrival"
        }
        set latest [expr {max($latest, $arrival)}]
        set earliest [expr {min($earliest, $arrival)}]
        set early [expr {min($early, $early_arrival)}]
    }
    return [list $earliest $latest $early]
}

# Take the mean arrivals from the boundary constraints' measurement
set means [dict create]
foreach line [split [read_text $out/arrival_func_$corner.txt] \n] {
    if {[lindex $line 0] eq "clock"} {
        dict set means [lindex $line 1] [lindex $line 3]
    }
}

# Measure the clock arrivals with derates
set record ""
set sinks [dict create]
foreach clock {clk_core clk_reg} {
    dict set sinks $clock [clock_sinks $clock]
    lassign [clock_spread [dict get $sinks $clock]] earliest latest
    set mean [dict get $means $clock]
    append record [format "clock %s mean %.1f earliest %.1f latest %.1f sinks %d\n" \
        $clock $mean $earliest $latest [llength [dict get $sinks $clock]]]
}
puts -nonewline $record

# Find the port arcs whose worst path starts or ends at an SRAM
proc macro_pin {pin} {
    return [expr {[get_property [get_cells -of_objects $pin] ref_name] in $::macros}]
}
set estimates 0
foreach port [all_inputs -no_clocks] {
    foreach {side arc} {max setup min hold} {
        foreach path [find_timing_paths -from $port -path_delay $side -group_path_count 1] {
            set end [get_property $path endpoint]
            if {[macro_pin $end]} {
                append record "estimate $arc [get_full_name $port] [get_full_name $end]\n"
                incr estimates
            }
        }
    }
}
foreach port [all_outputs] {
    foreach path [find_timing_paths -to $port -path_delay max -group_path_count 1] {
        set start [get_property $path startpoint]
        if {[macro_pin $start]} {
            append record "estimate output [get_full_name $port] [get_full_name $start]\n"
            incr estimates
        }
    }
}
puts "views: $estimates port arcs rest on the SRAM views"

# Write the model
set lib $out/bfm_$corner.lib
write_timing_model -library_name bfm_$corner $lib.tmp

# Measure the clock again without derates, which the model leaves out
unset_timing_derate
foreach clock {clk_core clk_reg} {
    lassign [clock_spread [dict get $sinks $clock]] earliest latest early
    append record [format "bare %s early %.1f latest %.1f\n" $clock $early $latest]
}

write_text $out/timing_$corner.txt $record
file rename -force $lib.tmp $lib
puts "views: wrote $lib"
