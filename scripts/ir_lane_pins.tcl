# ==================================================================
# ir_lane_pins.tcl  Static IR drop at the lanes' supply pins
# ==================================================================

source flow/common/asap7.tcl

proc fail {message} {
    puts "ir_lane_pins: $message"
    puts "IR LANE PINS FAIL"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc positive {name value} {
    if {![string is double -strict $value] || $value <= 0} {
        fail "$name must be a positive number, not '$value'"
    }
    return $value
}

# Figure from a sign-off report
proc report_figure {path name} {
    set text [read [set file [open $path]]][close $file]
    set pattern [format {"figures":\s*\{[^{}]*"%s":\s*([-+0-9.eE]+)} $name]
    if {![regexp $pattern $text -> value]} {
        fail "$path gives no figure $name"
    }
    return [positive "$name of $path" $value]
}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

set top_def     [setting IR_TOP_DEF     build/fenugreek_cdu/6_final.def]
set top_spef    [setting IR_TOP_SPEF    build/fenugreek_cdu/6_final.spef]
set lane_lef    [setting IR_LANE_LEF    build/cdu_lane/views/cdu_lane.lef]
set lane_report [setting IR_LANE_REPORT build/signoff/cdu_lane/report.json]
set report      [setting IR_REPORT      build/ir_lane_pins/report.txt]
set vts         [setting TOP_VT         {LVT RVT SLVT}]
set scale       [positive IR_LANE_SCALE [setting IR_LANE_SCALE 1]]
set segment     [positive IR_SEGMENT_UM [setting IR_SEGMENT_UM 1.08]]

# Required files
foreach path [list $top_def $lane_lef $lane_report] {
    if {![file readable $path]} {
        fail "missing input $path"
    }
}
set out [file dirname $report]
file mkdir $out
file delete -force $report

# Lane figures
set lane_mw [setting IR_LANE_MW ""]
if {$lane_mw ne ""} {
    set lane_mw [positive IR_LANE_MW $lane_mw]
    set lane_source IR_LANE_MW
} else {
    set lane_mw [report_figure $lane_report power_mw]
    set lane_source $lane_report
}
set lane_mw  [expr {$lane_mw * $scale}]
set lane_own [report_figure $lane_report ir_drop_pct]

# ------------------------------------------------------------------
# Lane view with cut supply pins
# ------------------------------------------------------------------

# PSM attaches a macro's current at the centre of each rectangle of a
# supply pin, and it ties all rectangles of one pin to a single node.
# With the lane's full-height M5 straps the whole lane current enters
# every strap at y 115.56 um, where in silicon the lane's rails feed
# the strap along its length. Each VDD and VSS rectangle is therefore
# cut into abutting pieces, and each piece becomes a pin of its own
# (VDD_0, VSS_0 and so on), so that PSM gives every piece an equal
# share of the current and writes its voltage. The metal is unchanged.
# Pieces are at most 1.08 um long by default, a tenth of the M8 pitch.

# Supply pins of the lane
set source [open $lane_lef]
set kept {}
set place -1
set macro ""
set pins [dict create VDD {} VSS {}]
set pin ""
set layer ""
while {[gets $source line] >= 0} {
    regexp {^\s*MACRO\s+(\S+)} $line -> macro
    if {$macro eq "cdu_lane" && [regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line -> name]} {
        set pin $name
        if {$place < 0} {
            set place [llength $kept]
        }
        continue
    }
    if {$pin eq ""} {
        lappend kept $line
        continue
    }
    if {[regexp "^\\s*END\\s+$pin\\s*\$" $line]} {
        set pin ""
        continue
    }
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x1 y1 x2 y2]} {
        if {$layer ne "M5"} {
            fail "$lane_lef gives $pin a rectangle on $layer, where only M5 straps are expected"
        }
        dict lappend pins $pin [list $x1 $y1 $x2 $y2]
    } elseif {![regexp {^\s*(DIRECTION|USE|PORT|LAYER|END)\M} $line]} {
        fail "unexpected line in the $pin pin of $lane_lef: $line"
    }
}
close $source

