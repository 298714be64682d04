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
set stub_buffer  BUFx8_ASAP7_75t_$vt_tag
set trunk_buffer BUFx16f_ASAP7_75t_$vt_tag
set sram_buffer  BUFx8_ASAP7_75t_$vt_tag
set gate_buffer  BUFx4_ASAP7_75t_$vt_tag

lassign [lane_insertion] insertion
puts [format "fenugreek_cdu: lane insertion delay %.1f ps at SS" $insertion]

proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc clock_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

proc new_buffer {name master x y input output} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x [expr {$y - [ord::microns_to_dbu 0.135]}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    foreach supply {VDD VSS} {
        [$inst findITerm $supply] connect [$block findNet $supply]
    }
    return $inst
}

# A buffer made in the database beside a pin, between a net and the pin
proc pin_buffer {name master iterm source} {
    lassign [$iterm getAvgXY] ok x y
    set net [clock_net ${name}_net]
    $iterm disconnect
    $iterm connect $net
    return [new_buffer $name $master $x $y $source $net]
}

# One delay buffer more in front of a clock buffer, and the last one
# taken out again
proc add_delay {driver} {
    global delay_buffer
    set input [$driver findITerm A]
    set count 0
    while {[[ord::get_db_block] findInst [$driver getName]_delay$count] ne "NULL"} {
        incr count
    }
    return [pin_buffer [$driver getName]_delay$count $delay_buffer $input [$input getNet]]
}

proc remove_delay {driver} {
    set input [$driver findITerm A]
    set delay [[$input getNet] getFirstOutput]
    if {$delay eq "NULL" || ![string match "[$driver getName]_delay*" [[$delay getInst] getName]]} {
        return 0
    }
    set delay [$delay getInst]
    set net [$input getNet]
    set source [[$delay findITerm A] getNet]
    $input disconnect
    $input connect $source
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    return 1
}

# ------------------------------------------------------------------
# Clock groups
# ------------------------------------------------------------------

set core_tap [$block findInst clk_tap_core]
if {$core_tap eq "NULL"} {
    error "fenugreek_cdu: the tree stage left no central tap"
}
set side_taps {}
foreach side {port west east regs} {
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

set gates {}
set srams {}
foreach inst [$block getInsts] {
    switch -glob [[$inst getMaster] getName] {
        ICG*             { lappend gates $inst }
        fakeram7_256x256 { lappend srams $inst }
    }
}

set trunk {}
for {set index 0} {[set repeater [$block findInst clk_trunk$index]] ne "NULL"} {incr index} {
    lassign [$repeater getLocation] x y
    lappend trunk [list $x $y [[$repeater findITerm Y] getNet]]
}
if {![llength $trunk]} {
    error "fenugreek_cdu: the tree stage left no clock trunk"
}

# A tree buffer left without loads is taken out, and so on up the tree
proc prune_clock_buffers {net} {
    while {$net ne "NULL" && ![llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm getIoType}] OUTPUT]] &&
           ![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return
        }
        set inst [$driver getInst]
        set next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

proc nearest_trunk {x} {
    global trunk
    set best [lindex $trunk 0]
    foreach station $trunk {
        if {abs([lindex $station 0] - $x) < abs([lindex $best 0] - $x)} {
            set best $station
        }
    }
    return $best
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

# ------------------------------------------------------------------
# Stray sinks
# ------------------------------------------------------------------

# A register that the tree builder left at the end of a long wire
# (u_load.beat_data[168], 149 ps of slew and 56 ps after the mean) is
# moved to the nearest leaf buffer of its own tree, if that is nearer
# than its driver.
set slew_limit 50.0

proc tree_root {inst} {
    while {[string match BUF* [[$inst getMaster] getName]] && ![string match clk_tap_* [$inst getName]]} {
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
    }
    return [$inst getName]
}

set leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [set net [[$inst findITerm Y] getNet]] eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            dict lappend leaves [tree_root $inst] $inst
            break
        }
    }
}

