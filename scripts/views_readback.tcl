# Read-back of the hand-off views

source flow/settings.tcl
foreach name {VIEWS_DIR READBACK} {
    if {![info exists ::env($name)]} {
        puts "VIEWS READBACK FAIL $name is not set"
        exit 1
    }
}
set out $::env(VIEWS_DIR)
set what $::env(READBACK)
set sdc constraints/func.sdc
set lines {}

proc fail {message} {
    puts "VIEWS READBACK FAIL $::what: $message"
    exit 1
}

proc note {line} {
    puts "readback: $line"
    lappend ::lines $line
}

proc read_text {path} {
    if {![file readable $path]} {
        fail "missing $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc finish {name} {
    set channel [open $::out/$name w]
    puts $channel [join $::lines \n]
    puts $channel "VIEWS READBACK PASS $::what"
    close $channel
    puts "VIEWS READBACK PASS $::what"
    exit
}

# Read the figures that the view writer recorded
set record [dict create]
set supplies [dict create]
foreach line [split [read_text $out/abstract.txt] \n] {
    if {[lindex $line 0] eq "supply"} {
        dict set supplies [lindex $line 1] [lindex $line 2]
    } elseif {[llength $line]} {
        dict set record [lindex $line 0] [lrange $line 1 end]
    }
}

# Link a netlist against the kit's cells and count what came back
if {$what in {bfm.v bfm_pg.v}} {
    set netlist $out/$what
    read_text $netlist
    note "Read-back of $what"
    read_lef $tech_lef
    foreach lef [concat [cell_lefs $place_vts] $macro_lefs] {
        read_lef $lef
    }
    read_verilog $netlist
    link_design $design
    set block [ord::get_db_block]

    set instances [llength [$block getInsts]]
    set expected [dict get $record instances]
    if {$instances != $expected} {
        fail "$instances instances, the database $expected without fill and taps"
    }
    set ports [llength [$block getBTerms]]
    set expected [dict get $record signal_pins]
    if {$what eq "bfm_pg.v"} {
        incr expected [dict size $supplies]
    }
    if {$ports != $expected} {
        fail "$ports ports, expected $expected"
    }

    # Check every cell supply pin: on a supply net, or on none
    set tied 0
    set loose 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getName] in [dict keys $supplies]} {
                incr tied
            } else {
                incr loose
            }
        }
    }
    if {$what eq "bfm_pg.v" && $loose} {
        fail "$loose cell supply pins are on no supply net"
    }
    if {$what eq "bfm.v" && $tied} {
        fail "$tied cell supply pins are connected"
    }
    note "$what: $instances instances and $ports ports linked, $tied cell supply pins on [join [dict keys $supplies] { and }]"
    finish readback_[file rootname $what].txt
}

