# ==================================================================
# setup.tcl  Top-level settings shared by every stage
# ==================================================================

source flow/common/asap7.tcl

set build   $::env(TOP_BUILD)
set vts     $::env(TOP_VT)
set views   $::env(TOP_VIEWS)
set macros  {fakeram7_256x256}
set sdc     constraints/fenugreek_cdu_func.sdc

set_thread_count $::env(THREADS)

# Outside part of every lane port budget (specification, section 8.4)
set lane_budget 656.6

# M5 supply straps of the core grid, which the south and north pins
# keep clear of
set m5_strap_pitch   4.32
set m5_strap_offset  1.08
set m5_strap_width   0.12
set m5_strap_spacing 0.072

# Cells the resizer may not pick: the platform's bars, the scan and
# clock-gate cells that scripts place, and DFFHQx4, which has no scan
# twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Kit libraries, the SRAM view and the lane's own view of each corner
proc top_read_libs {corners} {
    global vts macros views
    asap7_read_libs $vts $macros $corners
    foreach corner $corners {
        read_liberty -corner $corner $views/cdu_lane_$corner.lib
    }
}

proc top_read_lefs {} {
    global vts macros views
    asap7_read_lefs $vts $macros
    read_lef $views/cdu_lane.lef
}

# Constraints that match nothing stop the run.
proc top_read_sdc {file} {
    utl::redirectStringBegin
    set failed [catch {read_sdc $file} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$failed} {
        error $message
    }
    if {[regexp -line {^.*(not found|matches nothing).*$} $log line]} {
        error "fenugreek_cdu: $file names an object that does not exist: $line"
    }
}

proc top_open {stage corners} {
    global build sdc dont_use
    top_read_libs $corners
    read_db $build/$stage.odb
    top_read_sdc $sdc
    asap7_wire_rc
    set_dont_use $dont_use
}

proc top_save {stage} {
    global build
    write_db $build/$stage.odb
}

