# Static drop at the typical corner

source flow/common.tcl
read_db [expr {[info exists ::env(PLACE_ODB)] ? $::env(PLACE_ODB) : "$build/place.odb"}]
read_libraries TT
set_dont_use $dont_use
read_constraints
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
estimate_parasitics -placement

# Cell power from default activity, and the macros at their budget
set_power_activity -input -activity 0.2
report_power
foreach inst [macro_insts] {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.004
}

# Feed each net over its M9 straps
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0.0}]
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $build/ir_$net.csv
}
