# Placement repair and legalisation

source flow/common.tcl
read_stage $build/gpl.odb
set block [ord::get_db_block]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# A buffer at every switching port, as the sign-off's electrical check asks. The tool leaves
# out the clocks and ports without loads; the clock tree stage buffers the clocks and scan
# stitching the scan chain ports.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Electrical repair, then setup repair at the slow corner
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
global_connect
check_placement -verbose
check_macros
check_supplies
estimate_parasitics -placement
check_constraints

# Reports
set report $build/place_report.txt
set instances 0
set flops 0
set slvt 0
set logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set name [$master getName]
    incr instances
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[string match SDFH* $name]} {
        incr flops
    }
    if {![regexp {^(BUF|TIE|HB)} $name]} {
        incr logic
    }
}
set out [open $report w]
puts $out [format "worst setup slack (SS): %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "total negative slack (SS): %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out "standard cells: $instances (logic without buffers and ties: $logic, scan flops: $flops)"
puts $out [format "SLVT share: %.1f%%" [expr {100.0 * $slvt / $instances}]]
close $out
report_design_area
utl::teeFileAppendBegin $report
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
utl::teeFileEnd
source flow/image_shapes.tcl
dump_shapes $build/place_shapes.txt
write_stage place