# Instances whose names start with one of the prefixes, as a list of dbInst
proc insts_named {prefixes} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        foreach prefix $prefixes {
            if {[string match "${prefix}*" $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# The top routes signals on M2 to M7, over the lanes too. M8 and M9
# carry the grid. Clock nets keep to M6 and M7, the layers of least
# resistance. With M4 to M7 the routed top ran nets of the tree up to
# three times their placed length, partly on M3 (run 10).
proc top_layers {} {
    set_routing_layers -signal M2-M7 -clock M6-M7
}

proc top_report {title} {
    puts "fenugreek_cdu: $title"
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    report_design_area
}

# ------------------------------------------------------------------
# Clock groups
# ------------------------------------------------------------------

# Insertion delay of the lane from its SS view, midway between the
# clock tree paths of its earliest and latest register
proc lane_insertion {} {
    global views
    set lib [read [set file [open $views/cdu_lane_ss.lib]]][close $file]
    set pattern {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
    set paths [dict create]
    foreach {match kind value} [regexp -all -inline $pattern $lib] {
        dict set paths $kind $value
    }
    if {![dict exists $paths min] || ![dict exists $paths max]} {
        error "fenugreek_cdu: the lane's SS view gives no clock tree path on clk"
    }
    return [list [expr {([dict get $paths min] + [dict get $paths max]) / 2}] \
        [dict get $paths min] [dict get $paths max]]
}

proc percentile {sorted fraction} {
    return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# Top registers on port paths: those reached from an input port, or
# reaching an output port, through logic alone. The clock and scan
# ports are left out, since their nets reach every register.
proc port_registers {} {
    set block [ord::get_db_block]
    set names [dict create]
    foreach bterm [$block getBTerms] {
        if {[regexp {^(clk|scan_en|scan_in.*|scan_out.*)$} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set nets [list [$bterm getNet]]
        set seen [dict create]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set io [$iterm getIoType]
                if {[string match SDFH* [$master getName]]} {
                    if {($input && [[$iterm getMTerm] getName] eq "D") || (!$input && $io eq "OUTPUT")} {
                        dict set names [$inst getName] 1
                    }
                    continue
                }
                if {[$master getType] ne "CORE" || [string match ICG* [$master getName]]} {
                    continue
                }
                foreach other [$inst getITerms] {
                    if {[$other getSigType] in {POWER GROUND} || [$other getNet] eq "NULL"} {
                        continue
                    }
                    if {($input && [$other getIoType] eq "OUTPUT") || (!$input && [$other getIoType] eq "INPUT" && $io eq "OUTPUT")} {
                        lappend nets [$other getNet]
                    }
                }
            }
        }
    }
    return [dict keys $names]
}

# Latency and skew of every clock group at SS, one line each
proc clock_report {title} {
    set block [ord::get_db_block]
    lassign [lane_insertion] insertion earliest latest
    set registers {}
    set groups [dict create]
    set slew 0.0
    set slew_pin ""
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match SDFH* $master]} {
            continue
        }
        set pin [get_pins [$inst getName]/CLK]
        set arrival [get_property $pin arrival_max_rise]
        lappend registers $arrival
        if {[get_property $pin slew_max_rise] > $slew} {
            set slew [get_property $pin slew_max_rise]
            set slew_pin [get_full_name $pin]
        }
        set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
        set group ungated
        while {$driver ne "NULL"} {
            set source [$driver getInst]
            if {[string match ICG* [[$source getMaster] getName]]} {
                set group [$source getName]
                break
            }
            set input [$source findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                break
            }
            set driver [[$input getNet] getFirstOutput]
        }
        dict lappend groups $group $arrival
    }
    set sorted [lsort -real $registers]
    set average [mean $registers]
    set p5  [percentile $sorted 0.05]
    set p95 [percentile $sorted 0.95]
    puts "fenugreek_cdu: clock groups $title, SS, ps"
    puts [format "  %-34s %8s %8s %8s %8s %8s" group count mean "5%" "95%" spread]
    puts [format "  %-34s %8d %8.1f %8.1f %8.1f %8.1f" "top registers" [llength $sorted] $average $p5 $p95 [expr {$p95 - $p5}]]
    foreach group [lsort [dict keys $groups]] {
        set values [lsort -real [dict get $groups $group]]
        puts [format "  %-34s %8d %8.1f %8.1f %8.1f %+8.1f" $group [llength $values] [mean $values] \
            [percentile $values 0.05] [percentile $values 0.95] [expr {[mean $values] - $average}]]
    }
    puts [format "  %-34s %8s %8s %8s %8s %8s" lane tap insert total "" "to mean"]
    foreach index {0 1 2 3} {
        set tap [get_property [get_pins u_lane$index/clk] arrival_max_rise]
        if {[get_property [get_pins u_lane$index/clk] slew_max_rise] > $slew} {
            set slew [get_property [get_pins u_lane$index/clk] slew_max_rise]
            set slew_pin u_lane$index/clk
        }
        puts [format "  %-34s %8.1f %8.1f %8.1f %8s %+8.1f" u_lane$index $tap $insertion \
            [expr {$tap + $insertion}] "" [expr {$tap + $insertion - $average}]]
    }
    puts [format "  lane insertion %.1f to %.1f ps, the lane's registers span %+.1f to %+.1f ps about the tap's figure" \
        $earliest $latest [expr {$earliest - $insertion}] [expr {$latest - $insertion}]]
    set worst 0.0
    set count 0
    foreach name [port_registers] {
        set offset [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - $average}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
        incr count
    }
    puts [format "  %-34s %8d %8s %8s %8s %+8.1f" "port registers, worst" $count "" "" "" $worst]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
            set pin [get_pins [$inst getName]/clk]
            set arrival [get_property $pin arrival_max_rise]
            if {[get_property $pin slew_max_rise] > $slew} {
                set slew [get_property $pin slew_max_rise]
                set slew_pin [get_full_name $pin]
            }
            puts [format "  %-34s %8s %8.1f %8s %8s %+8.1f" [$inst getName] "" $arrival "" "" [expr {$arrival - $average}]]
        }
    }
    puts [format "  %-34s %8s %8.1f  %s" "clock slew at sinks, worst" "" $slew $slew_pin]
}

