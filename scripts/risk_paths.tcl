# Setup slack of the named risk paths

source flow/common.tcl
set odb [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "$build/final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build/final.spef"}]
set sdc constraints/func.sdc

proc fail {message} {
    puts "RISK PATHS FAIL $message"
    exit 1
}

# Read the routed database at the slow corner
foreach file [list $odb $spef $sdc] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
read_db $odb
read_libraries SS
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
set_propagated_clock [all_clocks]

# Paths of each risk named in the requirements: the store's three banks read through the
# bank mux into the precoder's read register, the change total's one-cycle accumulate loop,
# and the engines' multiply lanes
set groups [list \
    "precoder three-bank read mux" [list -through [get_pins -hierarchical */rd_out*]] \
    "change total accumulate loop" [list -from [get_pins {commit_total*_reg/CLK}] -to [get_pins {commit_total*_reg/D}]] \
    "engine multipliers" [list -to [get_pins {g_engine*.u_givens.g_lane*.u_lane.*_reg/D}]]]
puts [format "%-32s %10s  %s" group "slack ps" "worst path"]
foreach {label spec} $groups {
    if {[llength [lindex $spec 1]] == 0 || [llength [lindex $spec end]] == 0} {
        fail "$label matches no pin"
    }
    set paths [find_timing_paths -path_delay max {*}$spec -group_path_count 1]
    if {![llength $paths]} {
        fail "$label has no timed path"
    }
    set path [lindex $paths 0]
    puts [format "%-32s %10.1f  %s to %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay max {*}$spec -digits 1
}
puts "RISK PATHS DONE"
