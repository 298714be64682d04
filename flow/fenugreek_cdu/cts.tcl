# ==================================================================
# cts.tcl  Clock tree, SRAM clocks and post-tree repair
# ==================================================================

source flow/fenugreek_cdu/setup.tcl
top_read_libs {ss ff}
read_db $build/3_3_repair.odb
top_read_sdc $sdc
asap7_wire_rc
set_dont_use $dont_use
top_layers

set block [ord::get_db_block]

# ------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------

# The tree builder puts SRAMs and lanes on one macro tree, which clocks
# the SRAMs well ahead of the flops that feed them. Their clock pins
# are taken off here and joined to the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        [$inst findITerm clk] disconnect
        lappend srams $inst
    }
}

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------

# Clock wires are estimated on M5, whose resistance is under half of
# the platform's default figure for clock nets.
set_wire_rc -clock -layer M5

# Most flops sit behind a clock gate. Without level balancing the
# gated branches came out 276 ps apart from the free ones.
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -balance_levels \
    -repair_clock_nets

# ------------------------------------------------------------------
# SRAM clocks on the register tree
# ------------------------------------------------------------------

# Each SRAM takes the leaf net of the nearest ungated register of its
# own bank wrapper, so it is clocked with the grant registers that
# drive its inputs. A leaf is ungated when its buffers lead back to
# the clk port without passing a clock gate.
proc ungated {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            return 0
        }
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "" || $net eq "NULL"} {
            return 0
        }
    }
    return 1
}

foreach sram $srams {
    set bank [lindex [split [$sram getName] .] 0]
    lassign [[$sram findITerm clk] getAvgXY] ok sram_x sram_y
    set best ""
    set best_distance 1e12
    foreach inst [$block getInsts] {
        if {![string match "${bank}.*" [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || ![ungated $net]} {
            continue
        }
        lassign [[$inst findITerm CLK] getAvgXY] ok x y
        set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    if {$best eq ""} {
        error "fenugreek_cdu: no ungated register clock found for [$sram getName]"
    }
    [$sram findITerm clk] connect $best
    puts [format "fenugreek_cdu: %s clocked from %s, %.1f um away" [$sram getName] [$best getName] \
        [ord::dbu_to_microns $best_distance]]
}

# ------------------------------------------------------------------
# Timing repair with the built tree
# ------------------------------------------------------------------

# The port budgets count from the mean clock arrival, so the SDC is
# read again once the tree exists.
set ::clock_tree_built 1
top_read_sdc $sdc
estimate_parasitics -placement
report_clock_skew
top_report "after clock tree"

# A full TNS pass with both corners loaded ran for over 15 minutes
# without ending its first iteration, so it is held to a fifth of the
# violating endpoints.
repair_timing -setup -setup_margin 10 -repair_tns 20 -skip_last_gasp

# Hold is repaired with scan_en free, so that the chain hops of shift
# mode are mended together with the functional paths.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15 -setup_margin 5
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement {150 40}
check_placement -verbose

estimate_parasitics -placement
top_report "after post-tree repair"

top_save 4_cts
