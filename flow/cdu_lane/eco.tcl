# ==================================================================
# eco.tcl  Timing repair on the routed lane
# ==================================================================

source flow/cdu_lane/setup.tcl
set ::clock_tree_built 1
lane_open 5_2_route {ss ff}
lane_layers

# ------------------------------------------------------------------
# Parasitics of the routed wires
# ------------------------------------------------------------------

# The kit has one extraction corner, so both timing corners read it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $build/5_3_routed.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build/5_3_routed.spef
}
puts "cdu_lane eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------
# State before the repair
# ------------------------------------------------------------------

set block [ord::get_db_block]

# The three threshold-voltage flavours of a cell share its outline and
# pins (every cell of the kit's LEF), so a swap of flavour changes no
# wiring and counts as no change.
proc inst_state {inst} {
    set footprint [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] ""]
    return [list $footprint {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

set before_insts [dict create]
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [inst_state $inst]
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before_nets [$net getName] [net_pins $net]
    }
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# The routed repair mends slew and capacitance, then setup by threshold
# voltage alone, which keeps every cell's place and pins and so needs no
# new wiring, and then hold.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -sequence "vt_swap" -setup_margin 5 -repair_tns 100
puts "cdu_lane eco: after threshold-voltage repair"
report_worst_slack -max
report_tns

# What threshold voltage cannot mend is sized, and what sizing cannot
# mend is buffered. On the run 21 global route, sizing took -99.4 ps to
# -37.4 ps and buffering then to -25.6 ps. Changed cells move in the
# legalizer below, and their nets are routed again.
if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin 5 -repair_tns 100 \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
    puts "cdu_lane eco: after sizing"
    report_worst_slack -max
    report_tns
}
if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_gate_cloning -skip_last_gasp
    puts "cdu_lane eco: after buffering"
    report_worst_slack -max
    report_tns
}
repair_timing -hold -hold_margin 8

# New hold buffers on a port net go into the strip beside its pin.
source flow/cdu_lane/port_buffers.tcl
join_port_buffers

# Cells that the repair left as they were are locked while the
# legalizer runs, so that only new and resized cells move.
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_insts $name]
        && [dict get $before_insts $name] eq [inst_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------

# A net is routed again when its pins changed, or when a cell on it was
# added, resized or moved. The nets of cells beside a changed cell are
# routed again as well, because a new or wider cell can take the access
# points of its neighbours' pins, which stopped the router with DRT-1231
# on nets that the repair had not touched.
set changed_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne [inst_state $inst]} {
        lappend changed_insts $inst
    }
}

set bin 2000
set bins [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
        for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
            dict lappend bins "$x,$y" $inst
        }
    }
}

set reroute [dict create]
foreach inst $changed_insts {
    set box [$inst getBBox]
    set near [list $inst]
    for {set x [expr {[$box xMin] / $bin - 1}]} {$x <= [$box xMax] / $bin + 1} {incr x} {
        for {set y [expr {[$box yMin] / $bin - 1}]} {$y <= [$box yMax] / $bin + 1} {incr y} {
            if {[dict exists $bins "$x,$y"]} {
                lappend near {*}[dict get $bins "$x,$y"]
            }
        }
    }
    foreach other $near {
        set obox [$other getBBox]
        if {[$obox xMax] < [$box xMin] - 1000 || [$obox xMin] > [$box xMax] + 1000 ||
            [$obox yMax] < [$box yMin] - 300 || [$obox yMin] > [$box yMax] + 300} continue
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set reroute [$net getName] $net
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
        dict set reroute $name $net
    }
}

set destroyed 0
dict for {name net} $reroute {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts [format "cdu_lane eco: %d cells changed, %d nets to route again of %d" \
    [llength $changed_insts] [dict size $reroute] [dict size $before_nets]]

global_route -end_incremental -congestion_report_file $build/reports/5_3_congestion.rpt
estimate_parasitics -global_routing
puts "cdu_lane eco: after repair, changed nets on global-route parasitics"
report_worst_slack -max
report_worst_slack -min

check_placement -verbose
lane_save 5_3_eco
