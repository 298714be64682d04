# ==================================================================
# place.tcl  Global placement and chain stitching
# ==================================================================

source flow/fenugreek_cdu/setup.tcl
source flow/fenugreek_cdu/scan_chains.tcl
top_open 2_5_scan ss
top_layers

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

# The cells fill about a twentieth of the free area, so the target
# density decides how tightly each unit gathers round its macros and
# pins, not whether it fits. The routability loop is off. In the
# 231 um strip it never reached its target, and the placement diverged
# after it (GPL-0305) or reverted at an overflow of 0.25, against 0.19
# without it and 410 ps against 595 ps of worst slack after repair.
global_placement -timing_driven -density 0.45

# ------------------------------------------------------------------
# Register block
# ------------------------------------------------------------------

# The register block's flip-flops and the logic that feeds them alone
# are fenced at the west end of the central region, beside the middle
# band, where the lanes' configuration and status pins lie. Its port
# registers stay free, so that they sit at the west-edge pins. The
# region is sized at 25% density, so that the repair's resized cells
# and buffers still fit. It is inclusive, because an exclusive fence
# failed the legalizer's region check on eight repair buffers that
# landed in it.
#
# The fence is made after global placement, and its cells are moved
# into it for the legalizer, which keeps them there in every later
# stage. With the fence in the global placer, the top-level region
# diverged as soon as the fenced region converged (GPL-0305 at
# iteration 1,311, and GPL-0307 in run 04).
set block [ord::get_db_block]
set lane1 [[$block findInst u_lane1] getBBox]
set region_x0 [expr {[ord::dbu_to_microns [$lane1 xMax]] + 10.0}]
set middle_y0 1e9
set middle_y1 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        set box [$inst getBBox]
        set y0 [ord::dbu_to_microns [$box yMin]]
        set y1 [ord::dbu_to_microns [$box yMax]]
        if {$y0 < 100.0} {
            set middle_y0 [expr {min($middle_y0, $y1)}]
        } else {
            set middle_y1 [expr {max($middle_y1, $y0)}]
        }
    }
}

proc is_register {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc snap {value step direction} {
    return [expr {($direction eq "down" ? floor($value / $step + 1e-6) : ceil($value / $step - 1e-6)) * $step}]
}

set port_registers {u_regs.reg_ack u_regs.reg_rdata u_regs.address u_regs.wdata u_regs.write u_regs.request}
set members {}
foreach inst [insts_named u_regs.] {
    set port 0
    foreach prefix $port_registers {
        if {[string match "${prefix}*" [$inst getName]]} {
            set port 1
        }
    }
    if {!$port && [is_register $inst]} {
        lappend members $inst
    }
}
if {[llength $members] < 100} {
    error "fenugreek_cdu: only [llength $members] register-block flip-flops found"
}

# Logic whose every load is already in the fence joins it, back to
# the cone's inputs. The scan input is left out. The event counters'
# carry chains run 17 gates deep, and with six levels the rest of each
# chain stayed in the channel between lanes 0 and 1, 130 um from its
# counter (-168 ps after the setup repair).
set inside [dict create]
foreach inst $members {
    dict set inside [$inst getName] 1
}
for {set level 0} {$level < 64} {incr level} {
    set added {}
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] in {SI SE CLK} ||
                [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set source [$driver getInst]
            set name [$source getName]
            if {[dict exists $inside $name] || [is_register $source] || [[$source getMaster] getType] ne "CORE"} {
                continue
            }
            set own 1
            foreach load [$net getITerms] {
                if {[$load getIoType] eq "INPUT" && ![dict exists $inside [[$load getInst] getName]]} {
                    set own 0
                    break
                }
            }
            if {$own && ![llength [$net getBTerms]]} {
                dict set inside $name 1
                lappend added $source
            }
        }
    }
    if {![llength $added]} {
        break
    }
    set members [concat $members $added]
}

set area 0.0
foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set fence_y0 [snap [expr {$middle_y0 - 20.0}] 2.16 down]
set fence_y1 [snap [expr {$middle_y1 + 20.0}] 2.16 up]
set fence_x0 [snap $region_x0 0.054 down]
set fence_x1 [snap [expr {$fence_x0 + max(8.0, $area / (0.25 * ($fence_y1 - $fence_y0)))}] 0.054 up]

set region [odb::dbRegion_create $block register_block]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu $fence_x0] [ord::microns_to_dbu $fence_y0] \
    [ord::microns_to_dbu $fence_x1] [ord::microns_to_dbu $fence_y1]
set group [odb::dbGroup_create $region register_block]

# Members are spread over the fence in the order of their placed x and,
# separately, of their placed y. Clamped into the fence instead, every
# member placed above it landed in its top row, and the top 17 um of the
# fence held 65% of its area in cells against 13% below: run 28's route
# still had 85 markers there after 12 passes.
set count  [llength $members]
set span_x [expr {[ord::microns_to_dbu $fence_x1] - [ord::microns_to_dbu $fence_x0]}]
set span_y [expr {[ord::microns_to_dbu $fence_y1] - [ord::microns_to_dbu $fence_y0]}]
set rank_y [dict create]
set index 0
foreach entry [lsort -real -index 0 [lmap inst $members {list [lindex [$inst getLocation] 1] $inst}]] {
    dict set rank_y [lindex $entry 1] $index
    incr index
}
set index 0
foreach entry [lsort -real -index 0 [lmap inst $members {list [lindex [$inst getLocation] 0] $inst}]] {
    set inst   [lindex $entry 1]
    set master [$inst getMaster]
    $group addInst $inst
    set x [expr {[ord::microns_to_dbu $fence_x0] + $index * ($span_x - [$master getWidth]) / max(1, $count - 1)}]
    set y [expr {[ord::microns_to_dbu $fence_y0] + [dict get $rank_y $inst] * ($span_y - [$master getHeight]) / max(1, $count - 1)}]
    $inst setLocation $x $y
    incr index
}
legalize_fenced
puts [format "fenugreek_cdu: register block fence %.3f to %.3f um by %.3f to %.3f um, %d cells, %.1f um2" \
    $fence_x0 $fence_x1 $fence_y0 $fence_y1 [llength $members] $area]

# ------------------------------------------------------------------
# Top chains
# ------------------------------------------------------------------

stitch_top_chains

estimate_parasitics -placement
top_report "after global placement"

top_save 3_1_place
