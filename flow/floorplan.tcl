# Floorplan

source flow/common.tcl

# Read the netlist
read_lef $tech_lef
foreach lef [concat [cell_lefs $place_vts] $macro_lefs] {
    read_lef $lef
}
read_libraries SS
read_verilog $::env(SYNTH_NETLIST)
link_design $design
set_dont_use $dont_use
read_constraints
check_constraints

# Measure the synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size a 3:2 die for the starting utilization of the core. The die adds the margin on every
# side, so its height h solves (aspect h - 2 margin)(h - 2 margin) = core area; the core then
# takes whole rows of 0.27 um and whole sites of 0.054 um. The outline is held from the RTL
# frozen for release 1.0, so it is sized from that netlist's cell area, not this one's.
set site_width 0.054
set row_height 0.270
set core_target [expr {($frozen_cell_area + $macro_area) / $utilization}]
set margins [expr {2 * $core_margin}]
set b [expr {$margins * ($aspect + 1)}]
set c [expr {$margins * $margins - $core_target}]
set die_height [expr {($b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
set core_height [expr {round(($die_height - $margins) / $row_height) * $row_height}]
set die_height [expr {$core_height + $margins}]
set core_width [expr {round(($aspect * $die_height - $margins) / $site_width) * $site_width}]
set die_width [expr {$core_width + $margins}]
puts [format "area: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "core: %.3f x %.3f um, die %.3f x %.3f um (%.4f:1, %.1f um2), utilization %.2f%%" \
    $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] \
    [expr {$die_width * $die_height}] [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Sort the store macros into banks and slices
set store {}
set buffer {}
foreach inst [macro_insts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend buffer $inst
        continue
    }
    if {[regexp {bank\D*(\d+).*slice\D*(\d+)} $name -> bank slice]} {
    } elseif {[regexp {slice\D*(\d+).*bank\D*(\d+)} $name -> slice bank]} {
    } else {
        stop "store macro $name names no bank and slice"
    }
    lappend store [list $slice $bank $name]
}
if {[llength $store] != 9 || [llength $buffer] != 1} {
    stop "expected nine store macros and one report buffer, found [llength $store] and [llength $buffer]"
}
set store [lsort -integer -index 0 [lsort -integer -index 1 $store]]

# Gap between stacked store macros. Each macro's M4 obstruction reaches its edges, and its
# lowest and highest M4 shapes (supply stripes and pins) stand a little inside them; the
# obstruction counts as wide metal, so M4 wants its wide spacing between the obstruction of
# one macro and the shapes of the next. Abutted, the pins 0.048 um above the edge broke it.
set macro_width 16.72
set macro_height 42.0
set grid_x 0.432
set grid_y 0.048
set store_master [[ord::get_db] findMaster fakeram_256x64]
set m4 [[ord::get_db_tech] findLayer M4]
set edge_offset inf
foreach mterm [$store_master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] eq "M4"} {
                set edge_offset [expr {min($edge_offset, [$shape yMin], [$store_master getHeight] - [$shape yMax])}]
            }
        }
    }
}
set wide_spacing [$m4 getSpacing [$store_master getWidth] 0]
set stack_gap [expr {ceil(double($wide_spacing - $edge_offset) / $dbu / $grid_y) * $grid_y}]
puts [format "store: M4 wide spacing %.3f um, shapes %.3f um inside the edge, gap %.3f um" \
    [expr {double($wide_spacing) / $dbu}] [expr {double($edge_offset) / $dbu}] $stack_gap]

# Stack three high when the core is tall enough, else two
set stack [expr {$core_height >= 3 * $macro_height + 2 * $stack_gap ? 3 : 2}]
set columns [expr {(9 + $stack - 1) / $stack}]
puts "store: $columns columns of at most $stack, mirrored pairs sharing a channel"

# Columns from the east edge: pairs face each other across a channel, and an odd
# column stands back to back with the pair east of it and faces the logic.
set core_x1 [expr {$core_margin + $core_width}]
set core_y0 $core_margin
set x1 $core_x1
set column_x {}
set column_orient {}
for {set column 0} {$column < $columns} {incr column} {
    if {$column % 2 == 0} {
        set x [expr {$x1 - $macro_width}]
        set orient R0
        set x1 [expr {$x - $channel}]
    } else {
        set x [expr {$x1 - $macro_width}]
        set orient MY
        set x1 $x
    }
    set x [expr {floor($x / $grid_x) * $grid_x}]
    set x1 [expr {min($x1, ($column % 2 == 0) ? $x - $channel : $x)}]
    lappend column_x $x
    lappend column_orient $orient
}
set store_x0 [lindex $column_x end]

