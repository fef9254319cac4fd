# ECO on the routed database

# Electrical, setup and hold repair against the extracted parasitics at both corners, then
# incremental global and detailed routing of what changed. The parasitics come from
# flow/route_spef.tcl, run in a session of its own: extraction drops the router's patches from
# the database it runs on, and a trial that extracted here stood at 796,753 markers halfway
# through its first detailed-route pass.

source flow/common.tcl
source flow/eco_common.tcl
set eco_prefix eco
set stage_dir [expr {[info exists ::env(STAGE_DIR)] ? $::env(STAGE_DIR) : $build}]
set hold_margin 10
set setup_margin 15
set slew_margin 10

# Parasitics of this routing from flow/route_spef.tcl
read_routed_stage $stage_dir/route.odb $stage_dir/route.spef

report_state "before repair"

# Pins and places of every routed net, so that the nets that the repair touches or whose
# cells move can be found and routed again (flow/eco_common.tcl)
set signatures [routed_net_signatures]

# Only new and resized cells may move in legalisation
set fixed [placed_insts]

global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
# Setup repair only swaps cells for others of the same footprint. A gate clone that the
# repair placed on estimated wires (clone2952, an AND5x1 in the core reset's fan-out) took
# 142 ps once routed, and the closure run's first final extraction stood at -44.7 ps at SS.
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffering -skip_pin_swap \
    -match_cell_footprint
split_late_loads $setup_margin eco_split
repair_hold $hold_margin
report_state "after repair"

legalize_changes $fixed

# A changed net keeps no old wire: its wiring is taken out and routed again
puts "eco: wiring of [take_out_changed_wiring $signatures] changed nets taken out"
global_route -end_incremental

# The changes are routed in sessions of their own by flow/eco_route.sh, which writes eco.odb.
write_db $stage_dir/eco_repaired.odb
puts "wrote $stage_dir/eco_repaired.odb"
