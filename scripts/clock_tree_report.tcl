# Clock tree report

source flow/settings.tcl
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/final.odb"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 350.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 80.0}]
set rules $platform/rcx_patterns.rules
set clock clk_core

proc fail {message} {
    puts "CLOCK TREE FAIL $message"
    exit 1
}

# Refuse missing inputs
if {$corner ni {SS FF}} {
    fail "corner $corner is neither SS nor FF"
}
set libs [concat [cell_libs $corner $place_vts] $macro_libs]
foreach file [concat [list $odb $sdc $rules] $libs] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
if {$spef ne "" && ![file readable $spef]} {
    fail "missing input $spef"
}
puts "clock tree: $odb at $corner with $sdc"

# Load one corner
read_db $odb
source $platform/liberty_suppressions.tcl
foreach lib $libs {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl

# Parasitics: a SPEF if given, else extracted from the routing
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$spef ne ""} {
    read_spef $spef
    puts "clock tree: parasitics from $spef"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    set spef [file join [file dirname $odb] clock_tree_$corner.spef]
    write_spef $spef
    read_spef $spef
    puts "clock tree: parasitics extracted with $rules into $spef"
} elseif {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)} {
    # For trials before routing only: the limit is judged on a routed, extracted database
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "clock tree: parasitics estimated from placement, clock wires on M5 (a trial figure, not the limit's)"
} else {
    fail "$odb has no routing and no SPEF was given"
}
set_propagated_clock [all_clocks]

# Sinks: the clock's registers and every SRAM clock pin
set sinks {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
set sram_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            dict set sinks [get_full_name $pin] $pin
            incr sram_pins
        }
    }
}
if {$sram_pins != 11} {
    fail "found $sram_pins SRAM clock pins, expected 11"
}

# Latest rising arrival at each sink
set latest -inf
set earliest inf
set count 0
foreach {name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        fail "$name has no clock arrival"
    }
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin $name
    }
    if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin $name
    }
    incr count
}
set skew [expr {$latest - $earliest}]
puts [format "clock tree: %d sinks on %s (%d SRAM clock pins)" $count $clock $sram_pins]
puts [format "clock tree: earliest %.1f ps at %s" $earliest $earliest_pin]
puts [format "clock tree: latest %.1f ps at %s" $latest $latest_pin]

set verdict PASS
if {$latest > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
}
puts [format "CLOCK TREE %s %s: insertion %.1f ps (limit %.1f), skew %.1f ps (limit %.1f)" \
    $verdict $corner $latest $insertion_limit $skew $skew_limit]
if {$verdict ne "PASS"} {
    exit 1
}
