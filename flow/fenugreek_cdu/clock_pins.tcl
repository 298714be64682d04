# ==================================================================
# clock_pins.tcl  Lane and SRAM clock pins on the built tree
# ==================================================================

source flow/fenugreek_cdu/setup.tcl
top_read_libs {ss ff}
read_db $build/4_1_tree.odb
asap7_wire_rc
set_wire_rc -clock -layer M6
set_dont_use $dont_use
top_layers

set block [ord::get_db_block]

# The SRAMs, whose clock pins the tree stage took off the tree
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        if {[[$inst findITerm clk] getNet] ne "NULL"} {
            error "fenugreek_cdu: [$inst getName] is still on the clock tree"
        }
        lappend srams $inst
    }
}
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
# Lane clock pins
# ------------------------------------------------------------------

# Each lane takes a buffer in the channel beside its pin, fed straight
# from the clock port's net. Fed from the tree's root, 500 um from the
# port, the east lanes came 42 and 70 ps after the registers with no
# delay buffer at all.
set root_net [[$block findBTerm clk] getNet]
set lane_buffer BUFx16f_ASAP7_75t_[string map {VT ""} [lindex $vts 0]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cdu_lane"} {
        continue
    }
    set name [$inst getName]
    set clk_pin [$inst findITerm clk]
    if {[$clk_pin getNet] ne "NULL"} {
        error "fenugreek_cdu: $name is still on the clock tree"
    }
    lassign [$clk_pin getAvgXY] ok pin_x pin_y
    set box [$inst getBBox]
    if {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])} {
        set x [expr {[$box xMax] + [ord::microns_to_dbu 2.0]}]
    } else {
        set x [expr {[$box xMin] - [ord::microns_to_dbu 3.0]}]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $lane_buffer] ${name}_clkbuf]
    $buffer setLocation $x [expr {$pin_y - [ord::microns_to_dbu 0.135]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $clk_pin connect $net
    [$buffer findITerm A] connect $root_net
    foreach {pin supply} {VDD VDD VSS VSS} {
        [$buffer findITerm $pin] connect [$block findNet $supply]
    }
}

# The port's net now runs the length of the strip, so its long
# branches get repeaters.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 150
estimate_parasitics -placement

# ------------------------------------------------------------------
# SRAM clocks on the register tree
# ------------------------------------------------------------------

# Each SRAM takes a buffer of its own beside its clock pin, driven from
# a net of the ungated register tree. In run 07 each SRAM hung on a
# register leaf net chosen by latency and distance, and the wire from
# the leaf buffer to the SRAM pin added up to 157 ps at FF, so four
# SRAMs were clocked 74 to 173 ps after the registers and most of the
# 2,689 hold misses were SRAM inputs.
#
# The SRAMs are clocked sram_lead ps ahead of the mean register
# latency: their inputs need 50 ps of hold at every corner, and their
# read paths are the longer ones, so an early SRAM clock helps both.
set sram_lead   30.0
set sram_buffer BUFx8_ASAP7_75t_[string map {VT ""} [lindex $vts 0]]
set target      [expr {$register_latency - $sram_lead}]

# Nets of the register tree, each with the position and arrival of its
# driver. The tree builder names every buffer of that tree after clk_regs.
set candidates {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_*clk_regs* [$inst getName]]} {
        continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    lassign [$output getAvgXY] ok x y
    lappend candidates [list $net $x $y [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
}
if {![llength $candidates]} {
    error "fenugreek_cdu: no buffer of the register tree found"
}

# Predicted arrival at the SRAM: the driver's own arrival, the wire to
# the new buffer and the buffer itself. Each SRAM is measured after its
# choice, and the error corrects the prediction for the next try.
proc predicted {candidate x y wire_ps_um offset} {
    lassign $candidate net dx dy arrival
    set distance [ord::dbu_to_microns [expr {abs($dx - $x) + abs($dy - $y)}]]
    return [expr {$arrival + $wire_ps_um * $distance + $offset}]
}

set taken {}
set index 0
foreach sram $srams {
    set name [$sram getName]
    set clk_pin [$sram findITerm clk]
    lassign [$clk_pin getAvgXY] ok pin_x pin_y
    set box [$sram getBBox]
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
        set x [expr {[$box xMin] - [ord::microns_to_dbu 3.0]}]
    } else {
        set x [expr {[$box xMax] + [ord::microns_to_dbu 2.0]}]
    }
    set y $pin_y

    # Start on the nearest register-tree net, then add the buffer.
    set offset 25.0
    set best ""
    set best_cost 1e12
    foreach candidate $candidates {
        if {[lindex $candidate 0] in $taken} {
            continue
        }
        set cost [expr {abs([predicted $candidate $x $y 0.3 $offset] - $target)}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $candidate
        }
    }
    # The buffer is made in the database: insert_buffer stopped on the
    # second SRAM (EST-0104, inconsistent parasitics state).
    set buffer_name ${name}_clkbuf
    regsub -all {[.]} $buffer_name {_} buffer_name
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer] $buffer_name]
    $buffer setLocation $x [expr {$y - [ord::microns_to_dbu 0.135]}]
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block ${buffer_name}_net]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    $clk_pin connect $sram_net
    set input [$buffer findITerm A]
    $input connect [lindex $best 0]
    foreach {pin net} {VDD VDD VSS VSS} {
        [$buffer findITerm $pin] connect [$block findNet $net]
    }


    # Up to eight tries, each on the net whose predicted arrival, with
    # the error measured so far, comes nearest the target.
    set tried {}
    set results {}
    for {set try 0} {$try < 8} {incr try} {
        estimate_parasitics -placement
        set arrival [get_property [get_pins $name/clk] arrival_max_rise]
        set error [expr {$arrival - $target}]
        lappend tried [lindex $best 0]
        lappend results [list [expr {abs($error)}] $best $arrival]
        if {abs($error) < 10.0} {
            break
        }
        set offset [expr {$offset + $arrival - [predicted $best $x $y 0.3 $offset]}]
        set next ""
        set next_cost 1e12
        foreach candidate $candidates {
            if {[lindex $candidate 0] in $taken || [lindex $candidate 0] in $tried} {
                continue
            }
            set cost [expr {abs([predicted $candidate $x $y 0.3 $offset] - $target)}]
            if {$cost < $next_cost} {
                set next_cost $cost
                set next $candidate
            }
        }
        if {$next eq ""} {
            break
        }
        set best $next
        $input disconnect
        $input connect [lindex $best 0]
    }

    # Keep the best of the tries.
    lassign [lindex [lsort -real -index 0 $results] 0] error chosen arrival
    if {[$input getNet] ne [lindex $chosen 0]} {
        $input disconnect
        $input connect [lindex $chosen 0]
    }
    lappend taken [lindex $chosen 0]
    puts [format "fenugreek_cdu: %s clocked from %s at %.1f ps, %+.1f ps from its target, %d tries" \
        $name [[lindex $chosen 0] getName] $arrival [expr {$arrival - $target}] [llength $results]]
    incr index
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

