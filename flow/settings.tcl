# Flow settings

set design bfm
set engines [expr {[info exists ::env(ENGINES)] ? $::env(ENGINES) : 2}]
set threads 4
set platform $::env(FLOW_HOME)/platforms/asap7
set build build/flow
set lib_dir $build/lib

# Standard cell views by threshold flavour
set vt_tags {LVT L RVT R SLVT SL}
set synth_vts {LVT RVT SLVT}
set map_vts {LVT}
set place_vts {LVT RVT SLVT}
set lib_groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

proc cell_libs {corner vts} {
    set files {}
    foreach vt $vts {
        foreach {group date} $::lib_groups {
            lappend files $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib
        }
    }
    return $files
}

proc cell_lefs {vts} {
    set files {}
    foreach vt $vts {
        lappend files $::platform/lef/asap7sc7p5t_28_[dict get $::vt_tags $vt]_1x_220121a.lef
    }
    return $files
}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set macros {fakeram_256x64 fakeregfile_128x64}
set macro_lefs [lmap name $macros {string cat $platform/lef/$name.lef}]
set macro_libs [lmap name $macros {string cat $platform/lib/NLDM/$name.lib}]

# Cells kept out of mapping and repair
set dont_use {*x1p*_ASAP7* HB*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set synth_dont_use [concat $dont_use SDF*]

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set driver_cell BUFx2_ASAP7_75t_L

# Floorplan. The outline is sized from the standard cell area of the RTL frozen for release
# 1.0 (runs/rtl-freeze.rst).
set utilization 0.53
set frozen_cell_area 7236.8
set aspect 1.5
set core_margin 5.4
set halo 1.08
set channel 16.2
set row_min 14.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Detailed routing on its own fixed thread count, so that its result repeats. The second
# pass reached its last markers in the 7th iteration and then ran to the 64th unchanged.
set route_threads 8
set route_iterations 16

# Signal and supply layers
set min_layer M2
set max_layer M7
set supply_layers {M8 M9}

# Power grid straps, in um
set strap_width 1.6
set strap_pitch 10.8
set strap_cut_pitch 0.114
set ring_spacing 0.54
set ring_offset 1.08
# Widest M7 shape that the rule deck allows (M7.W.2)
set max_width_m7 0.64
