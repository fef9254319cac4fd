# Worst setup paths by unit

source flow/common.tcl
read_stage [expr {[info exists ::env(PLACE_ODB)] ? $::env(PLACE_ODB) : "$build/place.odb"}]
estimate_parasitics -placement

proc unit_of {name} {
    regsub -all {\\} $name {} name
    if {[regexp {^(g_engine\[\d+\]\.u_\w+|u_\w+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

# One line per endpoint: slack, cells on the path, units of start and end, start, end
set out [open $build/place_paths.txt w]
puts $out [format "%8s %5s  %-44s %-56s %s" slack depth units startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    set path [$path_end path]
    set cells {}
    foreach pin [$path pins] {
        set inst [$pin instance]
        if {$inst ne "NULL" && [lindex $cells end] ne [get_full_name $inst]} {
            lappend cells [get_full_name $inst]
        }
    }
    set pins [lreverse [$path pins]]
    if {[llength $pins] > 1 && [get_full_name [lindex $pins 0]] in {clk_core clk_reg}} {
        set pins [lrange $pins 1 end]
    }
    set start [get_full_name [lindex $pins 0]]
    set end [get_full_name [$path_end pin]]
    puts $out [format "%8.1f %5d  %-44s %-56s %s" [sta::time_sta_ui [$path_end slack]] [expr {[llength $cells] - 2}] \
        "[unit_of $start]>[unit_of $end]" $start $end]
}
close $out
puts "paths: wrote $build/place_paths.txt"
