# ==================================================================
# check_floorplan.tcl  Placed database against floorplan and scan targets
# ==================================================================
# openroad -exit -no_init scripts/check_floorplan.tcl, with
# FLOORPLAN_DB (database), FLOORPLAN_LEVEL (cdu_lane or fenugreek_cdu)
# and FLOORPLAN_SETTINGS (the flow file that sets the routing layers).

set failures 0

proc figure {name value limit ok} {
    global failures
    set verdict [expr {$ok ? "PASS" : "FAIL"}]
    if {!$ok} {
        incr failures
    }
    puts [format "%-16s %-60s %-32s %s" $name $value $limit $verdict]
}

proc detail {lines} {
    foreach line [lrange $lines 0 9] {
        puts "    $line"
    }
    if {[llength $lines] > 10} {
        puts "    ... [expr {[llength $lines] - 10}] more"
    }
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {min($ax1, $bx1) - max($ax0, $bx0) > 1e-6 && min($ay1, $by1) - max($ay0, $by0) > 1e-6}]
}

proc grow {box by} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]]
}

proc fail_run {message} {
    puts "check_floorplan: $message"
    exit 1
}

# ------------------------------------------------------------------
# Database and level
# ------------------------------------------------------------------

if {![info exists ::env(FLOORPLAN_DB)] || ![file readable $::env(FLOORPLAN_DB)]} {
    fail_run "no readable database in FLOORPLAN_DB"
}
if {[catch {read_db $::env(FLOORPLAN_DB)} message]} {
    fail_run "cannot read $::env(FLOORPLAN_DB): $message"
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set level [$block getName]
if {[info exists ::env(FLOORPLAN_LEVEL)] && $::env(FLOORPLAN_LEVEL) ne $level} {
    fail_run "the database holds $level, not $::env(FLOORPLAN_LEVEL)"
}

# ------------------------------------------------------------------
# Targets by level
# ------------------------------------------------------------------

# The lane is drawn R0 with its macros on the west, so the banks lie
# east of it. The outline of each level is the one fixed at RTL freeze,
# and the starting utilization inside it is recorded.
switch $level {
    cdu_lane {
        set outline            {110.808 231.120}
        set utilization_target recorded
        set chains_expected    4
        set chains_own         4
        set top_layer          M5
        set pin_rules {
            {query_* result_*}                                               south
            {env_* lib_* cfg_* stat_* clk rst_n scan_en scan_in* scan_out*}  east
        }
    }
    fenugreek_cdu {
        set outline            {923.240 231.120}
        set utilization_target {}
        set chains_expected    20
        set chains_own         4
        set top_layer          M7
        set pin_rules {
            {query_* result_*}                            south
            {load_*}                                      north
            {reg_* clk rst_n scan_en scan_in* scan_out*}  west
        }
    }
    default {
        fail_run "no floorplan targets for level $level"
    }
}

# Neither the keep-out round a macro nor the least pin channel is
# given as a number, so 1 um and half the planned 20 um channel are
# held as floors.
set keepout       1.0
set pin_channel   10.0
set chain_balance 0.10

set die  [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
if {$core_area <= 0} {
    fail_run "the database has no core area"
}

# ------------------------------------------------------------------
# Instances by kind
# ------------------------------------------------------------------

proc is_flop {master} {
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
        return 0
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Buffers that timing repair adds after the floorplan carry these names
set repair_names {^(place|load_slew|wire|max_cap|max_length|fanout|rebuffer|split|clone|gate_clone|hold|input|output|delay|clkbuf|clkload|cts_buf)[_0-9]*$}

set macros       {}
set srams        {}
set lanes        {}
set flops        {}
set cells        {}
set cell_area    0.0
set repair_area  0.0
set repair_count 0
set macro_area   0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
        if {[string match fakeram* [$master getName]]} {
            lappend srams $inst
        } else {
            lappend lanes $inst
        }
        continue
    }
    lappend cells $inst
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        # taps and fill are not counted
    } elseif {[regexp $repair_names [$inst getName]]} {
        set repair_area [expr {$repair_area + $area}]
        incr repair_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[is_flop $master]} {
        lappend flops $inst
    }
}

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------

