# ==================================================================
# global_route.tcl  Global route and timing on its parasitics
# ==================================================================

source flow/fenugreek_cdu/setup.tcl
top_read_libs {ss ff}
read_db $build/4_2_repair.odb
set ::clock_tree_built 1
top_read_sdc $sdc
asap7_wire_rc
set_dont_use $dont_use
top_layers

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Lanes as seen by the global router
# ------------------------------------------------------------------

# The router gives M6 over a macro whose obstruction covers M5 only 3
# of its 8 tracks a gcell, although nothing of the lane lies above M5.
# M6 is the only east-west layer over the lanes, so that alone left
# 62,000 of overflow there. For the global route the lanes therefore
# take a copy of their master without the M5 obstruction, and the same
# area is blocked on M5 by an obstruction of the top, which the router
# counts on M5 alone. The real master is put back before the database
# is written, so the detailed router and the sign-off see the lane's
# own abstract.
set route_views $build/lane_route
file mkdir $route_views

set lef [read [set file [open $views/cdu_lane.lef]]][close $file]
regsub -all {cdu_lane\M} $lef cdu_lane_route lef
if {![regsub {\n\s*LAYER M5 ;\n\s*RECT[^\n]*(\n\s*END\n\s*END cdu_lane_route)} $lef {\1} lef]} {
    error "fenugreek_cdu: the lane abstract has no M5 obstruction in its last place"
}
set file [open $route_views/cdu_lane_route.lef w]
puts -nonewline $file $lef
close $file
read_lef $route_views/cdu_lane_route.lef

foreach corner {ss ff} {
    set lib [read [set file [open $views/cdu_lane_$corner.lib]]][close $file]
    regsub {library \(cdu_lane_} $lib {library (cdu_lane_route_} lib
    regsub {cell \("cdu_lane"\)} $lib {cell ("cdu_lane_route")} lib
    set file [open $route_views/cdu_lane_route_$corner.lib w]
    puts -nonewline $file $lib
    close $file
    read_liberty -corner $corner $route_views/cdu_lane_route_$corner.lib
}

set lane_master  [[ord::get_db] findMaster cdu_lane]
set route_master [[ord::get_db] findMaster cdu_lane_route]
set m5 [[[ord::get_db] getTech] findLayer M5]

# The query and result pins lie on M5 along the lane's south edge,
# inside its obstruction. The router reaches a pin inside a macro's
# obstruction, but not one under an obstruction of the top, so the
# top's copy starts above that row of pins.
set pin_row 0
foreach mterm [$lane_master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M5" && [$mterm getSigType] eq "SIGNAL"} {
                set pin_row [expr {max($pin_row, [$box yMax] + 48)}]
            }
        }
    }
}

set lane_blocks {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $lane_master} {
        continue
    }
    set bbox [$inst getBBox]
    foreach box [$lane_master getObstructions] {
        if {[[$box getTechLayer] getName] ne "M5"} {
            continue
        }
        switch [$inst getOrient] {
            R0 {
                set x0 [expr {[$bbox xMin] + [$box xMin]}]
                set x1 [expr {[$bbox xMin] + [$box xMax]}]
            }
            MY {
                set x0 [expr {[$bbox xMax] - [$box xMax]}]
                set x1 [expr {[$bbox xMax] - [$box xMin]}]
            }
            default {
                error "fenugreek_cdu: [$inst getName] has orientation [$inst getOrient]"
            }
        }
        lappend lane_blocks [odb::dbObstruction_create $block $m5 \
            $x0 [expr {[$bbox yMin] + max([$box yMin], $pin_row)}] $x1 [expr {[$bbox yMin] + [$box yMax]}]]
    }
    $inst swapMaster $route_master
}
puts "fenugreek_cdu: [llength $lane_blocks] lanes routed with M5 blocked by the top"

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# M6 and M7 keep all but 8% of their tracks. The router counts no
# blockage on them (0.00% of reduction at an adjustment of 0.0), but the
# supply via stacks from the M5 straps to M8 stand at every crossing of
# a lane strap with an M8 strap, about 6% of M6 (see pdn.tcl). At 0.0
# the detailed route of run 25 still held 3,618 markers after eight
# passes, 1,320 of them on M6. At 0.08 the global route ends without
# overflow (1,655.4 mm, -38.1 ps against -33.1 ps at 0.0); at 0.15 it
# had not ended after 23 overflow iterations (run 25 trials). Over the
# lanes M6 carries all the east-west wiring.
set_global_routing_layer_adjustment M2-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.08

# The worst tenth of the nets by slack get their layers by resistance.
# Left to the congestion cost alone, the long lane and register buses
# took about 100 ps for each 107 um repeater span, where M6 gives 62 ps
# for 100 um. On the same database this took the worst slack from -117
# to -78 ps and the lane port groups over budget from 28 to 20. The
# layer assignment runs on one thread and adds about 15 minutes.
global_route -congestion_report_file $build/reports/congestion.rpt -verbose \
    -resistance_aware -critical_nets_percentage 10

# ------------------------------------------------------------------
# Timing on global-route parasitics
# ------------------------------------------------------------------

# No repair follows, because repair_timing stalls on this database
# after the tree.
estimate_parasitics -global_routing
top_read_sdc $sdc
top_report "after global route"
puts "fenugreek_cdu: [llength [insts_named hold]] hold buffers"
report_clock_skew
clock_report "at global route"
path_classes

# The budget report reads the sign-off's netlists and SPEF files, so
# at global route the lane ports are judged here against their budgets
# (specification, section 8.4).
lane_port_report [register_mean] 938.0 30.0

# ------------------------------------------------------------------
# Lanes back on their own master
# ------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $route_master} {
        $inst swapMaster $lane_master
    }
}
foreach obstruction $lane_blocks {
    odb::dbObstruction_destroy $obstruction
}

top_save 5_1_grt
