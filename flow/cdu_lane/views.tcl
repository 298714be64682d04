# ==================================================================
# views.tcl  Lane abstract, netlist and parasitics for the top
# ==================================================================

source flow/cdu_lane/setup.tcl
set ::clock_tree_built 1
lane_open 6_final ss

set views $build/views
file mkdir $views

# Every layer that the lane uses is blocked whole, which leaves M6 and
# M7 over the lane to the top.
write_abstract_lef -bloat_occupied_layers $views/cdu_lane.lef
# Fill, decap and tap cells have no function, and a simulation of the
# netlist finds no model for them.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name] && $name ni $physical} {
        lappend physical $name
    }
}
write_verilog -remove_cells $physical $views/cdu_lane.v
file copy -force $build/6_final.spef $views/cdu_lane.spef
file copy -force $build/6_final.gds $views/cdu_lane.gds