# Read a mode's boundary constraints in a plain sta session, with the hand-off netlist and
# parasitics and the kit's Liberty alone, as the SoC team reads them
if {[regexp {^bfm_(func|shift)_(SS|TT|FF)\.sdc$} $what -> mode corner]} {
    set constraints $out/$what
    set text [read_text $constraints]
    note "Read-back of $what in sta"

    # Refuse a file sourced or a path into the sign-off tool
    if {[string match */opt/signoff* $text]} {
        fail "$what names /opt/signoff"
    }
    foreach line [split $text \n] {
        if {![regexp {^\s*#} $line] && [regexp {(?:^|[;\[\{])\s*source\s} $line]} {
            fail "$what sources a file: [string trim $line]"
        }
    }

    # Link the netlist with this corner's Liberty and read its parasitics
    read_text $out/bfm.v
    read_text $out/bfm.spef
    suppress_msg 1212
    foreach lib [concat [cell_libs $corner $place_vts] $macro_libs] {
        read_liberty $lib
    }
    read_verilog $out/bfm.v
    link_design $design
    read_spef $out/bfm.spef

    # Read the constraints with source refused, which catches a file read some other way
    rename ::source ::readback_source
    proc ::source {args} {
        error "sources [lindex $args end]"
    }
    sta::redirect_string_begin
    set status [catch {read_sdc $constraints} message]
    set log [sta::redirect_string_end]
    rename ::source {}
    rename ::readback_source ::source
    if {$status} {
        fail "$what does not read: $message"
    }
    set missing [regexp -all -line {^\[?(?:WARNING|Warning) (?:STA-)?\d+\]?:? .*not found} $log]
    if {$missing} {
        fail "$missing names in $what match nothing"
    }
    set clocks {}
    foreach name {clk_core clk_reg} {
        set clock [get_clocks -quiet $name]
        if {$clock eq ""} {
            fail "$what creates no clock $name"
        }
        if {![get_property $clock is_propagated]} {
            fail "$what leaves $name ideal"
        }
        lappend clocks [format "%s %.1f ps" $name [get_property $clock period]]
    }
    note "$what: read onto bfm.v and bfm.spef at $corner with every name matched and no file sourced"
    note "$what: clocks [join $clocks {, }], propagated"

    # Hold the mean arrivals in the file to the ones measured on the database
    set measured [dict create]
    foreach line [split [read_text $out/arrival_${mode}_$corner.txt] \n] {
        if {[lindex $line 0] eq "clock"} {
            dict set measured [lindex $line 1] [lindex $line 3]
        }
    }
    set means {}
    foreach {- clock variable} [regexp -all -inline -- {-clock (\w+) -(?:max|min) [^$\n]*\$(\w+_mean)} $text] {
        if {![dict exists $measured $clock] || ![info exists ::$variable]} {
            fail "$what counts the $clock budgets from an unknown mean \$$variable"
        }
        if {abs([set ::$variable] - [dict get $measured $clock]) > 0.05} {
            fail "$what takes [set ::$variable] ps for the mean arrival of $clock, the database [dict get $measured $clock] ps"
        }
        dict set means $clock [set ::$variable]
    }
    if {[dict size $means] != [dict size $measured]} {
        fail "$what counts budgets from the mean of [dict keys $means] only"
    }
    note "$what: budgets count from the mean arrival [join [lmap {clock mean} $means {format {%s %.1f ps} $clock $mean}] {, }], as measured"

    # Refuse an unconstrained endpoint in the functional mode. In the shift mode, with scan_en
    # held at 1, the timer passes only the falling clock edge through the clock gates, so no
    # path starts at a gated register. Those endpoints are counted, not refused.
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set report [string trim [sta::redirect_string_end]]
    if {$report ne "" && $mode eq "func"} {
        puts $report
        fail "check_setup is not clean"
    }
    set unconstrained {}
    set other {}
    set section ""
    foreach line [split $report \n] {
        if {[regexp {^\S} $line]} {
            set section [expr {[regexp {unconstrained endpoints\.$} $line] ? "unconstrained" : "other"}]
            if {$section eq "other"} {
                lappend other $line
            }
        } elseif {$section eq "unconstrained"} {
            lappend unconstrained [string trim $line]
        } else {
            lappend other $line
        }
    }
    if {[llength $other]} {
        puts $report
        fail "check_setup is not clean"
    }
    if {[llength $unconstrained]} {
        note "$what: [llength $unconstrained] endpoints have no timing check, among them [join [lrange $unconstrained 0 5] {, }]"
    }

    # Time every port path and refuse a negative slack
    suppress_msg 1010
    note ""
    note [format "%-8s %-6s %9s  %s" Ports Check Slack "Worst path"]
    set errors 0
    foreach {direction option ports} [list inputs -from [all_inputs -no_clocks] outputs -to [all_outputs]] {
        foreach {side check} {max setup min hold} {
            set worst ""
            foreach path [find_timing_paths $option $ports -path_delay $side -group_path_count 1] {
                if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                    set worst $path
                }
            }
            if {$worst eq ""} {
                fail "no $check path through the $direction"
            }
            set slack [get_property $worst slack]
            note [format "%-8s %-6s %+9.1f  %s to %s" $direction $check $slack \
                [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
            if {$slack < 0} {
                incr errors
            }
        }
    }
    note "Slack in ps on bfm.spef at $corner, with the file's uncertainty and derates and no port driver or load."
    if {$errors} {
        fail "$errors port checks fail"
    }
    finish readback_[file rootname $what].txt
}

if {$what ni {SS TT FF}} {
    fail "READBACK must be SS, TT, FF, a netlist or a constraints file"
}
set corner $what
set lib $out/bfm_$corner.lib
note "Read-back of bfm.lef and bfm_$corner.lib at $corner"
set lib_text [read_text $lib]
set timing [dict create]
foreach line [split [read_text $out/timing_$corner.txt] \n] {
    switch -- [lindex $line 0] {
        clock {
            dict set timing [lindex $line 1] [lrange $line 2 end]
        }
        bare {
            dict set timing bare [lindex $line 1] [lrange $line 2 end]
        }
    }
}

# Hold the abstract to the database's outline, pins and straps
read_lef $tech_lef
read_lef $out/bfm.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    fail "bfm.lef holds no macro $design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set size [format "%.3f %.3f" [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
if {$size ne [format "%.3f %.3f" {*}[dict get $record outline]]} {
    fail "the LEF outline is $size um, the database's [dict get $record outline]"
}
set signals {}
set straps [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        set count 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M9"} {
                    incr count
                }
            }
        }
        dict set straps $name $count
    } else {
        dict set signals $name [string tolower [$mterm getIoType]]
    }
}
if {[dict size $signals] != [dict get $record signal_pins] || [lsort -stride 2 $straps] ne [lsort -stride 2 $supplies]} {
    fail "the LEF has [dict size $signals] signal pins and supply straps {$straps}, the database [dict get $record signal_pins] and {$supplies}"
}
note [format "bfm.lef: %s x %s um, %d signal pins, supply pins on M9: %s" {*}$size [dict size $signals] $straps]