# ------------------------------------------------------------------
# Path classes
# ------------------------------------------------------------------

# Worst setup path of a class, split into launch clock, clock to
# output, logic, repeaters, wire and capture clock. Delays on a cell's
# output pin count as logic, or as repeaters for buffers and
# inverters, and those on an input pin as wire.
proc path_breakdown {title args} {
    utl::redirectStringBegin
    report_checks -path_delay max -format full_clock_expanded -digits 1 {*}$args
    set text [utl::redirectStringEnd]
    if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]} {
        puts "fenugreek_cdu: $title: no path"
        return
    }
    regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack
    set start [string map {\\ {}} $start]
    set end [string map {\\ {}} $end]
    set part launch
    set sums [dict create launch 0.0 clock_to_output 0.0 logic 0.0 repeaters 0.0 wire 0.0 capture 0.0]
    set edges 0
    foreach line [split $text \n] {
        if {[regexp {clock clk \(rise edge\)} $line]} {
            incr edges
            set part [expr {$edges == 1 ? "launch" : "capture"}]
            continue
        }
        if {[regexp {data arrival time} $line]} {
            set part none
            continue
        }
        if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> increment total pin cell]} {
            continue
        }
        set pin [string map {\\ {}} $pin]
        set owner [string range $pin 0 [expr {[string last / $pin] - 1}]]
        switch $part {
            launch {
                if {$owner eq $start && $cell ni {in out}} {
                    set direction [get_property [get_pins $pin] direction]
                    if {$direction eq "output"} {
                        dict set sums clock_to_output $increment
                        set part data
                        continue
                    }
                }
                dict set sums launch [expr {[dict get $sums launch] + $increment}]
            }
            data {
                if {$cell in {in out}} {
                    dict set sums wire [expr {[dict get $sums wire] + $increment}]
                } elseif {[get_property [get_pins $pin] direction] eq "output"} {
                    set kind [expr {[regexp {^(BUF|INV|HB)} $cell] ? "repeaters" : "logic"}]
                    dict set sums $kind [expr {[dict get $sums $kind] + $increment}]
                } else {
                    dict set sums wire [expr {[dict get $sums wire] + $increment}]
                }
            }
            capture {
                dict set sums capture [expr {[dict get $sums capture] + $increment}]
            }
        }
    }
    puts [format "fenugreek_cdu: %-18s slack %7.1f  launch %6.1f  clk-to-q %6.1f  logic %6.1f  repeaters %6.1f  wire %6.1f  capture %6.1f  %s -> %s" \
        $title $slack [dict get $sums launch] [dict get $sums clock_to_output] [dict get $sums logic] \
        [dict get $sums repeaters] [dict get $sums wire] [dict get $sums capture] $start $end]
    puts $text
}

