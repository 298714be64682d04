# ==================================================================
# scan_trace.tcl  Scan chains of an odb block, traced by netlist
# ==================================================================

proc scan_is_repeater {master} {
    return [regexp {^(BUF|INV|HB[0-9])} [$master getName]]
}

proc scan_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc scan_output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [[$iterm getMTerm] getName]
        }
    }
    return {}
}

# Stages reached from a net through buffers and inverters, as
# {kind object index inversions}: scan flop inputs, lane scan inputs and
# scan output ports
proc scan_next_stages {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inversions
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst {} $inversions]
            } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                lappend found [list lane $inst $index $inversions]
            } elseif {[scan_is_repeater $master] && [scan_output_net $inst] ne "NULL"} {
                set inverting [string match INV* [$master getName]]
                lappend queue [list [scan_output_net $inst] [expr {$inversions + $inverting}]]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] {} $inversions]
            }
        }
    }
    return $found
}

# Every chain from a scan_in port, as a dict with start, end (empty
# when broken), flops (list of instances), inversions and lanes (list
# of instance/index). Faults go to the errors variable of the caller.
proc scan_trace_chains {block errors_name} {
    upvar $errors_name errors
    set scan_inputs {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
            lappend scan_inputs [list $index $bterm]
        }
    }

    set on_chain [dict create]
    set lane_used [dict create]
    set chains {}
    foreach entry [lsort -integer -index 0 $scan_inputs] {
        set bterm [lindex $entry 1]
        set start [$bterm getName]
        set chain [dict create start $start end {} flops {} inversions 0 lanes {}]
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            lappend errors "$start drives nothing"
            lappend chains $chain
            continue
        }
        while {1} {
            set stages [scan_next_stages $net]
            set length [llength [dict get $chain flops]]
            if {[llength $stages] != 1} {
                set where [expr {$length ? "after $length flops" : "at its input"}]
                lappend errors "chain from $start [expr {[llength $stages] ? {forks} : {ends}}] $where"
                break
            }
            lassign [lindex $stages 0] kind object index inversions
            dict incr chain inversions $inversions
            if {$kind eq "port"} {
                dict set chain end $object
                break
            }
            if {$kind eq "flop"} {
                if {[dict exists $on_chain $object]} {
                    lappend errors "chain from $start reaches [$object getName] a second time"
                    break
                }
                dict set on_chain $object $start
                dict lappend chain flops $object
                if {[scan_output_pin $object] eq "QN"} {
                    dict incr chain inversions
                }
                set net [scan_output_net $object]
                set name [$object getName]
            } else {
                set name "[$object getName]/$index"
                if {[dict exists $lane_used $name]} {
                    lappend errors "chain from $start enters $name a second time"
                    break
                }
                dict set lane_used $name $start
                dict lappend chain lanes $name
                set net [[$object findITerm "scan_out\[$index\]"] getNet]
            }
            if {$net eq "NULL"} {
                lappend errors "chain from $start ends at $name, whose output is open"
                break
            }
        }
        lappend chains $chain
    }
    return $chains
}