estimate_parasitics -placement
set stray_distance 40.0
set strays 0
set own_leaves 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] ||
        [get_property [get_pins [$inst getName]/CLK] slew_max_rise] <= $slew_limit} {
        continue
    }
    set clock [$inst findITerm CLK]
    set driver [[[$clock getNet] getFirstOutput] getInst]
    if {![dict exists $leaves [tree_root $driver]]} {
        continue
    }
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] best_x best_y
    set best $driver
    set best_distance [expr {abs($best_x - $x) + abs($best_y - $y)}]
    foreach leaf [dict get $leaves [tree_root $driver]] {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }

    # With no leaf buffer within stray_distance (u_reset.lane_reset_n[2],
    # 105 um from the nearest and 97 ps of slew), the register gets a
    # leaf buffer of its own beside it, fed from the net of the nearest.
    set input [[$best findITerm A] getNet]
    if {$input ne "NULL" && $best_distance > [ord::microns_to_dbu $stray_distance]} {
        pin_buffer clk_stray$own_leaves $delay_buffer $clock $input
        incr own_leaves
    } elseif {$best ne $driver} {
        $clock disconnect
        $clock connect [[$best findITerm Y] getNet]
        incr strays
    }
}
puts "fenugreek_cdu: $strays registers moved to a nearer leaf buffer of their tree, $own_leaves given their own"

set core_pins [tree_registers [[$core_tap findITerm Y] getNet]]
puts [format "fenugreek_cdu: %d ungated core registers, %d clock gates, %d SRAMs" \
    [llength $core_pins] [llength $gates] [llength $srams]]

# ------------------------------------------------------------------
# Input pin registers
# ------------------------------------------------------------------

# The input ports' minimum delay of 0 ps counts from a register near
# the mean whose clock leaves the trunk at the same repeater as theirs,
# so the 5% derates on some 480 ps of separate clock path ask about
# 100 ps of hold at SS of a pin register at the mean (load_data[100],
# -102.1 ps), and more of a late one. The trees behind the gates of
# these registers are therefore balanced leaf by leaf, to take out
# their late tail, and the gates are aimed input_lead ps early, which
# the port-register limit of 46.9 ps leaves room for.
set input_lead 15.0
set leaf_step  22.0

proc tree_leaves {net} {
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
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} {
                continue
            }
            if {[llength [lsearch -all -inline -glob [lmap load [$output getITerms] {[[$load getInst] getMaster] getName}] SDFH*]]} {
                lappend found $inst
            } else {
                lappend nets $output
            }
        }
    }
    return $found
}

proc input_gate {gate} {
    set block [ord::get_db_block]
    set pins [tree_registers [[$gate findITerm GCLK] getNet]]
    set fed 0
    foreach pin $pins {
        set net [[[$block findInst [string range $pin 0 end-4]] findITerm D] getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]]} {
            incr fed
        }
    }
    return [expr {2 * $fed > [llength $pins]}]
}

set input_gates {}
foreach gate $gates {
    if {![input_gate $gate]} {
        continue
    }
    lappend input_gates [$gate getName]
    set pins [tree_registers [[$gate findITerm GCLK] getNet]]
    set before [lsort -real [lmap pin $pins {arrival $pin}]]
    set leaves [tree_leaves [[$gate findITerm GCLK] getNet]]
    set means [lmap leaf $leaves {group_mean [tree_registers [[$leaf findITerm Y] getNet]]}]

    # Leaves are brought up to the 90th percentile of the leaf means, so
    # that one stray leaf does not set the aim of all of them.
    set target [percentile [lsort -real $means] 0.9]
    set added 0
    foreach leaf $leaves mean $means {
        set count [expr {int(($target - $mean) / $leaf_step + 0.5)}]
        for {set step 0} {$step < $count} {incr step} {
            add_delay $leaf
        }
        incr added [expr {max(0, $count)}]
    }
    estimate_parasitics -placement
    set after [lsort -real [lmap pin $pins {arrival $pin}]]
    puts [format "fenugreek_cdu: %-32s %d leaves, %d delay buffers, registers %.1f to %.1f ps, then %.1f to %.1f ps" \
        [$gate getName] [llength $leaves] $added [lindex $before 0] [lindex $before end] [lindex $after 0] [lindex $after end]]
}