# Worst setup slack and budget use of every lane port group. The
# outside use counts from the mean register latency, so that inside
# and outside add up to the period less the setup uncertainty.
proc lane_port_report {reference period uncertainty} {
    global lane_budget
    set rows [dict create]
    foreach index {0 1 2 3} {
        foreach pin [get_pins u_lane$index/*] {
            set name [get_property $pin lib_pin_name]
            if {[regexp {^(clk|VDD|VSS)$} $name]} {
                continue
            }
            set group [regsub {\[\d+\]$} $name {}]
            set slack [get_property $pin slack_max]
            if {$slack eq "" || $slack > 1e6} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            set arrival [expr {max($arrival, [get_property $pin arrival_max_fall])}]
            set key [list u_lane$index $group [get_property $pin direction]]
            if {![dict exists $rows $key] || $slack < [lindex [dict get $rows $key] 0]} {
                dict set rows $key [list $slack $arrival]
            }
        }
    }
    puts [format "  %-8s %-22s %-6s %9s %9s %9s" lane port dir slack inside outside]
    set over 0
    foreach key [lsort [dict keys $rows]] {
        lassign $key lane group direction
        lassign [dict get $rows $key] slack arrival
        set from_mean [expr {$arrival - $reference}]
        set rest [expr {$period - $uncertainty - $slack - $from_mean}]
        if {$direction eq "input"} {
            set inside $rest
            set outside $from_mean
        } else {
            set inside $from_mean
            set outside $rest
        }
        set mark ""
        if {$outside > $lane_budget} {
            set mark over
            incr over
        }
        puts [format "  %-8s %-22s %-6s %9.1f %9.1f %9.1f %s" $lane $group $direction $slack $inside $outside $mark]
    }
    puts [format "fenugreek_cdu: %d of %d lane port groups over the outside budget of %.1f ps" \
        $over [dict size $rows] $lane_budget]
}

proc register_mean {} {
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        }
    }
    return [mean $arrivals]
}

# Worst path of each class: out of a lane, into a lane, and between
# the top's own registers and SRAMs
proc path_classes {} {
    set lane_outputs {}
    set lane_inputs {}
    foreach pin [get_pins u_lane*/*] {
        set name [get_property $pin lib_pin_name]
        if {[regexp {^(clk|VDD|VSS)$} $name]} {
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            lappend lane_outputs $pin
        } else {
            lappend lane_inputs $pin
        }
    }
    set centre [concat [get_cells -filter "ref_name =~ SDFH*" *] [get_cells -filter "ref_name == fakeram7_256x256" *]]
    path_breakdown "lane to centre" -through $lane_outputs
    path_breakdown "centre to lane" -through $lane_inputs
    path_breakdown "inside the centre" -from $centre -to $centre
}

# ------------------------------------------------------------------
# Fence members
# ------------------------------------------------------------------

# Members of a fenced group that the legalizer left outside their
# region are moved to its nearest point and legalized again. After the
# setup repair the legalizer left 8 to 13 register-block flip-flops
# just outside the fence and failed its own region check (DPL-0008).
proc fenced_outside {} {
    set count 0
    foreach group [[ord::get_db_block] getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        set box [lindex [$region getBoundaries] 0]
        foreach inst [$group getInsts] {
            set cell [$inst getBBox]
            if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] ||
                [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
                incr count
            }
        }
    }
    return $count
}

# The legalizer's region check also fails on register-block cells that
# lie inside the fence by their bounding box (13 after the setup
# repair), so that one check is judged by the bounding boxes. Every
# other failure of check_placement stops the run.
proc top_check_placement {} {
    utl::redirectStringBegin
    set failed [catch {check_placement -verbose} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {!$failed} {
        return
    }
    set checks [regexp -all -inline {DPL-00[0-9][0-9]\] [A-Za-z ]+check failed} $log]
    set others [lsearch -all -inline -not -glob $checks {DPL-0008*}]
    if {[llength $others] || ![llength $checks] || [fenced_outside]} {
        error $message
    }
    puts "fenugreek_cdu: region check failed in the legalizer, but no fenced cell lies outside its region"
}

proc legalize_fenced {} {
    set block [ord::get_db_block]
    detailed_placement -max_displacement {150 40}
    for {set pass 0} {$pass < 3} {incr pass} {
        set moved 0
        foreach group [$block getGroups] {
            set region [$group getRegion]
            if {$region eq "NULL"} {
                continue
            }
            set box [lindex [$region getBoundaries] 0]
            foreach inst [$group getInsts] {
                set cell [$inst getBBox]
                if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] &&
                    [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
                    continue
                }
                set x [expr {min(max([$cell xMin], [$box xMin]), [$box xMax] - [$cell getDX])}]
                set y [expr {min(max([$cell yMin], [$box yMin]), [$box yMax] - [$cell getDY])}]
                $inst setLocation $x $y
                incr moved
            }
        }
        if {!$moved} {
            return
        }
        puts "fenugreek_cdu: $moved fenced cells moved back into their region"
        detailed_placement -max_displacement {150 40}
    }
}