# Instantiate the model with every signal pin on a port of the same name
set buses [dict create]
foreach name [lsort -dictionary [dict keys $signals]] {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
    } else {
        dict set buses $name {}
    }
}
set declarations {}
set connections {}
dict for {base bits} $buses {
    set direction [dict get $signals [expr {[llength $bits] ? "$base\[[lindex $bits 0]\]" : $base}]]
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend declarations "  $direction $range$base;"
    lappend connections ".$base\($base\)"
}
set wrapper $out/readback_$corner.v
set channel [open $wrapper w]
puts $channel "module bfm_readback ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $design u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_liberty $lib
if {[get_lib_cells -quiet bfm_$corner/$design] eq ""} {
    fail "$lib holds no cell bfm_$corner/$design"
}
read_verilog $wrapper
link_design bfm_readback
file delete $wrapper
set mismatched 0
dict for {name direction} $signals {
    set pin [get_pins -quiet u_block/$name]
    if {$pin eq "" || [get_property $pin direction] ne $direction} {
        incr mismatched
    }
}
if {$mismatched} {
    fail "$mismatched LEF pins have no Liberty port of the same direction"
}
note "bfm_$corner.lib: every LEF signal pin is a port of the same direction"

# Take the clocks, load and budgets that the block was closed against
set sdc_text [read_text $sdc]
set periods [dict create]
foreach {- name period port} [regexp -all -inline -line {^create_clock -name (\S+) -period (\S+) \[get_ports (\S+)\]} $sdc_text] {
    dict set periods $name $period
}
if {![regexp -line {^set_clock_uncertainty -setup (\S+)} $sdc_text -> setup_uncertainty]
    || ![regexp -line {^set_clock_uncertainty -hold (\S+)} $sdc_text -> hold_uncertainty]
    || ![regexp -line {^set_load (\S+) \[all_outputs\]} $sdc_text -> load]} {
    fail "$sdc gives no uncertainty or output load"
}
set references [dict create]
foreach {- variable clock} [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]} $sdc_text] {
    dict set references $variable $clock
}
set groups {mac pc reg}
set budgets [dict create]
foreach {- kind variable side value group} [regexp -all -inline -line \
        {^set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (\S+) \$(mac|pc|reg)_(?:inputs|outputs)} $sdc_text] {
    dict set budgets $group $kind $side $value
    dict set budgets $group clock [dict get $references $variable]
}
foreach group $groups {
    foreach key {{input max} {input min} {output max} clock} {
        if {![dict exists $budgets $group {*}$key]} {
            fail "$sdc gives no $key budget for the $group ports"
        }
    }
}

foreach {name period} $periods {
    create_clock -name $name -period $period [get_ports $name]
}
set_input_transition 0 [all_inputs]
set_load $load [all_outputs]

# Collect every arc of the model, worst over edges, in ps
set arcs [dict create]
set combinational 0
foreach edge [concat {*}[get_timing_edges -of_objects [get_cells u_block]]] {
    set from [string range [get_full_name [$edge from_pin]] 8 end]
    set to [string range [get_full_name [$edge to_pin]] 8 end]
    set role [$edge role]
    set worst -inf
    foreach arc [$edge timing_arcs] {
        foreach value [$edge arc_delays $arc] {
            set worst [expr {max($worst, 1e12 * $value)}]
        }
    }
    switch -- $role {
        setup - hold {
            dict set arcs $role $to [list $from $worst]
        }
        "Reg Clk to Q" {
            dict set arcs output $to [list $from $worst]
        }
        combinational {
            incr combinational
        }
    }
}
note "bfm_$corner.lib: [dict size [dict get $arcs setup]] setup, [dict size [dict get $arcs hold]] hold and [dict size [dict get $arcs output]] clock-to-output arcs, $combinational combinational"

