# Global placement

source flow/common.tcl
set stage_dir [expr {[info exists ::env(STAGE_DIR)] ? $::env(STAGE_DIR) : $build}]
set timing_driven [expr {[info exists ::env(GPL_TIMING_DRIVEN)] ? $::env(GPL_TIMING_DRIVEN) : 1}]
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

# Take out the buffers that the mapper put in for fan-out on its own load model (8,966 BUFx2,
# 654 um2 in release 1.0's netlist). Placement repair buffers again where the placed wires
# need it; in 1.0 it added 1,142 more on top of the mapper's.
# Buffers at ports stay: a constant output would otherwise share one tie net with the others.
set mapper_buffers {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set at_port 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} {
            set at_port 1
        }
    }
    if {!$at_port} {
        lappend mapper_buffers $inst
    }
}
if {![llength $mapper_buffers]} {
    stop "no mapper buffers found"
}
report_design_area
set kept [expr {[llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] BUF*]] - [llength $mapper_buffers]}]
remove_buffers {*}[lmap inst $mapper_buffers {get_cells [$inst getName]}]
report_design_area
set left [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] BUF*]]
if {$left != $kept} {
    stop "$left buffers left after removal, expected the $kept at ports"
}
puts "gpl: [llength $mapper_buffers] mapper buffers removed, $kept at ports kept"

# Timing-driven global placement. Each timing iteration rebuffers the whole netlist on a copy
# (about 15 minutes here) and throws it away, so CI places without them.
set_wire_rc -clock -layer M5
if {$timing_driven} {
    global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.60 -pad_left 1 -pad_right 1
} else {
    global_placement -density 0.60 -pad_left 1 -pad_right 1
}
check_macros
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_design_area
write_db $stage_dir/gpl.odb
puts "wrote $stage_dir/gpl.odb"
