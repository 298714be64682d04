# ==================================================================
# cts.tcl  Clock tree, with the macro clock pins off it
# ==================================================================

source flow/fenugreek_cdu/setup.tcl
top_read_libs {ss ff}
read_db $build/3_3_repair.odb
top_read_sdc $sdc
asap7_wire_rc
set_dont_use $dont_use
top_layers

set block [ord::get_db_block]

# A lane view written before the lane's own tree lumps its whole clock
# net into the clk pin (about 4 pF), which the tree builder then
# balances with thousands of delay buffers and nanoseconds of latency.
foreach lib_pin [get_lib_pins */cdu_lane/clk] {
    set load [get_property $lib_pin capacitance]
    if {$load > 20.0} {
        error "fenugreek_cdu: [get_full_name $lib_pin] has $load fF, the view predates the lane's clock tree"
    }
}

# ------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------

# The tree builder puts SRAMs, lanes and clock gates on one macro tree.
# It clocked the SRAMs well ahead of the flops that feed them, and to
# match the lanes' 215 ps of insertion it put 14 delay buffers ahead of
# the whole register tree (run 10). The SRAM and lane clock pins are
# therefore taken off here and joined to the tree afterwards.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {fakeram7_256x256 cdu_lane}} {
        [$inst findITerm clk] disconnect
    }
}

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------

# Clock nets are routed on M6 and M7, and estimated on M6.
set_wire_rc -clock -layer M6

clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -repair_clock_nets

# The tree as built, before the lane and SRAM clock buffers
top_save 4_1_tree
