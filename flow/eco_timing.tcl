# Timing round on the fixed ECO's routed database, against its own extraction
#
# The ECO (flow/eco.tcl) repairs against the routed parasitics, but the nets that it adds
# have none until they are routed, and the fix stage (flow/eco_fix.tcl) moves clock buffers
# without a timing repair after them. In the release 1.1 run the sign-off then read setup
# +4.8 ps at SS, where the ECO's slew buffer load_slew14573 on the core reset's fan-out drove
# clone14494 over 60 um of a 61-load net (78 ps of wire), and hold +3.8 ps at FF, where the
# moved clock buffer of the cmp_new registers made their clock earlier. This stage reads the
# fixed database (timing/eco.odb, a copy of fix/eco.odb) with the extraction that
# flow/eco_fix_check.tcl made of it (timing/fix/eco.spef), and
#   - puts a buffer beside the driver of each net with a pin over its slew limit, and moves
#     the clock buffers that the check listed, as the fix stage does;
#   - repairs setup with cells of the same footprint, gives a late load on a long net of many
#     loads a driver of its own, and repairs hold with the delay cells, each to its margin.
# Only the new and moved cells move in legalisation, the wiring of every changed net is taken
# out, and flow/eco_route.sh routes them from timing/eco_repaired.odb into timing/eco.odb.

source flow/common.tcl
source flow/eco_common.tcl
set eco_prefix eco_timing

# A delay cell on a path under the setup margin whose output slew is over the limit at the
# slow corner gets a buffer beside it, driving all of its loads, so that the long wire is
# driven by the buffer and the delay cell drives one input. The delay cells are the kit's
# weakest drivers: in the second release run of 1.1 the ECO's hold repair put hold24520, an
# HB4xp67, on a net of 41.5 um, and the routed path from cmp_new[65]_reg into
# u_change_monitor.magnitude[68]_reg read -123.8 ps at SS, 275.9 ps of it in that cell.
# Returns the number of buffers.
proc buffer_slow_delay_cells {margin slew_limit buffer_cell name_prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set slow {}
    foreach inst [$block getInsts] {
        if {![string match HB* [[$inst getMaster] getName]]} {
            continue
        }
        set out [$inst findITerm Y]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [$inst getName]/Y]
        set slack [get_property $pin slack_max]
        set slew [get_property $pin slew_max]
        if {$slack < $margin && $slew > $slew_limit} {
            lappend slow [list $inst [get_nets -of_objects $pin] $slack $slew]
        }
    }
    set index 0
    foreach item $slow {
        lassign $item inst sta_net slack slew
        lassign [$inst getLocation] x y
        incr index
        insert_buffer -buffer_cell $buffer_cell -net $sta_net \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name_prefix$index -net_name $name_prefix${index}_net
        puts [format "%s: %s at %.1f ps of setup slack and %.1f ps of slew; %s beside it" \
            $::eco_prefix [$inst getName] $slack $slew $buffer_cell]
    }
    puts "$::eco_prefix: $index delay cells given a buffer"
    return $index
}

set stage_dir [expr {[info exists ::env(STAGE_DIR)] ? $::env(STAGE_DIR) : "$build/timing"}]
# Margins above the release's targets: setup and hold no less than release 1.0's +12.7 ps
# and +9.8 ps
set setup_margin 20
set hold_margin 12

read_routed_stage $stage_dir/eco.odb $stage_dir/fix/eco.spef
report_state "before repair"

set signatures [routed_net_signatures]
set fixed [placed_insts]

global_route -start_incremental
buffer_slew_violators BUFx6f_ASAP7_75t_R eco_timing_slew
foreach inst [move_clock_buffers $stage_dir/fix/clock_drivers.txt] {
    set fixed [lsearch -all -inline -not -exact $fixed $inst]
}
buffer_slow_delay_cells $setup_margin 100.0 BUFx6f_ASAP7_75t_L eco_timing_delay
report_state "after the delay cells' buffers"
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_pin_swap \
    -match_cell_footprint
split_late_loads $setup_margin eco_timing_split
repair_hold $hold_margin
report_state "after repair"

legalize_changes $fixed
puts "eco_timing: wiring of [take_out_changed_wiring $signatures] changed nets taken out"
global_route -end_incremental
write_db $stage_dir/eco_repaired.odb
puts "wrote $stage_dir/eco_repaired.odb"
