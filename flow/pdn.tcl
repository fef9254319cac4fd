# Power grid

source flow/common.tcl
read_stage $build/floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails, M9 straps as block pins, and an M8 and M9 ring in the core margin
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_ring -grid core -layers {M8 M9} -widths $strap_width -spacings $ring_spacing \
    -core_offsets $ring_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset [expr {$strap_pitch / 4}] -extend_to_core_ring

# Rails stack straight up to every M9 strap that crosses them. M8 runs only in the ring,
# because an M8 strap over the rows would block the stacks of every rail under it. The cut
# pitch keeps the stacked V6 and V8 cuts apart as the rule deck wants. Each stack is held to
# two cut columns, because stacks as wide as the strap walled off the signal tracks on M3 to
# M7 under every strap and the detailed router could not converge.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $strap_cut_pitch -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $strap_cut_pitch

# Macro stripes on M4 stack up to the M9 straps over them, held to the same two cut columns
# and cut pitch as the rails' stacks. Without the limit the stacks took eight columns, whose
# M7 landing pads (0.83 um) broke the deck's M7 maximum width of 0.64 um.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macros \
    -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $strap_cut_pitch -max_columns 2

pdngen
check_supplies

# Refuse supply shapes on M7 wider than the deck allows
set wide [wide_supply_shapes M7 $max_width_m7]
puts "pdn: $wide supply shapes on M7 wider than $max_width_m7 um"
if {$wide} {
    stop "$wide supply shapes on M7 are wider than $max_width_m7 um"
}
write_stage pdn