# Cells and macros over the core, without taps and fill. Timing repair
# during placement adds buffers and resizes cells, so the starting
# figure is read from FLOORPLAN_START_DB, a database from before
# placement, where one is given. Otherwise it is estimated from this
# database without the repair buffers.
if {$utilization_target ne ""} {
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set placed [expr {100.0 * ($cell_area + $repair_area + $macro_area) / $core_area}]
    set source "estimate, $repair_count buffers out"
    if {[info exists ::env(FLOORPLAN_START_DB)] && $::env(FLOORPLAN_START_DB) ne ""} {
        set environment [list env FLOORPLAN_DB=$::env(FLOORPLAN_START_DB) FLOORPLAN_START_DB= FLOORPLAN_ONLY=utilization]
        if {[catch {exec {*}$environment openroad -exit -no_init -no_splash [info script]} output] || \
                ![regexp {START_UTILIZATION ([\d.]+)} $output -> utilization]} {
            fail_run "no utilization from $::env(FLOORPLAN_START_DB): [lindex [split $output \n] end]"
        }
        set source [file tail $::env(FLOORPLAN_START_DB)]
    }
    if {[info exists ::env(FLOORPLAN_ONLY)] && $::env(FLOORPLAN_ONLY) eq "utilization"} {
        puts [format "START_UTILIZATION %.3f" $utilization]
        exit 0
    }
    puts [format "%-16s %-60s %-32s %s" utilization \
        [format "%.1f%% at start (%s), %.1f%% placed" $utilization $source $placed] "recorded" INFO]
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

lassign $die die_x0 die_y0 die_x1 die_y1
set die_size [list [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
figure outline [format "%.3f x %.3f um" {*}$die_size] [format "%.3f x %.3f um" {*}$outline] \
    [expr {abs([lindex $die_size 0] - [lindex $outline 0]) < 0.0005 && \
           abs([lindex $die_size 1] - [lindex $outline 1]) < 0.0005}]

# ------------------------------------------------------------------
# Macros inside the core, pins on tracks
# ------------------------------------------------------------------

if {![llength $macros]} {
    fail_run "no macro found in $level"
}

proc track_set {layer} {
    global block tracks
    set name [$layer getName]
    if {![info exists tracks($name)]} {
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
            error "no tracks on $name"
        }
        set tracks($name) [dict create]
        set coordinates [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
        foreach coordinate $coordinates {
            dict set tracks($name) $coordinate 1
        }
    }
    return $tracks($name)
}

# Signal pins of an instance as {iterm layer x y}, centres in dbu
proc signal_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set layer {}
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[$geometry getTechLayer] ne "NULL"} {
                    set layer [$geometry getTechLayer]
                    break
                }
            }
        }
        if {$layer eq ""} {
            continue
        }
        set box [$iterm getBBox]
        lappend pins [list $iterm $layer \
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $pins
}

set outside   {}
set off_track {}
set pin_count 0
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
        lappend outside "[$inst getName] at $x0 $y0 $x1 $y1 leaves the core"
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend outside "[$inst getName] is not placed"
    }
    foreach pin [signal_pins $inst] {
        lassign $pin iterm layer x y
        incr pin_count
        set coordinate [expr {[$layer getDirection] eq "HORIZONTAL" ? $y : $x}]
        if {![dict exists [track_set $layer] $coordinate]} {
            lappend off_track "[$inst getName]/[[$iterm getMTerm] getName] at [um $coordinate] um on [$layer getName]"
        }
    }
}
figure "macro placement" \
    "[expr {[llength $macros] - [llength $outside]}] of [llength $macros] inside core, [llength $off_track] of $pin_count pins off track" \
    "all inside, all on track" [expr {![llength $outside] && ![llength $off_track]}]
detail [concat $outside $off_track]

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

# A keep-out holds when no row lies within the margin of the macro, or
# when the macro carries a halo of that size. Cells are not judged,
# because global placement leaves them unlegalized.
set row_boxes {}
foreach row [$block getRows] {
    lappend row_boxes [box_um [$row getBBox]]
}