# ------------------------------------------------------------------
# Lane clock delay
# ------------------------------------------------------------------

# The west lanes, near the port, come well before the top registers,
# counting the lane's insertion delay. Buffers go in front of each
# lane's clock buffer, one at a time, while the lane stays more than
# 10 ps early; an east lane that comes late takes none.
set delay_buffer BUFx4_ASAP7_75t_[string map {VT ""} [lindex $vts 0]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cdu_lane"} {
        continue
    }
    set name [$inst getName]
    set lane_buffer [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    set added 0
    while {1} {
        estimate_parasitics -placement
        set error [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $insertion - $register_latency}]
        if {$error > -10.0 || $added == 16} {
            break
        }
        set input [$lane_buffer findITerm A]
        set source [$input getNet]
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $delay_buffer] ${name}_clkdelay$added]
        lassign [$lane_buffer getLocation] x y
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_clkdelay${added}_net]
        $net setSigType CLOCK
        $input disconnect
        $input connect $net
        [$delay findITerm Y] connect $net
        [$delay findITerm A] connect $source
        foreach {pin supply} {VDD VDD VSS VSS} {
            [$delay findITerm $pin] connect [$block findNet $supply]
        }
        set lane_buffer $delay
        incr added
    }
    puts [format "fenugreek_cdu: %s takes %d delay buffers, %+.1f ps from the top registers" $name $added $error]
}
estimate_parasitics -placement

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
