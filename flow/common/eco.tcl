# ==================================================================
# eco.tcl  Repair on a routed database, with only the changed nets
#          routed again
# ==================================================================

# A round: the routed wires are extracted, the global router's
# incremental mode is opened (a change of master outside it stops the
# router with a segmentation fault), the repairs run, the new and
# resized cells are legalized with every other cell locked, the wires
# of each net whose pins changed or moved are removed, the global router
# routes those nets, and the detailed router routes only the nets
# without wires. Threshold-voltage swaps keep a cell's outline and pins,
# but the global router removes the wires of every net on a swapped
# cell too, so those nets are routed again as well.

# Extraction of the routed wires, read into every corner loaded. The kit
# has one extraction corner.
proc eco_extract {file corners} {
    global asap7_dir
    if {![info exists ::eco_process_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::eco_process_corner X
    }
    extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
    write_spef $file
    foreach corner $corners {
        read_spef -corner $corner $file
    }
}

# Every instance's master, location, orientation and the net of each
# of its pins.
proc eco_snapshot {} {
    set block [ord::get_db_block]
    set snapshot [dict create]
    foreach inst [$block getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient] $pins]
    }
    return $snapshot
}

proc eco_cell_type {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master ""
}

# Cells whose master is unchanged are locked while the legalizer places
# the new and resized ones. Cells in a fence stay free, since a fence is
# full: with its cells locked, the legalizer could not place an upsized
# port register of the lane (DPL-0017, run 22's database). A cell that
# moves has its nets routed again. Returns the locked cells.
proc eco_lock_unchanged {snapshot} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $snapshot $name]
            && [$inst getGroup] eq "NULL"
            && [eco_cell_type [lindex [dict get $snapshot $name] 0]]
               eq [eco_cell_type [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc eco_unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# The nets of new cells, of resized or moved cells, and every net that a
# pin joined or left. Supply nets are left out. Returns a dict of name
# to dbNet, and prints the counts.
proc eco_touched_nets {snapshot label} {
    set block [ord::get_db_block]
    set touched [dict create]
    set counts [dict create added 0 resized 0 moved 0 swapped 0 reconnected 0 removed 0]
    set seen [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set seen $name 1
        set whole 0
        set old_pins {}
        if {![dict exists $snapshot $name]} {
            dict incr counts added
            set whole 1
        } else {
            lassign [dict get $snapshot $name] master location orient old_pins
            set now [[$inst getMaster] getName]
            if {[eco_cell_type $master] ne [eco_cell_type $now]} {
                dict incr counts resized
                set whole 1
            } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
                dict incr counts moved
                set whole 1
            } elseif {$master ne $now} {
                dict incr counts swapped
            }
        }
        set changed 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            set now_name [expr {$net eq "NULL" ? "" : [$net getName]}]
            set pin [[$iterm getMTerm] getName]
            set was [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
            if {$now_name ne $was} {
                set changed 1
                if {$was ne "" && [set old [$block findNet $was]] ne "NULL"} {
                    dict set touched $was $old
                }
            }
            if {$net ne "NULL" && ($whole || $now_name ne $was)} {
                dict set touched $now_name $net
            }
        }
        if {$changed && !$whole} {
            dict incr counts reconnected
        }
    }
    # Nets of removed cells
    dict for {name entry} $snapshot {
        if {[dict exists $seen $name]} continue
        dict incr counts removed
        foreach {pin was} [lindex $entry 3] {
            if {$was ne "" && [set old [$block findNet $was]] ne "NULL"} {
                dict set touched $was $old
            }
        }
    }
    foreach name [dict keys $touched] {
        if {[[dict get $touched $name] isSpecial]} {
            dict unset touched $name
        }
    }
    puts [format "%s: %d added, %d resized, %d moved, %d swapped, %d reconnected, %d removed cells; %d nets touched" \
        $label [dict get $counts added] [dict get $counts resized] [dict get $counts moved] \
        [dict get $counts swapped] [dict get $counts reconnected] [dict get $counts removed] \
        [dict size $touched]]
    return $touched
}

proc eco_destroy_wires {touched} {
    set count 0
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

# Signal nets with two pins or more and no wire
proc eco_open_nets {} {
    set open {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend open [$net getName]
        }
    }
    return $open
}

# The signal nets that the detailed route's marker report names. Their
# wires are removed too, so that the ECO route routes them again inside
# their saved guides.
proc eco_marker_nets {report} {
    if {![file exists $report]} {
        error "eco: no marker report $report"
    }
    set block [ord::get_db_block]
    set nets [dict create]
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach source [split [string trim $sources] " "] {
            if {![regexp {^net:(.+)$} $source -> name]} continue
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco: $report names net $name, which the database does not hold"
            }
            if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set nets $name $net
            }
        }
    }
    close $file
    return $nets
}

# New cells that the repair put inside a fence are moved out across the
# fence's nearest inner edge, so that the legalizer places them beside
# it. A fence holds only its own members. Returns their number.
proc eco_evict_regions {snapshot} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    foreach inst [$block getInsts] {
        if {[dict exists $snapshot [$inst getName]] || [$inst getGroup] ne "NULL"} continue
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        foreach group [$block getGroups] {
            set region [$group getRegion]
            if {$region eq "NULL"} continue
            foreach box [$region getBoundaries] {
                if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
                set best {}
                if {[$box xMin] > [$core xMin]} {
                    lappend best [list [expr {[$cell xMax] - [$box xMin]}] \
                        [expr {[$box xMin] - [$cell getDX]}] [$cell yMin]]
                }
                if {[$box xMax] < [$core xMax]} {
                    lappend best [list [expr {[$box xMax] - [$cell xMin]}] [$box xMax] [$cell yMin]]
                }
                if {[$box yMin] > [$core yMin]} {
                    lappend best [list [expr {[$cell yMax] - [$box yMin]}] \
                        [$cell xMin] [expr {[$box yMin] - [$cell getDY]}]]
                }
                if {[$box yMax] < [$core yMax]} {
                    lappend best [list [expr {[$box yMax] - [$cell yMin]}] [$cell xMin] [$box yMax]]
                }
                if {![llength $best]} {
                    error "eco: fence [$group getName] has no inner edge"
                }
                lassign [lindex [lsort -real -index 0 $best] 0] distance new_x new_y
                $inst setLocation $new_x $new_y
                incr moved
                break
            }
        }
    }
    return $moved
}

# The database keeps the global route's guides of every net, and the
# detailed router routes each net that has guides, over the wires that
# stand: on run 22's database it reached 2 million markers and 44 GB in
# its first pass. Only the nets without wires keep their guides.
# Returns the number of nets whose guides were cleared.
proc eco_clear_routed_guides {} {
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL" && [llength [$net getGuides]]} {
            $net clearGuides
            incr cleared
        }
    }
    return $cleared
}