set missing_keepout {}
foreach inst $macros {
    set ring [grow [box_um [$inst getBBox]] $keepout]
    set halo [$inst getHalo]
    if {$halo ne "NULL" && min([um [$halo xMin]], [um [$halo yMin]], [um [$halo xMax]], [um [$halo yMax]]) >= $keepout} {
        continue
    }
    foreach row $row_boxes {
        if {[overlap $row $ring]} {
            lappend missing_keepout "[$inst getName]: a row reaches within $keepout um"
            break
        }
    }
}
figure keep-outs "[expr {[llength $macros] - [llength $missing_keepout]}] of [llength $macros] macros clear of rows" \
    "$keepout um on every side" [expr {![llength $missing_keepout]}]
detail $missing_keepout

# ------------------------------------------------------------------
# Macro orientation
# ------------------------------------------------------------------

# The pin edge is the edge of the macro nearest to the mean of its
# signal pins.
proc pin_edge {inst {pattern *}} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach pin [signal_pins $inst] {
        if {[string match $pattern [[[lindex $pin 0] getMTerm] getName]]} {
            set sum_x [expr {$sum_x + [um [lindex $pin 2]]}]
            set sum_y [expr {$sum_y + [um [lindex $pin 3]]}]
            incr count
        }
    }
    if {!$count} {
        error "[$inst getName] has no signal pin matching $pattern"
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set distances [list west [expr {$x - $x0}] east [expr {$x1 - $x}] south [expr {$y - $y0}] north [expr {$y1 - $y}]]
    set best west
    foreach {edge distance} $distances {
        if {$distance < [dict get $distances $best]} {
            set best $edge
        }
    }
    return [list $best $x $y]
}

set wrong_facing {}
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]

if {$level eq "cdu_lane"} {
    foreach inst $srams {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set edge [lindex [pin_edge $inst] 0]
        set facing [dict get [list west [expr {$centre_x < $x0}] east [expr {$centre_x > $x1}] \
            south [expr {$centre_y < $y0}] north [expr {$centre_y > $y1}]] $edge]
        if {!$facing} {
            lappend wrong_facing "[$inst getName] ([$inst getOrient]) has its pins on the $edge edge, away from the core centre"
        }
    }
    set rule "pins toward core centre"
} else {
    # Each bank faces a pin channel, and its address pins face the
    # middle band between the two rows.
    foreach inst $srams {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set edge [lindex [pin_edge $inst] 0]
        if {$edge ni {west east}} {
            lappend wrong_facing "[$inst getName] ([$inst getOrient]) has its pins on the $edge edge"
            continue
        }
        set front [expr {$edge eq "west" ? [list [expr {$x0 - $pin_channel}] $y0 $x0 $y1] : [list $x1 $y0 [expr {$x1 + $pin_channel}] $y1]}]
        foreach other $macros {
            if {$other ne $inst && [overlap [box_um [$other getBBox]] $front]} {
                lappend wrong_facing "[$inst getName] ([$inst getOrient]) has [$other getName] within $pin_channel um of its pins"
            }
        }
        set address_y [lindex [pin_edge $inst addr_in*] 2]
        set middle [expr {($y0 + $y1) / 2}]
        if {($middle < $centre_y) != ($address_y > $middle)} {
            lappend wrong_facing "[$inst getName] ([$inst getOrient]) has its address pins away from the middle band"
        }
    }

    # The fetch edge of every lane faces the bank cluster
    set cluster_x 0.0
    foreach inst $srams {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set cluster_x [expr {$cluster_x + ($x0 + $x1) / 2 / [llength $srams]}]
    }
    foreach inst $lanes {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set fetch_x [lindex [pin_edge $inst env_*] 1]
        set lane_x [expr {($x0 + $x1) / 2}]
        if {($fetch_x > $lane_x) != ($cluster_x > $lane_x)} {
            lappend wrong_facing "[$inst getName] ([$inst getOrient]) has its fetch pins away from the banks"
        }
    }
    set rule "pins to channels, fetch to banks"
}
figure "macro facing" "[llength $wrong_facing] of [llength $macros] macros wrong" $rule [expr {![llength $wrong_facing]}]
detail $wrong_facing