# One pin a piece
set added {}
set pieces [dict create VDD 0 VSS 0]
set longest 0.0
foreach net {VDD VSS} {
    set use [dict get {VDD POWER VSS GROUND} $net]
    foreach rect [dict get $pins $net] {
        lassign $rect x1 y1 x2 y2
        set bottom [expr {round($y1 * 1000)}]
        set top    [expr {round($y2 * 1000)}]
        set count  [expr {max(1, int(ceil(($top - $bottom) / ($segment * 1000) - 1e-6)))}]
        for {set piece 0} {$piece < $count} {incr piece} {
            set low  [expr {$bottom + ($top - $bottom) * $piece / $count}]
            set high [expr {$bottom + ($top - $bottom) * ($piece + 1) / $count}]
            set longest [expr {max($longest, ($high - $low) / 1000.0)}]
            set name ${net}_[dict get $pieces $net]
            dict incr pieces $net
            lappend added "  PIN $name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" "      LAYER M5 ;" \
                [format "        RECT  %s %.3f %s %.3f ;" $x1 [expr {$low / 1000.0}] $x2 [expr {$high / 1000.0}]] \
                "    END" "  END $name"
        }
    }
    if {[dict get $pieces $net] == 0} {
        fail "$lane_lef gives cdu_lane no $net strap on M5"
    }
}

# Split view
set split_lef $out/cdu_lane_split.lef
set target [open $split_lef w]
puts $target [join [linsert $kept $place {*}$added] \n]
close $target
puts [format "ir_lane_pins: %d VDD and %d VSS straps of the lane cut into %d and %d pieces of at most %.3f um" \
    [llength [dict get $pins VDD]] [llength [dict get $pins VSS]] [dict get $pieces VDD] [dict get $pieces VSS] $longest]

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

# Views, netlist and parasitics
asap7_read_lefs $vts {fakeram7_256x256}
read_lef $split_lef
asap7_read_libs $vts {fakeram7_256x256} {ss}
read_def $top_def
read_sdc constraints/fenugreek_cdu_func.sdc
if {[file readable $top_spef]} {
    read_spef -corner ss $top_spef
    set parasitics $top_spef
} else {
    set parasitics "none, pin loads only"
}

# M8 and M9 carry no resistance in the platform, so they take the
# extraction rules' figures, as in the finish stage.
asap7_wire_rc
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

set supply  0.7
set sram_mw 10.0

# The DEF joins only the pins named VDD and VSS to the supply nets, so
# the pieces are joined here.
set block [ord::get_db_block]
set lanes {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "cdu_lane"} {
        lappend lanes [$inst getName]
        foreach iterm [$inst getITerms] {
            if {[regexp {^(VDD|VSS)_\d+$} [[$iterm getMTerm] getName] -> net]} {
                $iterm connect [$block findNet $net]
                $iterm setSpecial
            }
        }
        set_pdnsim_inst_power -inst [$inst getName] -corner ss -power [expr {$lane_mw / 1000.0}]
    } elseif {$master eq "fakeram7_256x256"} {
        lappend srams [$inst getName]
        set_pdnsim_inst_power -inst [$inst getName] -corner ss -power [expr {$sram_mw / 1000.0}]
    } elseif {[[$inst getMaster] isBlock]} {
        fail "[$inst getName] ($master) has no power figure"
    }
}
if {[llength $lanes] == 0} {
    fail "$top_def places no cdu_lane"
}

# Top cells at the timer's power
set activity 0.1
set_power_activity -input -activity $activity
set groups [sta::design_power [sta::find_scene ss]]

# Sequential, combinational and clock groups
set cells_mw 0.0
foreach index {1 2 3} {
    set cells_mw [expr {$cells_mw + 1000.0 * [lindex $groups [expr {4 * $index + 3}]]}]
}

# Group totals
set lanes_mw [expr {[llength $lanes] * $lane_mw}]
set srams_mw [expr {[llength $srams] * $sram_mw}]
set total_mw [expr {$lanes_mw + $srams_mw + $cells_mw}]
puts [format "ir_lane_pins: lanes %.2f mW, SRAMs %.2f mW, top cells %.2f mW" $lanes_mw $srams_mw $cells_mw]

