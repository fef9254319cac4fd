# SLVT share

source flow/settings.tcl
set design_file [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "$build/final.odb"}]
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 32.0}]

proc fail {message} {
    puts "SLVT SHARE FAIL $message"
    exit 1
}

# Read a database, or a netlist against the cell views
if {![file readable $design_file]} {
    fail "missing input $design_file"
}
switch -glob $design_file {
    *.odb {
        read_db $design_file
    }
    *.v {
        foreach lef [concat [list $tech_lef] [cell_lefs $place_vts] $macro_lefs] {
            if {![file readable $lef]} {
                fail "missing input $lef"
            }
            read_lef $lef
        }
        read_verilog $design_file
        link_design $design
    }
    default {
        fail "$design_file is neither a database nor a netlist"
    }
}
puts "slvt share: read $design_file"

# Count standard cells, leaving out fill, taps and end caps, which hold no logic
set block [ord::get_db_block]
set cells 0
set slvt 0
set flavours {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]]} {
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
        continue
    }
    regexp {_([A-Z]+)$} [$master getName] -> flavour
    dict incr flavours $flavour
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
if {$cells == 0} {
    fail "$design_file holds no standard cells"
}
dict for {flavour count} $flavours {
    puts [format "slvt share: %-3s %6d cells" $flavour $count]
}

set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "SLVT SHARE %s %.1f%% (%d of %d standard cells, limit %.1f%%)" $verdict $share $slvt $cells $limit]
if {$verdict ne "PASS"} {
    exit 1
}
