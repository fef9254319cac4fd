# Rectangles for the layout picture

proc dump_shapes {path} {
    set block [ord::get_db_block]
    set out [open $path w]
    set die [$block getDieArea]
    puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
        puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                    puts $out "$name [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    puts $out "port [expr {[$box xMin] - 300}] [expr {[$box yMin] - 300}] [expr {[$box xMax] + 300}] [expr {[$box yMax] + 300}]"
                }
            }
        }
    }
    close $out
}