# ------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------

lassign $die die_x0 die_y0 die_x1 die_y1
set wrong_side {}
set ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr ports
    set base [regsub {\[\d+\]$} $name ""]
    set expected {}
    foreach {patterns edge} $pin_rules {
        foreach pattern $patterns {
            if {[string match $pattern $base]} {
                set expected $edge
                break
            }
        }
        if {$expected ne ""} {
            break
        }
    }
    if {$expected eq ""} {
        lappend wrong_side "$name has no edge in the pin order"
        continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        lappend wrong_side "$name is not placed"
        continue
    }
    lassign [box_um [[lindex $bpins 0] getBBox]] x0 y0 x1 y1
    set edges {}
    foreach {edge touches} [list west [expr {abs($x0 - $die_x0) < 1e-3}] east [expr {abs($x1 - $die_x1) < 1e-3}] \
            south [expr {abs($y0 - $die_y0) < 1e-3}] north [expr {abs($y1 - $die_y1) < 1e-3}]] {
        if {$touches} {
            lappend edges $edge
        }
    }
    if {$expected ni $edges} {
        lappend wrong_side "$name on [expr {[llength $edges] ? [join $edges /] : {no edge}}], expected $expected"
    }
}
figure "pin sides" "[llength $wrong_side] of $ports ports wrong" "specification 7.3, 7.4" [expr {![llength $wrong_side]}]
detail $wrong_side

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

source [file join [file dirname [info script]] scan_trace.tcl]

# SE pins reached from the scan_en port through buffers and
# inverters, as a dict of instance name to the number of inversions
proc scan_enable_loads {block} {
    set loads [dict create]
    set bterm [$block findBTerm scan_en]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return $loads
    }
    set queue [list [list [$bterm getNet] 0]]
    set seen [dict create]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inversions
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[scan_is_repeater $master] && [scan_output_net $inst] ne "NULL"} {
                set inverting [string match INV* [$master getName]]
                lappend queue [list [scan_output_net $inst] [expr {$inversions + $inverting}]]
            } elseif {[[$iterm getMTerm] getName] eq "SE"} {
                dict set loads [$inst getName] $inversions
            }
        }
    }
    return $loads
}

set chain_errors {}
set plain_flops  {}
set unstitched   0
set enable_loads [scan_enable_loads $block]
foreach inst $flops {
    set si [$inst findITerm SI]
    set se [$inst findITerm SE]
    if {$si eq "NULL" || $se eq "NULL"} {
        lappend plain_flops "[$inst getName] is a [[$inst getMaster] getName] without scan"
        continue
    }
    if {[$si getNet] eq "NULL"} {
        incr unstitched
    }
    if {![dict exists $enable_loads [$inst getName]]} {
        lappend chain_errors "[$inst getName]: SE is not driven from scan_en"
    } elseif {[dict get $enable_loads [$inst getName]] % 2} {
        lappend chain_errors "[$inst getName]: SE takes scan_en inverted"
    }
}

# Clock gates take scan_en as their test enable
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        if {![dict exists $enable_loads [$inst getName]]} {
            lappend chain_errors "[$inst getName]: clock gate SE is not driven from scan_en"
        } elseif {[dict get $enable_loads [$inst getName]] % 2} {
            lappend chain_errors "[$inst getName]: clock gate SE takes scan_en inverted"
        }
    }
}

set chains_traced [scan_trace_chains $block chain_errors]
set on_chain    [dict create]
set lane_used   [dict create]
set own_lengths {}
set chains      0
foreach chain $chains_traced {
    foreach flop [dict get $chain flops] {
        dict set on_chain $flop 1
    }
    foreach segment [dict get $chain lanes] {
        dict set lane_used $segment 1
    }
    if {[dict get $chain end] eq ""} {
        continue
    }
    incr chains
    set length [llength [dict get $chain flops]]
    if {$length > 0} {
        lappend own_lengths $length
    }
    if {$length > 0 && [llength [dict get $chain lanes]]} {
        lappend chain_errors "chain from [dict get $chain start] mixes $length own flops with a lane chain"
    }
}

