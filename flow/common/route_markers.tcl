# ==================================================================
# route_markers.tcl  Detailed route until no marker is left
# ==================================================================

# The detailed router stops at a bound of passes and may leave markers
# (a short or a spacing fault) in the layout. No later stage routes, so
# the stage that routes takes up what its bound leaves: in rounds, each
# in a session of its own, the nets that the markers name lose their
# wires, and the global and detailed routers route them again. A
# marker left after the last round stops the stage, since a short in
# the stream would be wrong data in silicon.

# The router's report lists each marker as a block of three lines:
#     violation type: Short
#         srcs: net:net15881 net:net21
#         bbox = (34.4300, 118.0400) - (34.4500, 118.0600) on Layer M4
# Returns a list of {type sources box}. Any other line stops the run,
# so that a report that cannot be read never counts as clean.
proc route_markers {report} {
    if {![file exists $report]} {
        error "route markers: the router wrote no report $report"
    }
    set markers {}
    set channel [open $report]
    set type ""
    set sources {}
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[regexp {^violation type: (.+)$} $line -> found]} {
            if {$type ne ""} {
                close $channel
                error "route markers: $report line $number: marker without a box"
            }
            set type $found
            set sources {}
        } elseif {$type ne "" && [regexp {^\s+srcs:(.*)$} $line -> list]} {
            set sources [regexp -all -inline {\S+} $list]
        } elseif {$type ne "" && [regexp {^\s+bbox = (.+)$} $line -> box]} {
            lappend markers [list $type $sources $box]
            set type ""
        } elseif {[string trim $line] ne ""} {
            close $channel
            error "route markers: $report line $number not read: $line"
        }
    }
    close $channel
    if {$type ne ""} {
        error "route markers: $report ends inside a marker"
    }
    return $markers
}

# The signal nets that a marker touches: those that it names, and the
# signal nets of each cell that it names.
proc route_marker_nets {markers} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach marker $markers {
        foreach source [lindex $marker 1] {
            if {![regexp {^(\w+):(.+)$} $source -> kind name]} {
                error "route markers: source '$source' not read"
            }
            set found {}
            switch -- $kind {
                net {
                    set net [$block findNet $name]
                    if {$net eq "NULL"} {
                        error "route markers: no net $name"
                    }
                    lappend found $net
                }
                inst {
                    set inst [$block findInst $name]
                    if {$inst eq "NULL"} {
                        error "route markers: no cell $name"
                    }
                    foreach iterm [$inst getITerms] {
                        if {[$iterm getNet] ne "NULL"} {
                            lappend found [$iterm getNet]
                        }
                    }
                }
                default {
                    error "route markers: source kind $kind of '$source' not known"
                }
            }
            foreach net $found {
                if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    return [dict values $nets]
}

# In a new session on a routed block, the router can stop with DRT-1231
# on a pin of an untouched net whose access point the wires around it
# now block (the lane's first round stopped so on the scan-enable pins
# of three flops in u_transform). The level's make recipe then runs the
# round again and lists those pins in a file, one a line as the router
# names them; their nets lose their wires too.
proc route_blocked_nets {file} {
    if {$file eq "" || ![file exists $file]} {
        return {}
    }
    set block [ord::get_db_block]
    set nets {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(.+)/([^/]+)$} [string trim $line] -> inst_name pin]} {
            close $channel
            error "route markers: $file: pin '$line' not read"
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL" || [$iterm getNet] eq "NULL"} {
            close $channel
            error "route markers: $file: no net on pin '$line'"
        }
        lappend nets [$iterm getNet]
    }
    close $channel
    return $nets
}

