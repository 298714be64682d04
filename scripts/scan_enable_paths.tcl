# ==================================================================
# scan_enable_paths.tcl  Timing of the scan_en net in shift mode
# ==================================================================

# Every timing check in the fanout of scan_en (the flops' scan selects,
# the clock gates' test enables and, at the top, the lanes' scan_en
# pins) must be reached by a timed path from the port, in setup and in
# hold. A held or cut scan_en leaves them without one, and that fails.
# The tester's lead is the time that scan_en must be stable at the pin
# before the next clock edge: the period less the latest change that
# still meets every setup check.
proc scan_enable_check {label} {
    set port [get_ports -quiet scan_en]
    if {$port eq ""} {
        puts "scan_en $label: the design has no scan_en port  FAIL"
        return 0
    }
    # Scan selects and test enables of every leaf cell, and the lanes'
    # scan_en pins where a lane is a timing view
    set expected [dict create]
    foreach pin [get_pins -quiet -hierarchical */SE] {
        if {[get_property $pin lib_pin_name] eq "SE"} {
            dict set expected [get_full_name $pin] 1
        }
    }
    # In a flat netlist the lanes' scan_en pins are hierarchical and end
    # no path, and their scan selects are counted above.
    foreach pin [get_pins -quiet -hierarchical */scan_en] {
        if {![get_property $pin is_hierarchical] && [get_property $pin lib_pin_name] eq "scan_en"} {
            dict set expected [get_full_name $pin] 1
        }
    }
    if {[dict size $expected] == 0} {
        puts "scan_en $label: no scan select or test enable found  FAIL"
        return 0
    }

    set period [get_property [get_clocks clk] period]
    set failed 0
    set figures [dict create]
    foreach check {max min} {
        set kind [dict get {max setup min hold} $check]
        set ends [find_timing_paths -from $port -path_delay $check \
            -group_path_count [expr {[dict size $expected] + 10}] -endpoint_path_count 1]
        set timed [dict create]
        set worst_slack ""
        set worst_arrival ""
        set worst_pin ""
        set start_arrival ""
        foreach end $ends {
            set pin [get_full_name [get_property $end endpoint]]
            set points [get_property $end points]
            set first [get_property [lindex $points 0] arrival]
            set last [get_property [lindex $points end] arrival]
            set slack [get_property $end slack]
            dict set timed $pin 1
            if {$start_arrival eq "" || $first > $start_arrival} {
                set start_arrival $first
            }
            if {$worst_slack eq "" || $slack < $worst_slack} {
                set worst_slack $slack
            }
            if {$check eq "max" && ($worst_arrival eq "" || $last > $worst_arrival)} {
                set worst_arrival $last
                set worst_pin $pin
            }
        }

        set untimed {}
        foreach pin [dict keys $expected] {
            if {![dict exists $timed $pin]} {
                lappend untimed $pin
            }
        }
        if {[llength $untimed]} {
            puts [format "scan_en %s: %d of %d scan selects and test enables have no %s path from scan_en, e.g. %s  FAIL" \
                $label [llength $untimed] [dict size $expected] $kind [lrange $untimed 0 2]]
            incr failed
            continue
        }
        if {$worst_slack < 0} {
            incr failed
        }
        dict set figures $kind [list $worst_slack $start_arrival]
        if {$check eq "max"} {
            puts [format "scan_en %s setup: %d checks, worst arrival %.1f ps at %s (%.1f ps after the pin), slack %.1f ps  %s" \
                $label [dict size $timed] $worst_arrival $worst_pin [expr {$worst_arrival - $start_arrival}] \
                $worst_slack [expr {$worst_slack < 0 ? "FAIL" : "PASS"}]]
            puts [format "scan_en %s setup: scan_en must be stable at its pin %.1f ps before the next clock edge at %.1f ns" \
                $label [expr {$period - $start_arrival - $worst_slack}] [expr {$period / 1000.0}]]
        } else {
            set earliest [expr {$start_arrival - $worst_slack}]
            puts [format "scan_en %s hold: %d checks, slack %.1f ps, so scan_en may change from %.1f ps %s a clock edge  %s" \
                $label [dict size $timed] $worst_slack [expr {abs($earliest)}] \
                [expr {$earliest < 0 ? "before" : "after"}] [expr {$worst_slack < 0 ? "FAIL" : "PASS"}]]
        }
    }
    return [expr {$failed == 0}]
}