foreach inst $lanes {
    foreach iterm [$inst getITerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index] && \
                ![dict exists $lane_used "[$inst getName]/$index"]} {
            lappend chain_errors "[$inst getName]/scan_in\[$index\] is on no chain"
        }
    }
}

set scan_flops [expr {[llength $flops] - [llength $plain_flops]}]
set off_chain  [expr {$scan_flops - [dict size $on_chain]}]
if {$unstitched == $scan_flops && $scan_flops > 0} {
    lappend chain_errors "no scan input is stitched yet"
}
if {[llength $own_lengths]} {
    set longest  [tcl::mathfunc::max {*}$own_lengths]
    set shortest [tcl::mathfunc::min {*}$own_lengths]
    set spread   [expr {double($longest - $shortest) / $longest}]
} else {
    set longest 0
    set shortest 0
    set spread 1.0
}

figure "scan chains" "$chains chains, [llength $own_lengths] with own flops" \
    "$chains_expected, $chains_own own" \
    [expr {$chains == $chains_expected && [llength $own_lengths] == $chains_own && ![llength $chain_errors]}]
figure "chain balance" [format "%d to %d flops, spread %.1f%%" $shortest $longest [expr {100 * $spread}]] \
    [format "spread <= %.0f%%" [expr {100 * $chain_balance}]] [expr {$spread <= $chain_balance}]
figure "flops on chains" "[dict size $on_chain] of [llength $flops], $off_chain scan flops off, [llength $plain_flops] without scan" \
    "every flop once" [expr {[dict size $on_chain] == [llength $flops] && [llength $flops] > 0}]
detail [concat $plain_flops $chain_errors]

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

proc layer_level {name} {
    global tech
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
        error "$name is no routing layer"
    }
    return [$layer getRoutingLevel]
}

# Highest signal and clock layer from the database, or else from the
# flow file that sets them
set sources {}
set highest {}
if {[$block getMaxRoutingLayer] > 0} {
    lappend highest [$block getMaxRoutingLayer]
    lappend sources database
}
if {[$block getMaxLayerForClock] > 0} {
    lappend highest [$block getMaxLayerForClock]
}
if {[info exists ::env(FLOORPLAN_SETTINGS)] && $::env(FLOORPLAN_SETTINGS) ne ""} {
    set settings $::env(FLOORPLAN_SETTINGS)
    if {![file readable $settings]} {
        fail_run "cannot read $settings"
    }
    set file [open $settings]
    set text [read $file]
    close $file
    set found 0
    foreach line [split $text \n] {
        if {[regexp {^\s*#} $line]} {
            continue
        }
        if {[regexp {set_routing_layers} $line]} {
            foreach option {-signal -clock} {
                if {[regexp -- "$option\\s+(\\w+)-(\\w+)" $line -> low high]} {
                    lappend highest [layer_level $high]
                    incr found
                }
            }
        }
        if {[regexp {(MAX_ROUTING_LAYER|MAX_CLOCK_ROUTING_LAYER)\s*\??=\s*(\w+)} $line -> key high]} {
            lappend highest [layer_level $high]
            incr found
        }
    }
    if {!$found} {
        fail_run "$settings sets no routing layers"
    }
    lappend sources [file tail $settings]
}
if {![llength $sources]} {
    fail_run "no routing layers in the database, and no FLOORPLAN_SETTINGS"
}

# Ports must also stay within the level's layers
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > 0 && \
                    [$bterm getSigType] ni {POWER GROUND}} {
                lappend highest [[$box getTechLayer] getRoutingLevel]
            }
        }
    }
}
set reached [tcl::mathfunc::max {*}$highest]
set reached_name [[$tech findRoutingLayer $reached] getName]
figure "routing layers" "up to $reached_name ([join $sources {, }], ports)" "M1 to $top_layer" \
    [expr {$reached == [layer_level $top_layer]}]

if {$failures} {
    puts "check_floorplan: $level fails $failures figures"
    exit 1
}
puts "check_floorplan: $level meets its floorplan and scan targets"
exit 0
