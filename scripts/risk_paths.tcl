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

# Endpoints of each risk named in the requirements
set groups {
    "precoder three-bank read mux" {pc_rsp_data*_reg/D}
    "change total accumulate loop" {commit_total*_reg/D}
    "engine multipliers" {g_engine*.u_givens.g_lane*.u_lane.*_reg/D}
}
puts [format "%-32s %9s %10s  %s" group endpoints "slack ps" "worst endpoint"]
dict for {label pattern} $groups {
    set pins [get_pins $pattern]
    if {![llength $pins]} {
        fail "no endpoint matches $pattern"
    }
    set worst inf
    set worst_pin ""
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
    }
    if {$worst_pin eq ""} {
        fail "$label has no timed endpoint"
    }
    puts [format "%-32s %9d %10.1f  %s" $label [llength $pins] $worst $worst_pin]
}
report_checks -path_delay max -to [get_pins {pc_rsp_data*_reg/D}] -digits 1
report_checks -path_delay max -to [get_pins {commit_total*_reg/D}] -digits 1
report_checks -path_delay max -to [get_pins {g_engine*.u_givens.g_lane*.u_lane.*_reg/D}] -digits 1
puts "RISK PATHS DONE"
