# ==================================================================
# setup.tcl  Lane settings shared by every stage
# ==================================================================

source flow/common/asap7.tcl

set build   $::env(LANE_BUILD)
set vts     $::env(LANE_VT)
set macros  {fakeram7_64x256 fakeram7_256x32}
set sdc     constraints/cdu_lane_func.sdc

set_thread_count $::env(THREADS)

# Cells the resizer may not pick: the platform's bars, the clock gates
# that the RTL places, and DFFHQx4, which has no scan twin. SDFH stays
# free so that the swapped flops can be sized.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*}

# M5 supply straps, which pins.tcl keeps its M5 pins clear of
set strap_width   0.12
set strap_spacing 0.072
set strap_pitch   4.32
set strap_offset  1.08

# Constraints that match nothing stop the run.
proc lane_read_sdc {file} {
    utl::redirectStringBegin
    set failed [catch {read_sdc $file} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$failed} {
        error $message
    }
    if {[regexp -line {^.*STA-\d+.*(not found|no valid objects).*$} $log line]} {
        error "cdu_lane: $file names an object that does not exist: $line"
    }
}

# The scan input checks of the flops hold only while scan_en is 1, so
# the flow leaves scan_en free to give the chains hold repair too. It
# is static in functional operation and has 2.5 ns in shift, so its
# setup is not repaired at this period.
proc lane_constrain {} {
    global sdc
    lane_read_sdc $sdc
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

proc lane_open {stage corners} {
    global build vts macros dont_use
    asap7_read_libs $vts $macros $corners
    read_db $build/$stage.odb
    lane_constrain
    asap7_wire_rc
    set_dont_use $dont_use
}

# Lanes route M1 to M5. Signals start at M2 and the clock at M4.
proc lane_layers {} {
    set_routing_layers -signal M2-M5 -clock M4-M5
    set_global_routing_layer_adjustment M2-M5 0.25
}

# Cells that a stage adds get their supplies before the database is
# written.
proc lane_save {stage} {
    global build
    global_connect
    write_db $build/$stage.odb
}

# Slack, area and the share of each threshold voltage
proc lane_report {stage} {
    global build
    file mkdir $build/reports
    set block [ord::get_db_block]
    set counts [dict create L 0 R 0 SL 0]
    set total 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
            dict incr counts $vt
            incr total
        }
    }
    puts [format "cdu_lane %s: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" $stage $total \
        [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
        [expr {100.0 * [dict get $counts SL] / max($total, 1)}]]
    report_design_area
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {fanout cap slew} -format full_clock_expanded > $build/reports/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
        > $build/reports/$stage.hold.rpt
}
