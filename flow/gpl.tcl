# Global placement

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

# Global placement without timing iterations. Each of the two timing iterations rebuffered
# the whole netlist on a copy, 15,000 of 49,000 pins in ten minutes, while the placement's
# own repair follows anyway.
set_wire_rc -clock -layer M5
global_placement -density 0.60 -pad_left 1 -pad_right 1
check_macros
estimate_parasitics -placement
report_worst_slack -max -digits 1
write_stage gpl
