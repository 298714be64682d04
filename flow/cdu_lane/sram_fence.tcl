# ==================================================================
# sram_fence.tcl  Node SRAM input drivers fenced beside its face
# ==================================================================

# Sourced by global_place.tcl after placement, with the procs of
# port_fences.tcl. The node SRAM's pins face east and are reached on M4
# from the east only. The placer puts most of its input drivers under
# the SRAM beside the transform logic that feeds them, and each such net
# must then pass the SRAM's south-east corner: in run 26, 55 of those
# 133 nets were routed over 1.5 times their spanning tree. The drivers
# under the SRAM, with the buffers between them and the pins, are moved
# sideways into a column east of the face, where their nets climb
# straight to the pins.
#
# The column is set after placement rather than before it. In a trial
# that gave it to the placer as a region, the placer stopped on
# GPL-0307 (divergence) at iteration 270.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_y0 [ord::dbu_to_microns [$core yMin]]

# ------------------------------------------------------------------
# Node SRAM and its input drivers
# ------------------------------------------------------------------

set sram ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp -nocase node [$inst getName]]} {
        set sram $inst
    }
}
if {$sram eq ""} {
    error "cdu_lane: no node SRAM found"
}
set sram_box [$sram getBBox]

set drivers {}
foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL"} {
        set inst [$driver getInst]
        lappend drivers $inst
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
    }
}

set fenced {}
set lowest [$sram_box yMin]
foreach inst [lsort -unique $drivers] {
    set box [$inst getBBox]
    if {([$box xMin] + [$box xMax]) / 2 < [$sram_box xMax]} {
        lappend fenced $inst
        set lowest [expr {min($lowest, [$box yMin])}]
    }
}
if {![llength $fenced]} {
    puts "cdu_lane: no node SRAM input driver under the SRAM"
    return
}

# ------------------------------------------------------------------
# Fence
# ------------------------------------------------------------------

# The column starts where the rows beside the SRAM start, past its
# keep-out, and runs from the lowest driver up to the last row below
# the SRAM, so that every driver keeps its height. Like the port
# fences it is sized for its cells at half density and is never
# narrower than 3 um.
set fence_x0 [ord::dbu_to_microns [[$block getDieArea] xMax]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [$sram_box yMin] && [$box yMax] <= [$sram_box yMax]} {
        set fence_x0 [expr {min($fence_x0, [ord::dbu_to_microns [$box xMin]])}]
    }
}
set row_height 0.27
set fence_y0 [expr {$core_y0 + floor(([ord::dbu_to_microns $lowest] - $core_y0) / $row_height) * $row_height}]
set fence_y1 [expr {$core_y0 + floor(([ord::dbu_to_microns [$sram_box yMin]] - $core_y0) / $row_height) * $row_height}]
set width [expr {max(3.0, [member_area $fenced] / (0.5 * ($fence_y1 - $fence_y0)))}]
set fence_x1 [expr {$fence_x0 + ceil($width / 0.054) * 0.054}]

fence node_sram_inputs $fenced $fence_x0 $fence_y0 $fence_x1 $fence_y1

# ------------------------------------------------------------------
# Drivers into the column
# ------------------------------------------------------------------

# Each cell moves to the nearest point of the column. The legalizer of
# the next stage spreads them inside it and moves other cells out.
set left   [ord::microns_to_dbu $fence_x0]
set right  [ord::microns_to_dbu $fence_x1]
set bottom [ord::microns_to_dbu $fence_y0]
set top    [ord::microns_to_dbu $fence_y1]
set farthest 0
foreach inst $fenced {
    set box [$inst getBBox]
    set x [expr {min(max([$box xMin], $left), $right - [$box getDX])}]
    set y [expr {min(max([$box yMin], $bottom), $top - [$box getDY])}]
    set farthest [expr {max($farthest, abs($x - [$box xMin]) + abs($y - [$box yMin]))}]
    $inst setLocation $x $y
}
puts [format "cdu_lane: %d node SRAM input drivers moved into the fence, %.1f um2, up to %.1f um" \
    [llength $fenced] [member_area $fenced] [ord::dbu_to_microns $farthest]]
