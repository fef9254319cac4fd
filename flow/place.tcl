# Placement

source flow/common.tcl
read_stage $build/pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Swap flops for their scan twins
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    stop "no scan_en net to drive the scan enables"
}
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set location [$inst getLocation]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    $inst setLocation {*}$location
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    # Hold each flop in capture until the chains are stitched; SI takes the flop's own output
    # so that it loads QN as a chain will.
    [$inst findITerm SE] connect $scan_enable
    if {[dict get $nets QN] ne "NULL"} {
        [$inst findITerm SI] connect [dict get $nets QN]
    }
    incr swapped
}
puts "scan: $swapped flops swapped to SDFH"
global_connect

# Constraints hold for the new netlist
check_constraints

# Timing-driven global placement
set_wire_rc -clock -layer M5
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
estimate_parasitics -placement

# A buffer at every switching port, as the sign-off's electrical check asks. The tool leaves
# out the clocks, the case-analysed scan enable and test mode, and ports without loads; the
# clock tree stage buffers the clocks and scan stitching the scan ports.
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
