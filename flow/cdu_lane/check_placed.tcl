# ==================================================================
# check_placed.tcl  Placed lane held to its floorplan targets
# ==================================================================

source flow/cdu_lane/setup.tcl

# The constraints are read as sign-off reads them, in the mode named.
set mode $::env(LANE_MODE)
asap7_read_libs $vts $macros ss
read_db $build/3_1_global.odb
lane_read_sdc constraints/cdu_lane_$mode.sdc
asap7_wire_rc

set block [ord::get_db_block]
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

set core [$block getCoreArea]
set die  [$block getDieArea]

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# Every endpoint constrained, no clock missing, no loop
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [string trim [utl::redirectStringEnd]]

if {$setup_log ne ""} {
    fail "check_setup in $mode mode:\n$setup_log"
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Inside the core, fixed, MY against the west core edge with pins
# facing east, bottom edge on the M4 grid, apart from each other, and
# no standard cell inside a keep-out.
set keepout_side 2.16
set keepout_end  1.08
set sram_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ne "MY" || [$box xMin] != [$core xMin]} {
        fail "$name is not MY against the west core edge"
    }
    if {[$box yMin] % [ord::microns_to_dbu 0.048] != 0} {
        fail "$name has its bottom edge off the 0.048 um grid"
    }
    foreach other $sram_boxes {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "$name overlaps $other_name"
        }
    }
    lappend sram_boxes [list $name $box]
}
if {[llength $sram_boxes] != 3} {
    fail "[llength $sram_boxes] macros, not 3"
}

# The keep-outs are the rows cut round each macro.
set side [ord::microns_to_dbu $keepout_side]
set end  [ord::microns_to_dbu $keepout_end]
set crossing 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach entry $sram_boxes {
        set sram [lindex $entry 1]
        if {[$box xMin] < [$sram xMax] + $side && [$box xMax] > [$sram xMin] &&
            [$box yMin] < [$sram yMax] + $end && [$box yMax] > [$sram yMin] - $end} {
            incr crossing
        }
    }
}
if {$crossing} {
    fail "$crossing rows reach into an SRAM keep-out"
}

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    fail "$open_supplies supply pins not on VDD or VSS"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "power grid of $net: $message"
    }
}

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------

# The outline was sized at a starting utilization of 53% and then frozen,
# so the starting figure of a later netlist is recorded, not held to 53%.
# Placement may add at most 9 points to it, which is what the tree and the
# repairs take.
set starting [odb::dbDoubleProperty_find $block starting_utilization]
if {$starting eq "NULL"} {
    fail "the floorplan left no starting utilization"
}
set starting [$starting getValue]
puts [format "cdu_lane: starting utilization %.1f%% (the outline was sized at 53%%)" $starting]

set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
puts [format "cdu_lane: placed utilization %.1f%% of a %.3f x %.3f um core" \
    $utilization [microns [$core dx]] [microns [$core dy]]]
if {$utilization > $starting + 9.0} {
    fail [format "placed utilization %.1f%% is more than 9 points over the starting %.1f%%" \
        $utilization $starting]
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Query and result on the south edge in M5, everything else on the
# east edge in M4.
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[string match query_* $name] || [string match result_* $name]} {
        set placed [expr {[$box yMin] == [$die yMin] && $layer eq "M5"}]
        set edge south
    } else {
        set placed [expr {[$box xMax] == [$die xMax] && $layer eq "M4"}]
        set edge east
    }
    if {!$placed} {
        fail "$name is not on the $edge edge in its layer"
    }
}

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

if {[$block getMinRoutingLayer] != 2 || [$block getMaxRoutingLayer] != 5} {
    fail "signal routing set to layers [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], not M2 to M5"
}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 5} {
                fail "$net has a strap on [$layer getName]"
                break
            }
        }
    }
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Each chain is followed from scan_in through SI and QN to scan_out.
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr flops
    } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
        fail "[$inst getName] is a $master, not a scan flop"
    }
}

set lengths {}
set chains 4
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ended 0
    while {$net ne "NULL" && $length <= $flops} {
        if {[llength [lsearch -all -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_out\[$chain\]"]]} {
            set ended 1
            break
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set next [[[$iterm getInst] findITerm QN] getNet]
                break
            }
        }
        set net $next
        incr length
    }
    if {!$ended} {
        fail "chain $chain does not reach scan_out\[$chain\]"
    }
    lappend lengths $length
}
puts "cdu_lane: $flops scan flops, chains of $lengths"
if {[tcl::mathop::+ {*}$lengths] != $flops} {
    fail "the chains hold [tcl::mathop::+ {*}$lengths] of $flops scan flops"
}
if {[tcl::mathfunc::max {*}$lengths] > 1.1 * [tcl::mathfunc::min {*}$lengths]} {
    fail "chain lengths $lengths differ by more than 10%"
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {[llength $failures]} {
    error "cdu_lane: [llength $failures] placement checks failed in $mode mode"
}
puts "cdu_lane: placement checks pass in $mode mode"
