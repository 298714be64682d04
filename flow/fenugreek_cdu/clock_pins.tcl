# ==================================================================
# clock_pins.tcl  Tap delays, clock gates and SRAM clocks
# ==================================================================

source flow/fenugreek_cdu/setup.tcl
top_read_libs {ss ff}
read_db $build/4_1_tree.odb
set ::clock_tree_built 1
top_read_sdc $sdc
asap7_wire_rc
set_wire_rc -clock -layer M6
set_dont_use $dont_use
top_layers

set block [ord::get_db_block]
set vt_tag [string map {VT ""} [lindex $vts 0]]
set delay_buffer BUFx4_ASAP7_75t_$vt_tag
set sram_buffer  BUFx8_ASAP7_75t_$vt_tag
set gate_buffer  BUFx4_ASAP7_75t_$vt_tag

lassign [lane_insertion] insertion
puts [format "fenugreek_cdu: lane insertion delay %.1f ps at SS" $insertion]

proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc um_distance {x0 y0 x1 y1} {
    return [ord::dbu_to_microns [expr {abs($x0 - $x1) + abs($y0 - $y1)}]]
}

# A buffer made in the database beside a pin, between a net and the pin
proc pin_buffer {name master iterm source} {
    global block
    lassign [$iterm getAvgXY] ok x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x [expr {$y - [ord::microns_to_dbu 0.135]}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect $source
    foreach supply {VDD VSS} {
        [$inst findITerm $supply] connect [$block findNet $supply]
    }
    return $inst
}

# One delay buffer more in front of a clock buffer
proc add_delay {driver} {
    global delay_buffer
    set input [$driver findITerm A]
    set source [$input getNet]
    set count 0
    while {[[ord::get_db_block] findInst [$driver getName]_delay$count] ne "NULL"} {
        incr count
    }
    return [pin_buffer [$driver getName]_delay$count $delay_buffer $input $source]
}

# ------------------------------------------------------------------
# Clock groups
# ------------------------------------------------------------------

set core_tap [$block findInst clk_tap_core]
if {$core_tap eq "NULL"} {
    error "fenugreek_cdu: the tree stage left no central tap"
}
set side_taps {}
foreach side {port west east} {
    set tap [$block findInst clk_tap_$side]
    if {$tap ne "NULL"} {
        lappend side_taps $side $tap
    }
}
set lanes {}
foreach index {0 1 2 3} {
    set tap [$block findInst clk_tap_u_lane$index]
    if {$tap eq "NULL"} {
        error "fenugreek_cdu: u_lane$index has no clock tap"
    }
    lappend lanes u_lane$index $tap
}

# Registers of the core tap's tree without a clock gate, which the
# tree builder balanced, and those of each gated tree and of the port
# column
set gates {}
set srams {}
foreach inst [$block getInsts] {
    switch -glob [[$inst getMaster] getName] {
        ICG*             { lappend gates $inst }
        fakeram7_256x256 { lappend srams $inst }
    }
}

proc tree_registers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend found "[$inst getName]/CLK"
            } elseif {[string match BUF* $master] || [string match INV* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {[[$inst findITerm A] getNet] eq $net && $output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $found
}

proc group_mean {pins} {
    return [mean [lmap pin $pins {arrival $pin}]]
}

set core_pins [tree_registers [[$core_tap findITerm Y] getNet]]
foreach {side tap} $side_taps {
    set side_pins($side) [tree_registers [[$tap findITerm Y] getNet]]
}
foreach gate $gates {
    set gate_pins($gate) [tree_registers [[$gate findITerm GCLK] getNet]]
}
puts [format "fenugreek_cdu: %d ungated core registers, %d on side taps, %d clock gates" \
    [llength $core_pins] [llength [concat {*}[lmap {side tap} $side_taps {set side_pins($side)}]]] [llength $gates]]

estimate_parasitics -placement
set reference [group_mean $core_pins]
puts [format "fenugreek_cdu: ungated core registers at %.1f ps after the tree" $reference]

# ------------------------------------------------------------------
# Central tap delay
# ------------------------------------------------------------------

# The latest lane, with no delay in its tap, sets the latency of the
# top. Where it comes after the core registers, delay buffers go in
# front of the central tap until they meet. The first buffer measures
# the delay of one.
set per_buffer 18.0
for {set round 0} {$round < 12} {incr round} {
    set latest -1e9
    foreach {lane tap} $lanes {
        set latest [expr {max($latest, [arrival $lane/clk] + $insertion)}]
    }
    set late [expr {$latest - $reference}]
    if {$late < 5.0} {
        break
    }
    set count [expr {$round ? max(1, int($late / $per_buffer)) : 1}]
    set before $reference
    for {set step 0} {$step < $count} {incr step} {
        add_delay $core_tap
    }
    estimate_parasitics -placement
    set reference [group_mean $core_pins]
    set per_buffer [expr {max(5.0, ($reference - $before) / $count)}]
    puts [format "fenugreek_cdu: %d delay buffers at the central tap, core registers at %.1f ps, latest lane at %.1f ps" \
        $count $reference $latest]
}

# ------------------------------------------------------------------
# Clock gates and SRAMs on the core tree
# ------------------------------------------------------------------

# Each clock gate and each SRAM takes a buffer of its own, fed from the
# net of the core tree whose arrival brings it nearest its target. The
# gated registers are aimed at the ungated ones. The SRAMs are aimed 30
# ps ahead of them, because their inputs need 50 ps of hold at every
# corner and their read paths are the longer ones.
set sram_lead 30.0

set candidates {}
set nets [list [[$core_tap findITerm Y] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] ok x y
    lappend candidates [list $net $x $y [get_full_name [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm A] getNet] eq $net &&
            [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}
puts "fenugreek_cdu: [llength $candidates] nets of the core tree to feed gates and SRAMs"

set items {}
foreach gate $gates {
    set name [$gate getName]
    regsub -all {[.]} ${name}_clkbuf {_} buffer_name
    set offset [expr {[group_mean $gate_pins($gate)] - [arrival $name/CLK] + 20.0}]
    set buffer [pin_buffer $buffer_name $gate_buffer [$gate findITerm CLK] [[$core_tap findITerm Y] getNet]]
    lappend items [dict create name $name buffer $buffer lead 0.0 offset $offset pins $gate_pins($gate) \
        tried {} results {}]
}
foreach sram $srams {
    set name [$sram getName]
    regsub -all {[.]} ${name}_clkbuf {_} buffer_name
    set buffer [pin_buffer $buffer_name $sram_buffer [$sram findITerm clk] [[$core_tap findITerm Y] getNet]]
    lappend items [dict create name $name buffer $buffer lead $sram_lead offset 25.0 pins [list $name/clk] \
        tried {} results {}]
}

proc predicted {candidate buffer offset} {
    lassign $candidate net x y driver
    lassign [$buffer getLocation] bx by
    return [expr {[arrival $driver] + 0.3 * [um_distance $x $y $bx $by] + $offset}]
}

# The choice aims aim_early ps ahead of the target, and delay buffers
# close the rest, since a delay can only be added. Only nets whose
# driver lies within reach um are taken. A net 170 um away left an
# SRAM 139 ps late after its delay buffers.
set aim_early 15.0
set reach     80.0

proc choose {item reference} {
    global candidates aim_early reach
    set best ""
    set best_cost 1e12
    set target [expr {$reference - [dict get $item lead] - $aim_early}]
    lassign [[dict get $item buffer] getLocation] bx by
    foreach candidate $candidates {
        if {[lindex $candidate 0] in [dict get $item tried]} {
            continue
        }
        if {[um_distance [lindex $candidate 1] [lindex $candidate 2] $bx $by] > $reach} {
            continue
        }
        set cost [expr {abs([predicted $candidate [dict get $item buffer] [dict get $item offset]] - $target)}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $candidate
        }
    }
    return $best
}

proc feed {item candidate} {
    set input [[dict get $item buffer] findITerm A]
    $input disconnect
    $input connect [lindex $candidate 0]
}

# Every item moves in each round, and one timing update serves them all.
set chosen {}
foreach item $items {
    set candidate [choose $item $reference]
    if {$candidate eq ""} {
        set candidate [list [[$core_tap findITerm Y] getNet]]
    }
    feed $item $candidate
    dict set item current $candidate
    dict lappend item tried [lindex $candidate 0]
    lappend chosen $item
}
set items $chosen
for {set round 0} {$round < 10} {incr round} {
    estimate_parasitics -placement
    set reference [group_mean $core_pins]
    set moved 0
    set next {}
    foreach item $items {
        set measured [group_mean [dict get $item pins]]
        set error [expr {$measured - ($reference - [dict get $item lead] - $aim_early)}]
        dict lappend item results [list [expr {$error > 0 ? 2 * $error : -$error}] [dict get $item current]]
        if {abs($error) >= 8.0 && [llength [dict get $item tried]] < 10} {
            set candidate [dict get $item current]
            dict set item offset [expr {[dict get $item offset] + $measured - \
                [predicted $candidate [dict get $item buffer] [dict get $item offset]]}]
            set candidate [choose $item $reference]
            if {$candidate ne ""} {
                feed $item $candidate
                dict set item current $candidate
                dict lappend item tried [lindex $candidate 0]
                incr moved
            }
        }
        lappend next $item
    }
    set items $next
    if {!$moved} {
        break
    }
}

# The best try of each is kept.
foreach item $items {
    set best [lindex [lsort -real -index 0 [dict get $item results]] 0]
    if {[lindex $best 1] ne [dict get $item current]} {
        feed $item [lindex $best 1]
    }
}
estimate_parasitics -placement
set reference [group_mean $core_pins]

# An item still late is fed from the central tap's own net, the
# earliest point of the core tree, and delayed from there.
set root [list [[$core_tap findITerm Y] getNet]]
set late 0
foreach item $items {
    if {[group_mean [dict get $item pins]] - ($reference - [dict get $item lead]) > 8.0} {
        feed $item $root
        incr late
    }
}
if {$late} {
    estimate_parasitics -placement
    set reference [group_mean $core_pins]
    puts "fenugreek_cdu: $late gates and SRAMs moved to the central tap's net"
}

# Delay buffers in front of each gate's or SRAM's own buffer while it
# is more than 8 ps early. Each round is legalized before it is
# measured: a chain stacked on an SRAM's clock pin and spread by the
# legalizer afterwards came up to 169 ps late.
legalize_fenced
estimate_parasitics -placement
set reference [group_mean $core_pins]
for {set round 0} {$round < 12} {incr round} {
    set added 0
    foreach item $items {
        set early [expr {$reference - [dict get $item lead] - [group_mean [dict get $item pins]]}]
        if {$early > 8.0} {
            set count [expr {max(1, int(($early - 4.0) / $per_buffer))}]
            for {set step 0} {$step < $count} {incr step} {
                add_delay [dict get $item buffer]
            }
            incr added $count
        }
    }
    if {!$added} {
        break
    }
    legalize_fenced
    estimate_parasitics -placement
    set reference [group_mean $core_pins]
}

foreach item $items {
    puts [format "fenugreek_cdu: %-32s fed from %-28s %+6.1f ps from its target, %d tries" \
        [dict get $item name] [[[[dict get $item buffer] findITerm A] getNet] getName] \
        [expr {[group_mean [dict get $item pins]] - $reference + [dict get $item lead]}] \
        [llength [dict get $item results]]]
}

# ------------------------------------------------------------------
# Lane and side tap delays
# ------------------------------------------------------------------

# Each lane's registers, at its tap's arrival plus its insertion delay,
# and the registers of the side taps are brought within 8 ps of their
# target by delay buffers in front of their taps. The lanes are aimed
# lane_lag ps after the core registers, because the leaf trees gained
# 43 ps at global route while the trunk and the lane taps did not, and
# left the lanes 32 to 57 ps early there.
set lane_lag 40.0
for {set round 0} {$round < 16} {incr round} {
    set added 0
    foreach {name tap measured lag} [concat \
            [join [lmap {lane tap} $lanes {list $lane $tap [expr {[arrival $lane/clk] + $insertion}] $lane_lag}]] \
            [join [lmap {side tap} $side_taps {list $side $tap [group_mean $side_pins($side)] 0.0}]]] {
        set early [expr {$reference + $lag - $measured}]
        if {$early > 8.0} {
            set count [expr {max(1, int(($early - 4.0) / $per_buffer))}]
            for {set step 0} {$step < $count} {incr step} {
                add_delay $tap
            }
            incr added $count
        }
    }
    if {!$added} {
        break
    }
    legalize_fenced
    estimate_parasitics -placement
    set reference [group_mean $core_pins]
}
foreach {lane tap} $lanes {
    puts [format "fenugreek_cdu: %s tap at %.1f ps, registers at %.1f ps, %+.1f ps from the core registers" \
        $lane [arrival $lane/clk] [expr {[arrival $lane/clk] + $insertion}] \
        [expr {[arrival $lane/clk] + $insertion - $reference}]]
}

# ------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------

# Neither setup nor hold is repaired here, only in the next stage.
legalize_fenced
top_check_placement
estimate_parasitics -placement

report_clock_skew
clock_report "after the clock-pin stage"
top_report "after clock tree, legalized"

top_save 4_cts