# ------------------------------------------------------------------
# Solve
# ------------------------------------------------------------------

# The top's M9 straps are its VDD and VSS pins. PSM holds every pin
# shape of a net at the supply, whatever -source_type says, and the
# pins also carry short M1, M2 and M8 ends at the west edge of the die
# (x 0 to 0.04 um). Those ends are removed, so that only the M9 straps
# feed the grid, each over its whole length.
set sources {}
foreach net {VDD VSS} {
    set straps 0
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M9"} {
                    incr straps
                } else {
                    odb::dbBox_destroy $box
                }
            }
        }
    }
    if {$straps == 0} {
        fail "$net has no pin shape on M9"
    }
    lappend sources "$straps $net"
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Lane outlines
set boxes [dict create]
foreach name $lanes {
    set box [[$block findInst $name] getBBox]
    dict set boxes $name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / 1000.0}}]
}

# Worst drop of each group
set rows {}
set worst [dict create]
foreach group {lanes top srams} {
    foreach net {VDD VSS} {
        dict set worst $group $net [list 0.0 none 0 0]
    }
}
foreach net {VDD VSS} {
    set voltages $out/$net.voltage.csv
    set currents $out/$net.current.csv
    file delete -force $voltages $currents

    # Solution and its totals
    utl::redirectStringBegin
    set failed [catch {
        analyze_power_grid -net $net -corner ss -voltage_file $voltages -enable_em -em_outfile $currents
    } message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$failed} {
        fail "analyze_power_grid on $net: $message"
    }
    if {![regexp "All shapes on net $net are connected" $log]} {
        fail "PSM finds unconnected shapes on $net"
    }
    if {![regexp {Total power\s*:\s*(\S+) W} $log -> solved] || ![string is double -strict $solved]
        || abs(1000.0 * $solved - $total_mw) > 0.01 * $total_mw} {
        fail [format "PSM solved %s for %s W where the groups add up to %.2f mW" $net $solved $total_mw]
    }

    # Terminal voltages
    set terminals [dict create]
    foreach name $lanes {
        dict set terminals $name [list 0 0.0 0 0]
    }
    set file [open $voltages]
    gets $file header
    while {[gets $file line] >= 0} {
        if {![regexp {^(.+),([^,]+),([^,]+),(-?[0-9.]+),(-?[0-9.]+),(-?[-+0-9.eE]+)$} $line -> name term layer x y volts]} {
            fail "unexpected line in $voltages: $line"
        }
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        if {[dict exists $terminals $name]} {
            if {![regexp "^${net}_\\d+\$" $term]} {
                fail "$name has terminal $term on $net"
            }
            set entry [dict get $terminals $name]
            lset entry 0 [expr {[lindex $entry 0] + 1}]
            if {$drop > [lindex $entry 1]} {
                set entry [list [lindex $entry 0] $drop $x $y]
            }
            dict set terminals $name $entry
            continue
        }
        set group [expr {$name in $srams ? "srams" : "top"}]
        if {$drop > [lindex [dict get $worst $group $net] 0]} {
            dict set worst $group $net [list $drop $name $x $y]
        }
    }
    close $file

    # Lane current through its M5 to M6 vias
    set via_current [dict create]
    foreach name $lanes {
        dict set via_current $name 0.0
    }
    set file [open $currents]
    gets $file header
    while {[gets $file line] >= 0} {
        if {[string range $line 0 2] ne "M5,"} {
            continue
        }
        lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amps
        if {$layer1 ne "M6"} {
            continue
        }
        dict for {name box} $boxes {
            lassign $box left bottom right top
            if {$x0 >= $left && $x0 <= $right && $y0 >= $bottom && $y0 <= $top} {
                dict set via_current $name [expr {[dict get $via_current $name] + $amps}]
                break
            }
        }
    }
    close $file

    # Lane pin figures
    set lane_ma [expr {$lane_mw / $supply}]
    foreach name [lsort $lanes] {
        lassign [dict get $terminals $name] count drop x y
        if {$count != [dict get $pieces $net]} {
            fail "$voltages holds $count $net terminals of $name, the lane view has [dict get $pieces $net]"
        }
        set via_ma [expr {1000.0 * [dict get $via_current $name]}]
        if {abs($via_ma - $lane_ma) > 0.01 * $lane_ma} {
            fail [format "the vias on the straps of %s carry %.2f mA of %s, the lane draws %.2f mA" $name $via_ma $net $lane_ma]
        }
        lappend rows [list $name $net $drop $x $y $count $via_ma]
        if {$drop > [lindex [dict get $worst lanes $net] 0]} {
            dict set worst lanes $net [list $drop $name $x $y]
        }
    }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

proc percent {volts} {
    global supply
    return [expr {100.0 * $volts / $supply}]
}

# Checks
set top_limit  2.0
set rail_limit 3.0
set lane_pct [percent [expr {max([lindex [dict get $worst lanes VDD] 0], [lindex [dict get $worst lanes VSS] 0])}]]
set sum_pct  [expr {$lane_pct + $lane_own}]
set pass [expr {$lane_pct <= $top_limit && $sum_pct <= $rail_limit}]

# Table
set text {}
lappend text [format "Static IR drop at the lane supply pins of fenugreek_cdu, %.2f V, SS" $supply]
lappend text ""
lappend text [format "%-18s %s" "top DEF" $top_def]
lappend text [format "%-18s %s" "parasitics" $parasitics]
lappend text [format "%-18s %s, %d VDD and %d VSS pieces of at most %.3f um" "lane view" \
    $split_lef [dict get $pieces VDD] [dict get $pieces VSS] $longest]
lappend text [format "%-18s %s, scale %g" "lane power" $lane_source $scale]
lappend text [format "%-18s %g on every data input, propagated" "cell activity" $activity]
lappend text [format "%-18s %s straps on M9" "sources" [join $sources " and "]]
lappend text ""
lappend text [format "%-18s %6s %10s" group count mW]
lappend text [format "%-18s %6d %10.2f" lanes [llength $lanes] $lanes_mw]
lappend text [format "%-18s %6d %10.2f" SRAMs [llength $srams] $srams_mw]
lappend text [format "%-18s %6s %10.2f" "top cells" "" $cells_mw]
lappend text [format "%-18s %6s %10.2f" total "" $total_mw]
lappend text ""
lappend text [format "%-18s %-4s %8s %7s %9s %9s %6s %8s" instance net mV % "x um" "y um" pins "via mA"]
foreach row $rows {
    lassign $row name net drop x y count via_ma
    lappend text [format "%-18s %-4s %8.2f %7.3f %9.3f %9.3f %6d %8.2f" \
        $name $net [expr {1000 * $drop}] [percent $drop] $x $y $count $via_ma]
}
foreach {group label} {top "top cells" srams SRAMs} {
    foreach net {VDD VSS} {
        lassign [dict get $worst $group $net] drop name x y
        lappend text [format "%-18s %-4s %8.2f %7.3f %9.3f %9.3f  %s" \
            $label $net [expr {1000 * $drop}] [percent $drop] $x $y $name]
    }
}
lappend text ""
lappend text [format "%-36s %8s %8s %7s" check % limit result]
lappend text [format "%-36s %8.3f %8.2f %7s" "lanes, worst pin" $lane_pct $top_limit \
    [expr {$lane_pct <= $top_limit ? "PASS" : "FAIL"}]]
lappend text [format "%-36s %8.3f %8.2f %7s" [format "lanes plus the lane's own %.3f" $lane_own] $sum_pct $rail_limit \
    [expr {$sum_pct <= $rail_limit ? "PASS" : "FAIL"}]]
lappend text ""
lappend text [expr {$pass ? "IR LANE PINS PASS" : "IR LANE PINS FAIL"}]

set file [open $report w]
puts $file [join $text \n]
close $file
puts [join $text \n]
exit [expr {$pass ? 0 : 1}]
