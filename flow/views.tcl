# Hand-off views of the routed block: an abstract LEF, and a Liberty timing model for one
# corner per session. With both corners loaded, the fast model would take the slow corner's
# clock-to-output and hide hold misses at the top.

source flow/common.tcl
set corner $::env(VIEW_CORNER)
if {$corner ni {SS FF}} {
    stop "VIEW_CORNER must be SS or FF, not $corner"
}
set spef $build/final.spef
foreach file [list $build/final.odb $spef] {
    if {![file readable $file]} {
        stop "missing $file"
    }
}
read_db $build/final.odb
source $platform/liberty_suppressions.tcl
foreach lib [concat [cell_libs $corner $place_vts] $macro_libs] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_constraints
# The model's arcs start at the ports themselves: the SoC's own driver is counted at the
# top, so the port driver of the block's constraints is replaced by a sharp edge here.
set_input_transition 0 [all_inputs]
read_spef $spef
set_propagated_clock [all_clocks]

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/bfm.lef
    puts "wrote $build/bfm.lef"
}
write_timing_model -library_name bfm_$corner $build/bfm_$corner.lib
puts "wrote $build/bfm_$corner.lib"