# Compare the model's clock tree with the arrivals on the database
note ""
note [format "%-9s %8s %9s %8s %11s %11s" Clock "Mean" "Earliest" "Latest" "Model min" "Model max"]
set errors 0
foreach clock [dict keys $periods] {
    if {![regexp "pin\\(\"$clock\"\\) \\{(.*?)\n    \\}" $lib_text -> body]} {
        fail "$lib has no pin $clock"
    }
    set model [dict create]
    foreach {- side value} [regexp -all -inline {timing_sense : positive_unate;\s*timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)} $body] {
        dict set model $side $value
    }
    if {![dict exists $model max] || ![dict exists $model min]} {
        fail "$lib gives $clock no clock tree path"
    }
    array set measured [dict get $timing $clock]
    array set bare [dict get $timing bare $clock]
    note [format "%-9s %8.1f %9.1f %8.1f %11.1f %11.1f" $clock $measured(mean) $measured(earliest) $measured(latest) \
        [dict get $model min] [dict get $model max]]
    if {abs([dict get $model max] - $bare(latest)) > 1.0 || abs([dict get $model min] - $bare(early)) > 1.0} {
        note [format "  ERROR the model's clock tree spans %.1f to %.1f ps, the database without derates %.1f to %.1f ps" \
            [dict get $model min] [dict get $model max] $bare(early) $bare(latest)]
        incr errors
    }
}
note "Mean, earliest and latest arrival at the registers and SRAM clock pins, with derates, from the database and its parasitics (ps)."

# Hold each port group to its budgets
proc worst {kind group} {
    set found {}
    dict for {port entry} [dict get $::arcs $kind] {
        if {[string match ${group}_* $port] && ($found eq "" || [lindex $entry 1] > [lindex $found 2])} {
            set found [list $port {*}$entry]
        }
    }
    return $found
}
proc count {kind group} {
    return [llength [lsearch -all -glob [dict keys [dict get $::arcs $kind]] ${group}_*]]
}
note ""
note [format "%-6s %-7s %-28s %9s %9s %8s" Group Arc "Worst port" "Model" "Allowed" Margin]
foreach group $groups {
    set clock [dict get $budgets $group clock]
    set period [dict get $periods $clock]
    set mean [dict get $timing $clock mean]
    set inputs [llength [lsearch -all -glob [dict keys [dict filter $signals value input]] ${group}_*]]
    set outputs [llength [lsearch -all -glob [dict keys [dict filter $signals value output]] ${group}_*]]
    foreach kind {setup hold output} {
        set entry [worst $kind $group]
        if {$entry eq ""} {
            fail "no $kind arc for the $group ports"
        }
        lassign $entry port from value
        if {$from ne $clock} {
            fail "$port is timed against $from, its budget against $clock"
        }
        # The SoC drives an input until the budget past the mean arrival and changes it from the
        # minimum budget on, and it needs an output the budget before the next edge.
        switch -- $kind {
            setup {
                set allowed [expr {$period - $setup_uncertainty - $mean - [dict get $budgets $group input max]}]
            }
            hold {
                set allowed [expr {$mean + [dict get $budgets $group input min] - $hold_uncertainty}]
            }
            output {
                set allowed [expr {$period + $mean - $setup_uncertainty - [dict get $budgets $group output max]}]
            }
        }
        set margin [expr {$allowed - $value}]
        set total [expr {$kind eq "output" ? $outputs : $inputs}]
        note [format "%-6s %-7s %-28s %9.1f %9.1f %+8.1f   %d of %d ports" $group $kind $port $value $allowed $margin [count $kind $group] $total]
        if {$margin < 0} {
            incr errors
        }
    }
}
note "Allowed: the worst arc that still leaves the SoC its budget, from the clock's period, uncertainty and mean arrival."
note "Clock-to-output at $load fF. The model gives the late clock-to-output only."
if {$errors} {
    fail "$errors figures disagree"
}
finish readback_$corner.txt
