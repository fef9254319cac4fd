# Fill and final views

source flow/common.tcl
set stage_dir [expr {[info exists ::env(STAGE_DIR)] ? $::env(STAGE_DIR) : $build}]
read_db $stage_dir/eco_timing.odb
set block [ord::get_db_block]

# Fill every row after routing. Decap cells carry M1 that can clash with the wires, so
# only plain fillers are used, in each flavour so that every gap matches its neighbours' implant.
set fillers {}
foreach tag {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

# Refuse a row with an empty site
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
if {$cell_area != $row_area} {
    stop [format "rows are %.4f%% filled" [expr {100 * $cell_area / $row_area}]]
}
puts "finish: every row site is filled"
check_supplies

# Views written before any extraction, which would drop the router's patches
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $stage_dir/final.v
puts "wrote $stage_dir/final.odb, final.def and final.v"

# Timing on the extracted layout at both corners
read_corners
set ::clock_tree_built 1
read_constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/final.spef
}
set report $stage_dir/final_report.txt
utl::teeFileBegin $report
report_corners
report_design_area
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -scenes fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd
