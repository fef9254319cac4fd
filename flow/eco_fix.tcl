# Fixes on the ECO's routed database, against its own extraction (flow/eco_fix_check.tcl)
#
# The ECO repairs against the routed parasitics, but the nets that it adds have none until
# they are routed. In the release 1.1 run the sign-off then found one hold buffer of the ECO
# (hold14608, an HB4xp67 on the address of bank 0's three macros) at 384.5 ps of slew at SS,
# and 14 registers behind one clock buffer over the typical corner's clock slew limit. This
# stage reads the routed ECO's extraction and
#   - puts a BUFx6f beside the driver of each net with a pin over its slew limit at either
#     corner, driving all of that net's loads;
#   - moves each clock buffer that eco_fix_check.tcl listed to the middle of its sinks, so
#     that the long wire is on its input, which carries one load.
# Only the new and moved cells move in legalisation, the wiring of every changed net is taken
# out, and flow/eco_route.sh routes them from fix/eco_repaired.odb into fix/eco.odb.

source flow/common.tcl
source flow/eco_common.tcl
set eco_prefix eco_fix
set stage_dir [expr {[info exists ::env(STAGE_DIR)] ? $::env(STAGE_DIR) : $build}]
set fix_dir $stage_dir/fix

read_routed_stage $stage_dir/eco.odb $fix_dir/eco.spef
set list_file $fix_dir/clock_drivers.txt
if {![file readable $list_file]} {
    stop "missing $list_file"
}
puts "eco_fix: before"
report_corners

set signatures [routed_net_signatures]
set fixed [placed_insts]

global_route -start_incremental

# Slew: the pins over their limit, read from the checker's report
buffer_slew_violators BUFx6f_ASAP7_75t_R eco_fix_slew

# Clock buffers over the typical corner's clock slew limit move to the middle of their sinks,
# or give their registers a leaf buffer
foreach inst [move_clock_buffers $list_file] {
    set fixed [lsearch -all -inline -not -exact $fixed $inst]
}

legalize_changes $fixed
puts "eco_fix: wiring of [take_out_changed_wiring $signatures] changed nets taken out"
global_route -end_incremental
write_db $fix_dir/eco_repaired.odb
puts "wrote $fix_dir/eco_repaired.odb"
