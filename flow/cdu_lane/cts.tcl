# ==================================================================
# cts.tcl  Clock tree, then setup and hold repair at SS and FF
# ==================================================================

source flow/cdu_lane/setup.tcl
lane_open 3_2_detail {ss ff}
lane_layers
set block [ord::get_db_block]

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own,
# balanced apart from the flops. Their clock pins are taken off the
# net here and hung on the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_clocks $pin [$pin getNet]
        $pin disconnect
    }
}

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, but the tree is
# routed on M4 and M5, and M5 has 19.
set_wire_rc -clock -layer M5

clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# ------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ------------------------------------------------------------------

# A leaf net drives flop clock pins and is reached from clk through
# buffers alone, so that no gated branch is picked. The tree's dummy
# loads are buffers without an output net.
set reached {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend reached $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend pending $output
            }
        }
    }
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves {}
foreach net $reached {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves [list $net {*}[center [[$driver getInst] getBBox]]]
            break
        }
    }
}
if {![llength $leaves]} {
    error "cdu_lane: no leaf net of the register tree found"
}

foreach {pin old_net} $sram_clocks {
    lassign [center [$pin getBBox]] x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $pin connect $best
    puts [format "cdu_lane: %s clock on %s, %.1f um from its driver" \
        [[$pin getInst] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
    if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
        odb::dbNet_destroy $old_net
    }
}

# ------------------------------------------------------------------
# Stray register sinks
# ------------------------------------------------------------------

# Sink clustering can leave a register far from its leaf buffer. In run
# 21, u_transform/corner[0][124] hung 25.3 um from its leaf, and its
# clock pin saw 82 ps of slew at global route and 84.1 ps at TT in the
# sign-off, against 60 ps. A register more than 12 um from the driver of
# its leaf net moves to the nearest leaf net, which carries the same
# ungated clock.
set stray_limit [ord::microns_to_dbu 12]
set strays {}
foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    foreach iterm [$net getITerms] {
        if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
        lassign [center [$iterm getBBox]] x y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance > $stray_limit} {
            lappend strays [list $iterm $net $distance $x $y]
        }
    }
}
foreach stray $strays {
    lassign $stray iterm net distance x y
    set best $net
    set best_distance $distance
    foreach leaf $leaves {
        lassign $leaf other leaf_x leaf_y
        set other_distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$other_distance < $best_distance} {
            set best $other
            set best_distance $other_distance
        }
    }
    if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
    }
    puts [format "cdu_lane: %s clock %.1f um from %s, now %.1f um from %s" \
        [[$iterm getInst] getName] [ord::dbu_to_microns $distance] [$net getName] \
        [ord::dbu_to_microns $best_distance] [$best getName]]
}
puts "cdu_lane: [llength $strays] registers more than 12 um from their leaf buffer"

# ------------------------------------------------------------------
# Port budgets after the tree
# ------------------------------------------------------------------

# The budgets count from the mean clock arrival at the registers, so
# the constraints are read again now that the tree gives one.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
lane_constrain
estimate_parasitics -placement

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_clock_latency
lane_report 4_cts
lane_save 4_cts