proc item_arrival {name pins} {
    global insertion
    set value [group_mean $pins]
    if {[string match u_lane* $name]} {
        set value [expr {$value + $insertion}]
    }
    return $value
}

proc delay_count {tap} {
    set count 0
    while {[[ord::get_db_block] findInst [$tap getName]_delay$count] ne "NULL"} {
        incr count
    }
    return $count
}

set items {}
foreach {lane tap} $lanes {
    lappend items $lane [list $tap [list $lane/clk] 0.0]
}
foreach {side tap} $side_taps {
    lappend items clk_tap_$side [list $tap [tree_registers [[$tap findITerm Y] getNet]] 0.0]
}

# ------------------------------------------------------------------
# Central tap delay
# ------------------------------------------------------------------

# The lanes, with no delay in their taps, set the latency of the top.
# Delay buffers go in front of the central tap until the core
# registers meet the latest of them. The first buffer measures the
# delay of one.
set tolerance  8.0
set per_buffer 18.0
estimate_parasitics -placement
for {set round 0} {$round < 12} {incr round} {
    set reference [group_mean $core_pins]
    set latest -1e9
    foreach {name item} $items {
        lassign $item tap pins lead
        set latest [expr {max($latest, [item_arrival $name $pins] + $lead - $reference)}]
    }
    if {$latest < $tolerance} {
        break
    }
    set count [expr {$round ? max(1, int(($latest - $tolerance / 2) / $per_buffer)) : 1}]
    for {set step 0} {$step < $count} {incr step} {
        add_delay $core_tap
    }
    estimate_parasitics -placement
    set per_buffer [expr {max(8.0, ([group_mean $core_pins] - $reference) / $count)}]
    puts [format "fenugreek_cdu: %d delay buffers at the central tap, core registers at %.1f ps, latest tap %+.1f ps" \
        $count [group_mean $core_pins] $latest]
}

# ------------------------------------------------------------------
# Gate and SRAM taps
# ------------------------------------------------------------------

# Each clock gate and each SRAM hangs on a tap of its own: a stub
# buffer beside the central tap, a wire to a driver at its clock pin,
# and delay buffers in front of the stub. The stub keeps the load of
# the feed small, and the wire between stub and driver is not a leaf
# net, so it is routed on M6 and M7. Fed from nets of the core tree
# instead, the gates behind 256 registers came 45 to 58 ps late and the
# SRAMs 55 to 110 ps after their aim, because the feeds loaded the tree
# that they were measured against.
#
# The stubs are fed behind the central tap's delay buffers, through a
# buffer of their own that keeps their load off the core tree's input
# (unbuffered, they made the core registers 50 ps later). A tap that is
# late from there moves to the trunk, ahead of them.
lassign [$core_tap getLocation] feed_x feed_y
set feed [clock_net clk_tap_feed_net]
new_buffer clk_tap_feed $trunk_buffer $feed_x [expr {$feed_y - [ord::microns_to_dbu 1.08]}] \
    [[$core_tap findITerm A] getNet] $feed

# The SRAMs are aimed sram_lead ps ahead of the registers, because
# their inputs need 50 ps of hold at every corner, while their address
# and write paths have several hundred ps of setup slack to give.
set sram_lead 60.0

foreach inst [concat $gates $srams] {
    set name [$inst getName]
    regsub -all {[.]} $name {_} base
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set iterm [$inst findITerm CLK]
        set master $gate_buffer
        set pins [tree_registers [[$inst findITerm GCLK] getNet]]
        set lead [expr {$name in $input_gates ? $input_lead : 0.0}]
    } else {
        set iterm [$inst findITerm clk]
        set master $sram_buffer
        set pins [list $name/clk]
        set lead $sram_lead
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        prune_clock_buffers $old
    }
    set wire [clock_net ${base}_tap_net]
    set stub [new_buffer ${base}_tap $stub_buffer $feed_x [expr {$feed_y - [ord::microns_to_dbu 2.16]}] $feed $wire]
    pin_buffer ${base}_clkbuf $master $iterm $wire
    lappend items $name [list $stub $pins $lead]
}
legalize_fenced

