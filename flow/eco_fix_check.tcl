# Checks on the ECO's routed database for the fix stage (flow/eco_fix.tcl), in a session of
# its own: extraction drops the router's patches from the database it runs on, and this
# session writes no database.
#
# Extracts the parasitics of eco.odb into fix/eco.spef for the fix session, and lists the
# clock buffers whose register clock pins see more than the clock slew limit at the typical
# corner. The sign-off holds clock pins to 60 ps there (an ASAP7 block), a corner that the
# flow's two-corner repair does not read: in the release 1.1 run, clkbuf_4_12_0 of the store's
# write-word gate stood about 50 um from its 15 registers, and 14 of them saw up to 63.7 ps.

source flow/common.tcl
set stage_dir [expr {[info exists ::env(STAGE_DIR)] ? $::env(STAGE_DIR) : $build}]
set fix_dir $stage_dir/fix
file mkdir $fix_dir
set clock_slew_limit 55.0

read_db $stage_dir/eco.odb
source $::platform/liberty_suppressions.tcl
foreach lib [concat [cell_libs TT $::place_vts] $::macro_libs] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_constraints
set_supply_rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $fix_dir/eco.spef
read_spef $fix_dir/eco.spef
puts "eco_fix: parasitics of eco.odb in $fix_dir/eco.spef"

set block [ord::get_db_block]
set drivers {}
set worst 0.0
set count 0
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || ![string is double -strict $slew]} {
        stop "no slew at [get_full_name $pin]"
    }
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $clock_slew_limit} {
        continue
    }
    incr count
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        stop "[get_full_name $pin] is not in the database"
    }
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set name [[$other getInst] getName]
            if {[lsearch -exact $drivers $name] < 0} {
                lappend drivers $name
                puts [format "eco_fix: %s drives %s at %.1f ps (typical)" $name [get_full_name $pin] $slew]
            }
        }
    }
}
set handle [open $fix_dir/clock_drivers.txt w]
puts $handle [join $drivers "\n"]
close $handle
puts [format "eco_fix: %d register clock pins over %.1f ps at typical (worst %.1f ps), %d drivers" \
    $count $clock_slew_limit $worst [llength $drivers]]
