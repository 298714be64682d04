# ==================================================================
# cts.tcl  Clock tree and SRAM clocks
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
# SRAM clock pins off the tree
# ------------------------------------------------------------------

# The tree builder puts SRAMs and lanes on one macro tree, which clocks
# the SRAMs well ahead of the flops that feed them. Their clock pins
# are taken off here and joined to the register tree afterwards. The
# lanes stay on the macro tree, which allows for the insertion delay
# that their Liberty gives.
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

clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -repair_clock_nets

# ------------------------------------------------------------------
# Clock arrival at registers, lanes and SRAMs
# ------------------------------------------------------------------

# The port budgets count from the mean clock arrival, so the SDC is
# read again once the tree exists.
set ::clock_tree_built 1
top_read_sdc $sdc
estimate_parasitics -placement
report_worst_slack -max

# Latency of every top register at SS, and their mean
set total 0.0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        set latency([$inst getName]) $arrival
        set total [expr {$total + $arrival}]
    }
}
set register_latency [expr {$total / [array size latency]}]

# ------------------------------------------------------------------
# SRAM clocks on the register tree
# ------------------------------------------------------------------

# Each SRAM takes the leaf net of the ungated register whose latency,
# plus 0.5 ps a um of distance, comes nearest the mean.
# A leaf is ungated when its buffers lead back to the clk port without
# passing a clock gate. The nearest ungated register of the SRAM's own
# bank wrapper was up to 187 um away for the outer columns, and the
# nearest of any unit sat on a leaf 200 ps late, so distance alone
# clocked four SRAMs 200 ps after the rest. A leaf takes one SRAM.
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

set taken {}
foreach sram $srams {
    lassign [[$sram findITerm clk] getAvgXY] ok sram_x sram_y
    set best ""
    set best_cost 1e12
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || $net in $taken || ![ungated $net]} {
            continue
        }
        lassign [[$inst findITerm CLK] getAvgXY] ok x y
        set distance [ord::dbu_to_microns [expr {abs($x - $sram_x) + abs($y - $sram_y)}]]
        set cost [expr {abs($latency([$inst getName]) - $register_latency) + 0.5 * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best_distance $distance
            set best $net
        }
    }
    if {$best eq ""} {
        error "fenugreek_cdu: no ungated register clock found for [$sram getName]"
    }
    [$sram findITerm clk] connect $best
    lappend taken $best
    puts [format "fenugreek_cdu: %s clocked from %s, %.1f um away" [$sram getName] [$best getName] \
        $best_distance]
}

# ------------------------------------------------------------------
# Clock arrival at lanes and SRAMs
# ------------------------------------------------------------------

estimate_parasitics -placement

# The lane's own insertion delay is the clock tree path of its SS
# view, midway between early and late.
set lib [read [set file [open $views/cdu_lane_ss.lib]]][close $file]
set paths {}
set pattern {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
foreach {match kind value} [regexp -all -inline $pattern $lib] {
    lappend paths $value
}
if {![llength $paths]} {
    error "fenugreek_cdu: the lane's SS view gives no clock tree path on clk"
}
set insertion [expr {[tcl::mathop::+ {*}$paths] / [llength $paths]}]
puts [format "fenugreek_cdu: top registers at %.1f ps, lane insertion %.1f ps" $register_latency $insertion]

report_clock_skew
top_report "after clock tree"
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        cdu_lane {
            set arrival [expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] + $insertion}]
        }
        fakeram7_256x256 {
            set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
        }
        default {
            continue
        }
    }
    puts [format "fenugreek_cdu: %-28s clocked at %6.1f ps, %+6.1f ps from the top registers" \
        [$inst getName] $arrival [expr {$arrival - $register_latency}]]
}

# ------------------------------------------------------------------
# Legal placement of the tree
# ------------------------------------------------------------------

# Neither setup nor hold is repaired here. With the clock gates'
# enables as the worst setup endpoints (-302 ps) and 3,632 hold misses,
# repair_timing with both corners loaded ended no first iteration in
# 5 (setup) and 7 (hold) minutes.
detailed_placement -max_displacement {150 40}
check_placement -verbose

estimate_parasitics -placement
top_report "after clock tree, legalized"

top_save 4_cts
