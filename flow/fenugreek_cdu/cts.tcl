# ==================================================================
# cts.tcl  Clock trunk, taps and leaf trees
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
# Sinks of the clock port
# ------------------------------------------------------------------

set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set sinks [dict create lane {} sram {} gate {} register {}]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
        cdu_lane         { dict lappend sinks lane $iterm }
        fakeram7_256x256 { dict lappend sinks sram $iterm }
        ICG*             { dict lappend sinks gate $iterm }
        SDFH*            { dict lappend sinks register $iterm }
        default {
            error "fenugreek_cdu: [$inst getName] ($master) on the clock port's net is no known sink"
        }
    }
}
foreach {kind count} {lane 4 sram 10} {
    if {[llength [dict get $sinks $kind]] != $count} {
        error "fenugreek_cdu: [llength [dict get $sinks $kind]] $kind clock pins where $count are expected"
    }
}
puts [format "fenugreek_cdu: clock sinks: %d registers, %d clock gates, %d SRAMs, %d lanes" \
    [llength [dict get $sinks register]] [llength [dict get $sinks gate]] \
    [llength [dict get $sinks sram]] [llength [dict get $sinks lane]]]

foreach kind {lane sram gate register} {
    foreach iterm [dict get $sinks $kind] {
        $iterm disconnect
    }
}

# ------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------

# The trunk runs east from the west clock pin at the height of the
# lanes' clock pins, with one repeater in the port column, one in each
# channel and one every 110 um or so across the central region. No cell
# can stand over a lane, so the segments there span a lane and a
# channel. Trunk nets are routed on M6 and M7 like the rest of the tree.
set lane_width [ord::dbu_to_microns [[[ord::get_db] findMaster cdu_lane] getWidth]]
foreach index {0 1 2 3} {
    set box [[$block findInst u_lane$index] getBBox]
    set lane_x0($index) [ord::dbu_to_microns [$box xMin]]
    set lane_x1($index) [ord::dbu_to_microns [$box xMax]]
}
set region_x0 $lane_x1(1)
set region_x1 $lane_x0(2)
set region_steps 4

set stations [list \
    [expr {$lane_x0(0) / 2}] \
    [expr {($lane_x1(0) + $lane_x0(1)) / 2}] \
    [expr {$region_x0 + 5.0}]]
for {set step 1} {$step < $region_steps} {incr step} {
    lappend stations [expr {$region_x0 + 5.0 + $step * ($region_x1 - $region_x0 - 10.0) / $region_steps}]
}
lappend stations [expr {$region_x1 - 5.0}] [expr {($lane_x1(2) + $lane_x0(3)) / 2}]

lassign [$clock_port getFirstPinLocation] ok pin_x pin_y
set trunk_y [ord::dbu_to_microns $pin_y]
set vt_tag [string map {VT ""} [lindex $vts 0]]
set trunk_buffer BUFx16f_ASAP7_75t_$vt_tag
set tap_buffer   BUFx12f_ASAP7_75t_$vt_tag

# A buffer made in the database at a place in um, its input on a net
proc clock_buffer {name master x y input} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$y - 0.135}]]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect $input
    foreach supply {VDD VSS} {
        [$inst findITerm $supply] connect [$block findNet $supply]
    }
    return $net
}

set net $clock_net
set index 0
foreach x $stations {
    set net [clock_buffer clk_trunk$index $trunk_buffer $x $trunk_y $net]
    set trunk($index) $net
    set trunk_x($index) $x
    incr index
}
set last_station [expr {$index - 1}]
puts [format "fenugreek_cdu: clock trunk of %d repeaters at x %s um" [llength $stations] \
    [join [lmap x $stations {format %.1f $x}] " "]]

# Trunk net in the channel or column nearest a place
proc nearest_station {x} {
    global trunk_x last_station
    set best 0
    for {set index 1} {$index <= $last_station} {incr index} {
        if {abs($trunk_x($index) - $x) < abs($trunk_x($best) - $x)} {
            set best $index
        }
    }
    return $best
}

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

# Each lane's tap stands in the channel at its clock pin. Its delay is
# set in the clock-pin stage from the lane's Liberty insertion delay.
foreach iterm [dict get $sinks lane] {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] ok x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set station [nearest_station $x]
    set offset [expr {$trunk_x($station) < $x ? -3.0 : 2.0}]
    set net [clock_buffer clk_tap_[$inst getName] $tap_buffer [expr {$x + $offset}] $y $trunk($station)]
    $iterm connect $net
}

# The registers of the port column hang on a tap of their own, as do
# any in the channels beside the end lanes, and every other register
# and clock gate on the central tap. These nets get their leaf trees
# from the tree builder, and the clock-pin stage moves the gates to
# taps of their own. A register in a channel on the central tree came
# at the end of a long leaf wire (146 ps of clock slew).
#
# The fenced register block has a tap of its own as well. It packs
# 324 flip-flops into 17 by 63 um, and on the central tree its
# registers came 45 ps after the tree's mean.
set centre_station [nearest_station [expr {($region_x0 + $region_x1) / 2}]]
set core_tap [clock_buffer clk_tap_core $tap_buffer $trunk_x($centre_station) \
    [expr {$trunk_y - 2.16}] $trunk($centre_station)]

foreach iterm [dict get $sinks gate] {
    $iterm connect $core_tap
}

set side_taps [dict create]
foreach iterm [dict get $sinks register] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "register_block"} {
        set side regs
        set station [nearest_station $x]
    } elseif {$x < $lane_x0(0)} {
        set side port
        set station 0
    } elseif {$x < $lane_x0(1)} {
        set side west
        set station 1
    } elseif {$x > $lane_x1(2)} {
        set side east
        set station $last_station
    } else {
        $iterm connect $core_tap
        continue
    }
    if {![dict exists $side_taps $side]} {
        dict set side_taps $side [clock_buffer clk_tap_$side $tap_buffer $trunk_x($station) \
            [expr {$trunk_y - 2.16}] $trunk($station)]
    }
    $iterm connect [dict get $side_taps $side]
}
dict for {side net} $side_taps {
    puts "fenugreek_cdu: [llength [$net getITerms]] clock pins on the $side tap"
}

# ------------------------------------------------------------------
# Leaf trees
# ------------------------------------------------------------------

# The tree builder works on the two tap nets and on every gated net
# behind a clock gate. Listed nets alone get a tree, so the trunk and
# the lane taps keep their planned buffers.
set tree_nets [list [$core_tap getName]]
dict for {side net} $side_taps {
    lappend tree_nets [$net getName]
}
foreach iterm [dict get $sinks gate] {
    lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}

estimate_parasitics -placement
set_wire_rc -clock -layer M6

clock_tree_synthesis \
    -clk_nets $tree_nets \
    -root_buf BUFx12f_ASAP7_75t_$vt_tag \
    -buf_list [list BUFx4_ASAP7_75t_$vt_tag BUFx8_ASAP7_75t_$vt_tag BUFx12f_ASAP7_75t_$vt_tag] \
    -sink_clustering_enable \
    -repair_clock_nets

# The tree as built, before the tap delays and the SRAM clocks
top_save 4_1_tree
