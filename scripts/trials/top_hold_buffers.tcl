# ==================================================================
# top_hold_buffers.tcl  Trial: hold buffers on the routed top
# ==================================================================

# A trial of run 35, not a stage of the flow: no make target calls it.
# It reads 5_4_eco.odb and 5_3_routed.spef of a top build (TOP_BUILD,
# TOP_VT, TOP_VIEWS and THREADS as for a top stage) and puts chains of
# BUFx2 before the endpoints that miss hold. On run 34's routed top it
# chose 55 buffers on 88 nets, and the placer moved them by 2.5 um at
# most. A first version, which chose 138 buffers in rounds and kept the
# guides of every net, made the detailed router take up the whole top
# again (track assignment over 438,524 wires), so it was stopped. With
# the guides of the other nets cleared, it routed only
# the 88 nets (436 wires in track assignment), but its first pass held
# 31 GB at a fifth of the top after 4 minutes, rising by about 13 GB a
# tenth, and was stopped before the machine's 47 GB ran out. The hold
# repair of the routed top therefore stays with threshold voltages
# (flow/fenugreek_cdu/eco.tcl).

source flow/fenugreek_cdu/setup.tcl
set ::clock_tree_built 1
top_open 5_4_eco {ss tt ff}
top_layers

# Endpoints whose hold slack lies under select_margin at any corner get
# a chain of buffers that brings them to target_slack. Each BUFx2 is
# counted at 10 ps, about its delay at FF with a short load, and at
# 30 ps against setup, about its delay at SS. The count is taken from
# the extracted slack alone, because a net that gets a buffer loses its
# extracted parasitics in this session, so that timing it again reads
# the new buffers as short by the wire that they drive.
set select_margin 2.0
set target_slack  8.0
set buffer_hold   10.0
set buffer_setup  30.0
set buffer_cell BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------
# Parasitics of the routed wires
# ------------------------------------------------------------------

# The routed repair's extraction serves, since its swaps changed no
# wire. Extracting here would drop the router's patches from the
# database before the detailed route.
foreach corner {ss tt ff} {
    read_spef -corner $corner $build/5_3_routed.spef
}
top_read_sdc $sdc
top_report "routed, before hold buffers"

# ------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------

# The global router is opened incrementally ahead of any change, so
# that it routes again the nets whose pins change.
global_route -start_incremental

set block    [ord::get_db_block]
set touched  [dict create]
set inserted 0
set buffer_x [[[ord::get_db] findMaster $buffer_cell] getWidth]

# The endpoints under the margin in the constraints now read, as a dict
# of pin name to {hold slack, setup slack}. The pins are collected
# first, because a slack query can free the paths that
# find_timing_paths returned.
set pin_of [dict create]
proc hold_endpoints {} {
    global select_margin pin_of
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                      -slack_max $select_margin] {
        lappend pins [get_property $path endpoint] [get_property $path slack]
    }
    set found [dict create]
    foreach {pin slack} $pins {
        dict set found [get_full_name $pin] [list $slack [get_property $pin slack_max]]
        dict set pin_of [get_full_name $pin] $pin
    }
    return $found
}

# Both modes are read before any change: the func constraints, then
# shift mode over them with scan_en free and the scan ports timed, as
# in the repair after the clock tree.
set endpoints [dict create]
proc merge_endpoints {mode found} {
    global endpoints
    dict for {name figures} $found {
        lassign $figures slack setup
        puts "fenugreek_cdu eco hold: $mode $name hold [format %.1f $slack] ps, setup [format %.1f $setup] ps"
        if {[dict exists $endpoints $name]} {
            lassign [dict get $endpoints $name] worst_slack worst_setup
            set slack [expr {min($slack, $worst_slack)}]
            set setup [expr {min($setup, $worst_setup)}]
        }
        dict set endpoints $name [list $slack $setup]
    }
}
merge_endpoints func [hold_endpoints]
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to   [get_ports {scan_out[*]}]
unset_case_analysis [get_ports scan_en]
top_read_sdc constraints/fenugreek_cdu_shift.sdc
top_report "shift mode, before hold buffers"
merge_endpoints shift [hold_endpoints]
top_read_sdc $sdc

# The chains, each buffer put in front of the endpoint pin next to its
# cell, so that the first one ends up driving the rest
foreach name [dict keys $endpoints] {
    lassign [dict get $endpoints $name] slack setup
    set count [expr {int(ceil(($target_slack - $slack) / $buffer_hold))}]
    if {$setup ne "" && $setup < $count * $buffer_setup + $target_slack} {
        puts "fenugreek_cdu eco hold: $name left at [format %.1f $slack] ps, setup slack [format %.1f $setup] ps"
        continue
    }
    set pin   [dict get $pin_of $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} {
        puts "fenugreek_cdu eco hold: $name left at [format %.1f $slack] ps, not an instance pin"
        continue
    }
    set box [[$iterm getInst] getBBox]
    set chain {}
    for {set i 0} {$i < $count} {incr i} {
        dict set touched [[$iterm getNet] getName] 1
        insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
            -location [list [ord::dbu_to_microns [expr {[$box xMin] - ($i + 1) * $buffer_x}]] \
                            [ord::dbu_to_microns [$box yMin]]] \
            -buffer_name hold_eco_$inserted -net_name hold_eco_net_$inserted
        # The new buffer drives the endpoint pin now.
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $buffer_cell} {
            error "fenugreek_cdu eco hold: insert_buffer put no $buffer_cell before $name"
        }
        dict set touched [[$iterm getNet] getName] 1
        lappend chain [[$driver getInst] getName]
        incr inserted
    }
    puts "fenugreek_cdu eco hold: $name at [format %.1f $slack] ps, setup [format %.1f $setup] ps: $chain"
}
puts "fenugreek_cdu eco hold: $inserted buffers on [dict size $touched] nets"

# ------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------

# Every other cell is locked, so that only the new buffers move.
set locked {}
foreach inst [$block getInsts] {
    if {![string match hold_eco_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------

# The changed nets lose their wires and are routed again. Every other
# net keeps its wires and loses its guides, since the detailed router
# routes every net that has guides: with them kept, it took up the whole
# top again (track assignment over 438,524 wires).
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set guided 0
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]]} {
        if {![llength [$net getGuides]]} {
            error "fenugreek_cdu eco hold: the global route gave [$net getName] no guides"
        }
        incr guided
    } else {
        $net clearGuides
    }
}
puts "fenugreek_cdu eco hold: $guided nets to route"

detailed_route \
    -output_drc $build/reports/eco_hold_drc.rpt \
    -droute_end_iter 32 \
    -verbose 1

set open_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend open_nets [$net getName]
    }
}
if {[llength $open_nets]} {
    error "fenugreek_cdu eco hold: [llength $open_nets] nets without wires, [lrange $open_nets 0 9]"
}

# Written ahead of extraction, which drops the router's patches
top_save 5_5_hold

# ------------------------------------------------------------------
# Timing on the new wires
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $build/5_5_hold.spef
foreach corner {ss tt ff} {
    read_spef -corner $corner $build/5_5_hold.spef
}
top_read_sdc $sdc
top_report "routed, after hold buffers, func mode"
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to   [get_ports {scan_out[*]}]
unset_case_analysis [get_ports scan_en]
top_read_sdc constraints/fenugreek_cdu_shift.sdc
top_report "routed, after hold buffers, shift mode"