# Fill the columns slice by slice from the east, from the south edge up
set index 0
set placements {}
foreach entry $store {
    lassign $entry slice bank name
    set column [expr {$columns - 1 - $index / $stack}]
    set level [expr {$index % $stack}]
    set x [lindex $column_x $column]
    set y [expr {ceil(($core_y0 + $level * ($macro_height + $stack_gap)) / $grid_y) * $grid_y}]
    set orient [lindex $column_orient $column]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    lappend placements [format "%-48s slice %d bank %d  x %8.3f y %8.3f %s" $name $slice $bank $x $y $orient]
    incr index
}

# Report buffer at the north, west of the store by at least a channel
set buffer_name [[lindex $buffer 0] getName]
set buffer_width 8.36
set buffer_height 33.6
set buffer_x [expr {$core_margin + $core_width / 2 - $buffer_width / 2}]
set store_top [expr {$core_y0 + $stack * ($macro_height + $stack_gap)}]
set buffer_y [expr {floor(($core_margin + $core_height - $buffer_height) / $grid_y) * $grid_y}]
if {$buffer_y < $store_top + $channel} {
    set buffer_x [expr {min($buffer_x, $store_x0 - $channel - $buffer_width)}]
}

# Move the buffer west until a VDD and a VSS strap both cross it. The M9 straps alternate
# between the nets every half pitch, centred from a quarter pitch past the die's west edge,
# and the buffer is narrower than one net's pitch, so centred on the pins it missed VDD.
set half_pitch [expr {$strap_pitch / 2}]
set pair_slack [expr {$buffer_width - $half_pitch - $strap_width}]
set first_strap [expr {$strap_pitch / 4}]
set pair [expr {floor(($buffer_x + $strap_width / 2 + $pair_slack / 2 - $first_strap) / $half_pitch)}]
set buffer_x [expr {$first_strap + $pair * $half_pitch - $strap_width / 2 - $pair_slack / 2}]
set buffer_x [expr {floor($buffer_x / $grid_x) * $grid_x}]
place_macro -macro_name $buffer_name -location [list $buffer_x $buffer_y] -orientation R0
lappend placements [format "%-48s report buffer     x %8.3f y %8.3f R0" $buffer_name $buffer_x $buffer_y]
puts [join $placements "\n"]
foreach inst [macro_insts] {
    $inst setPlacementStatus FIRM
}
check_macros

# Rows around the macros, taps, no short rows
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo -halo_width_y $halo -row_min_width $row_min

# Pins by interface and edge
set rx_center [expr {$buffer_x + $buffer_width / 2}]
set rx_half [expr {0.12 * $die_width}]
set rx_lo [expr {$rx_center - $rx_half}]
set rx_hi [expr {$rx_center + $rx_half}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" $rx_lo $rx_hi] \
    -pin_names [get_ports {mac_rx_*}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {0.04 * $die_width}] [expr {min(0.48 * $die_width, $rx_lo - 2)}]] \
    -pin_names [get_ports {mac_desc_*}]
set_io_pin_constraint -region [format "right:%.3f-%.3f" $core_margin [expr {$die_height - $core_margin}]] \
    -pin_names [get_ports {pc_*}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {0.3 * $die_width}] [expr {0.7 * $die_width}]] \
    -pin_names [get_ports {reg_* clk_reg rst_reg_n}]
set_io_pin_constraint -region "bottom:0.5-3.0" -pin_names [get_ports clk_core]
set_io_pin_constraint -region "left:0.5-6.0" -pin_names [get_ports rst_core_n]
set_io_pin_constraint -region [format "left:%.3f-%.3f" 10.0 [expr {0.5 * $die_height}]] \
    -pin_names [get_ports {scan_* test_mode}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 0.5 -min_distance 0.096

# Record the outline for the checks
set settings [open $build/floorplan.env w]
puts $settings "utilization $utilization"
puts $settings "cell_area $cell_area"
puts $settings "macro_area $macro_area"
puts $settings "stack $stack"
puts $settings "channel $channel"
puts $settings "halo $halo"
puts $settings "stack_gap $stack_gap"
puts $settings "aspect $aspect"
close $settings

write_stage floorplan
