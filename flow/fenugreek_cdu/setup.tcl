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