# A marker that rerouting alone leaves lies where cells sit under the
# supply's via stacks: in run 39 the lane's first session ended on three
# markers beside the M3 and M4 pads of a VDD and a VSS stack, with a
# NAND2 under one of them, and a round that routed the markers' nets
# again still had the same three after 15 passes. In each round the
# cells under each marker's box, widened by MARGIN um, move out of it: a
# placement blockage covers the box, the legalizer moves the cells under
# it and may shift those within 3 um of it, every other cell locked, and
# the blockage goes. Returns the nets of the cells that moved.
proc route_marker_moves {markers margin} {
    set block [ord::get_db_block]
    set widen [ord::microns_to_dbu $margin]
    set boxes {}
    foreach marker $markers {
        if {![regexp {^\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer \S+$} \
                [lindex $marker 2] -> x0 y0 x1 y1]} {
            error "route markers: box '[lindex $marker 2]' not read"
        }
        lappend boxes [odb::dbBlockage_create $block \
            [expr {[ord::microns_to_dbu $x0] - $widen}] [expr {[ord::microns_to_dbu $y0] - $widen}] \
            [expr {[ord::microns_to_dbu $x1] + $widen}] [expr {[ord::microns_to_dbu $y1] + $widen}]]
    }
    set room [ord::microns_to_dbu 3.0]
    set free {}
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set cell [$inst getBBox]
        set near 0
        foreach blockage $boxes {
            set box [$blockage getBBox]
            if {[$cell xMax] > [$box xMin] - $room && [$cell xMin] < [$box xMax] + $room &&
                [$cell yMax] > [$box yMin] - $room && [$cell yMin] < [$box yMax] + $room} {
                set near 1
                break
            }
        }
        if {$near} {
            lappend free $inst [$inst getLocation]
        } else {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach blockage $boxes {
        odb::dbBlockage_destroy $blockage
    }
    set nets {}
    foreach {inst location} $free {
        if {[$inst getLocation] eq $location} continue
        puts "route markers: [$inst getName] moved from [lmap v $location {ord::dbu_to_microns $v}]\
            to [lmap v [$inst getLocation] {ord::dbu_to_microns $v}] um"
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $nets
}

# One round, in a session of its own with the routed database open:
# the nets of the markers in the previous round's report lose their
# wires, the global router gives them new guides and the detailed
# router routes them with the given arguments. Returns the markers
# left. With no marker in the previous report, that report stands for
# this round's and nothing is routed. In one session after the first
# route, a second detailed route of the same nets left more markers
# than it found (a trial on the flow's small example block), while the
# same round in a new session left none.
proc route_round {previous report arguments {blocked {}} {margin 0}} {
    set markers [route_markers $previous]
    if {![llength $markers]} {
        puts "route markers: none in $previous"
        file copy -force $previous $report
        return {}
    }
    global_route -start_incremental
    set nets [concat [route_marker_nets $markers] [route_blocked_nets $blocked]]
    if {$margin > 0} {
        set nets [concat $nets [route_marker_moves $markers $margin]]
    }
    set names [dict create]
    foreach net $nets {
        if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
            dict set names [$net getName] $net
        }
    }
    set nets [dict values $names]
    puts "route markers: [llength $markers] in $previous; [llength $nets] nets routed again:\
        [lsort [dict keys $names]]"
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $report {*}$arguments
    set markers [route_markers $report]
    puts "route markers: [llength $markers] in $report"
    return $markers
}

# The last round stops the stage on any marker left.
proc route_markers_left {markers rounds} {
    if {[llength $markers]} {
        foreach marker $markers {
            puts "route markers: left: [join $marker {, }]"
        }
        error "route markers: [llength $markers] markers left after the detailed route and\
            $rounds rounds of rerouting"
    }
}

# One step of a level's route stage. Round 0 opens the global-routed
# stage and routes it; each later round opens the database of the round
# before and reroutes what that round left. Returns the stage that the
# caller writes (5_2_route_N, and 5_2_route for the last), or nothing
# where the round had nothing to take up and passed the database of the
# round before on. The router's reports are PREFIX.rpt for round 0 and
# PREFIX_N.rpt after, and the pins that stopped round N are listed in
# PREFIX_blocked_N.txt. OPEN is the level's command that reads a stage
# of its build folder FOLDER.
proc route_step {round rounds folder first prefix open arguments} {
    set blocked ${prefix}_blocked_$round.txt
    set report [expr {$round ? "${prefix}_$round.rpt" : "$prefix.rpt"}]
    set stage  [expr {$round == $rounds ? "5_2_route" : "5_2_route_$round"}]
    if {$round == 0} {
        {*}$open $first
        detailed_route -output_drc $report {*}$arguments
        puts "route markers: [llength [route_markers $report]] after the detailed route"
    } else {
        set previous_report [expr {$round > 1 ? "${prefix}_[expr {$round - 1}].rpt" : "$prefix.rpt"}]
        set previous_stage  5_2_route_[expr {$round - 1}]
        if {![llength [route_markers $previous_report]]} {
            puts "route markers: none after round [expr {$round - 1}], database passed on"
            file copy -force $previous_report $report
            file copy -force $folder/$previous_stage.odb $folder/$stage.odb
            return ""
        }
        {*}$open $previous_stage
        set markers [route_round $previous_report $report $arguments $blocked \
            0.3]
        if {$round == $rounds} {
            route_markers_left $markers $rounds
        }
    }
    return $stage
}
