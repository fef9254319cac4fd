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
