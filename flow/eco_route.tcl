# Detailed route of the ECO's changes, in a session of its own (called by flow/eco_route.sh)

# Reads eco_repaired.odb, takes out the wiring of the nets on the pins listed in
# ECO_CLEAR_PINS (one a line, as the router names them), routes and writes eco.odb. If the
# router stops with DRT-1231, the pins that it names go to eco_route_pins.txt and the session
# ends with exit code 3, so that flow/eco_route.sh can try again.

source flow/common.tcl
set stage_dir [expr {[info exists ::env(STAGE_DIR)] ? $::env(STAGE_DIR) : $build}]
set_thread_count $route_threads

read_db $stage_dir/eco_repaired.odb
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set block [ord::get_db_block]

# The router's log may escape the brackets of a name, or keep them as the database does
proc find_pin {pin} {
    set cut [string last / $pin]
    set name [string range $pin 0 [expr {$cut - 1}]]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
        stop "DRT-1231 names $pin, which is not in the database"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL"} {
        stop "DRT-1231 names $pin, which is not in the database"
    }
    return $iterm
}
if {[info exists ::env(ECO_CLEAR_PINS)]} {
    foreach pin [split $::env(ECO_CLEAR_PINS) "\n"] {
        if {$pin eq ""} {
            continue
        }
        set net [[find_pin $pin] getNet]
        if {$net eq "NULL"} {
            stop "$pin is on no net"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "eco_route: wiring of [$net getName] on $pin taken out"
    }
}

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $stage_dir/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
    set pins {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
        find_pin $pin
        lappend pins $pin
    }
    if {![llength $pins]} {
        stop "detailed route failed: $message"
    }
    set handle [open $stage_dir/eco_route_pins.txt w]
    puts $handle [join $pins "\n"]
    close $handle
    puts "eco_route: DRT-1231 on [join $pins {, }]"
    exit 3
}
set markers 0
if {[file exists $stage_dir/eco_drc.rpt]} {
    set drc [open $stage_dir/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}
puts "eco: $markers violations after detailed route"

write_db $stage_dir/eco.odb
puts "wrote $stage_dir/eco.odb"
