# Macros and units for the routed layout picture

foreach name {PICTURE_ODB PICTURE_FLOORPLAN} {
    if {![info exists ::env($name)]} {
        puts "picture: ERROR $name is not set"
        exit 1
    }
}
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_FLOORPLAN) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"

# Write each macro's box and the centre of every cell that keeps a unit's name
set macros 0
set named 0
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        puts $out "macro $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        incr macros
    } elseif {[regexp {^(g_engine\[\d+\]\.u_\w+|u_\w+)\.} $name -> unit]} {
        puts $out "cell $unit [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
        incr named
    }
}
close $out
puts "picture: $macros macros and $named cells with a unit's name in $::env(PICTURE_FLOORPLAN)"