# Feed of a stub moved to the trunk repeater nearest its pin
proc to_trunk {stub} {
    global feed
    set input [$stub findITerm A]
    if {[$input getNet] ne $feed} {
        return 0
    }
    set driver [[[[$stub findITerm Y] getNet] getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    lassign [nearest_trunk $x] trunk_x trunk_y trunk_net
    $input disconnect
    $input connect $trunk_net
    $stub setLocation $trunk_x [expr {$trunk_y - [ord::microns_to_dbu 4.32]}]
    return 1
}

# ------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------

# Every tap is brought within a band of the ungated core registers by
# delay buffers in front of it. A late tap loses a delay buffer, or
# else moves to the trunk, or else delays the central tap. One buffer
# is worth about 26 ps, so the band is kept wider than half of that,
# or taps swing about their aim from round to round.
for {set round 0} {$round < 16} {incr round} {
    estimate_parasitics -placement
    set reference [group_mean $core_pins]
    set band [expr {max($tolerance, 0.6 * $per_buffer)}]
    set errors {}
    set latest 0.0
    set changed 0
    foreach {name item} $items {
        lassign $item tap pins lead
        set error [expr {[item_arrival $name $pins] + $lead - $reference}]
        if {$error > $band} {
            if {[remove_delay $tap]} {
                puts [format "fenugreek_cdu: %-32s %+6.1f ps, one delay buffer taken out" $name $error]
                incr changed
                set error 0.0
            } elseif {[to_trunk $tap]} {
                puts [format "fenugreek_cdu: %-32s %+6.1f ps, fed from the trunk" $name $error]
                incr changed
                set error 0.0
            } else {
                set latest [expr {max($latest, $error)}]
            }
        }
        lappend errors $name $error
    }
    if {$latest > $band} {
        set count [expr {max(1, int($latest / $per_buffer + 0.5))}]
        for {set step 0} {$step < $count} {incr step} {
            add_delay $core_tap
        }
        legalize_fenced
        puts [format "fenugreek_cdu: round %d, %d delay buffers at the central tap, latest tap %+.1f ps" \
            $round $count $latest]
        continue
    }
    set added 0
    foreach {name error} $errors {
        if {$error < -$band} {
            set count [expr {max(1, int(-$error / $per_buffer + 0.5))}]
            for {set step 0} {$step < $count} {incr step} {
                add_delay [lindex [dict get $items $name] 0]
            }
            incr added $count
        }
    }
    puts [format "fenugreek_cdu: round %d, core registers at %.1f ps, %d delay buffers added, %.1f ps each" \
        $round $reference $added $per_buffer]
    if {!$added && !$changed} {
        break
    }
    legalize_fenced
    if {$added} {
        estimate_parasitics -placement
        set moved 0.0
        foreach {name error} $errors {
            if {$error < -$band} {
                lassign [dict get $items $name] tap pins lead
                set moved [expr {$moved + [item_arrival $name $pins] + $lead - [group_mean $core_pins] - $error}]
            }
        }
        set per_buffer [expr {min(30.0, max(8.0, $moved / $added))}]
    }
}

estimate_parasitics -placement
set reference [group_mean $core_pins]
foreach {name item} $items {
    lassign $item tap pins lead
    set source [[[[$tap findITerm A] getNet] getFirstOutput] getInst]
    while {[string match "[$tap getName]_delay*" [$source getName]]} {
        set source [[[[$source findITerm A] getNet] getFirstOutput] getInst]
    }
    set source [$source getName]
    puts [format "fenugreek_cdu: %-32s %+6.1f ps from its aim, %d delay buffers, fed from %s" $name \
        [expr {[item_arrival $name $pins] + $lead - $reference}] [delay_count $tap] $source]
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
