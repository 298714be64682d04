# ==================================================================
# port_buffers.tcl  Port-net buffers joined to their fences
# ==================================================================

# The port fences are exclusive, so the input, repair and hold buffers
# that later stages put on a port net were legalized outside the strip,
# up to 25 um from the pin (run 20). join_port_buffers adds the buffers
# within three levels of each pin to the fence of its edge, for the
# legalizer to move.

proc port_net_buffers {bterm} {
    set found {}
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} continue
                set toward [expr {$input ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
                if {!$toward} continue
                lappend found $inst
                foreach other [$inst getITerms] {
                    set onward [expr {$input ? [$other isOutputSignal] : [$other isInputSignal]}]
                    if {$onward && [$other getNet] ne "NULL"} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

proc join_port_buffers {} {
    set block [ord::get_db_block]
    set die_x1 [[$block getDieArea] xMax]
    set joined {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name in {clk rst_n scan_en} || [string match scan_* $name] || [$bterm getNet] eq "NULL"} continue
        set edge [expr {[[$bterm getBBox] xMax] > $die_x1 - 500 ? "port_east" : "port_south"}]
        foreach inst [port_net_buffers $bterm] {
            if {[$inst getGroup] eq "NULL"} {
                [$block findGroup $edge] addInst $inst
                lappend joined $inst
            }
        }
    }
    puts "cdu_lane: [llength $joined] port-net buffers joined their fences"
    return $joined
}
