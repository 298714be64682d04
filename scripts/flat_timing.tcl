# ==================================================================
# flat_timing.tcl  Flat timing of lanes and top, one mode and corner
# ==================================================================
# sta -no_init -exit scripts/flat_timing.tcl, with FLAT_MODE (func or
# shift), FLAT_CORNER (SS or FF), FLAT_OUT and the inputs of
# flat_link.tcl.

source [file join [file dirname [info script]] flat_link.tcl]
source [file join [file dirname [info script]] flat_ports.tcl]
source [file join [file dirname [info script]] scan_enable_paths.tcl]

file mkdir $flat_out
set label ${flat_mode}_$flat_corner
set budgets [lane_budgets constraints/cdu_lane_$flat_mode.sdc]

# Setup is judged at SS, hold at SS and FF
set checks [expr {$flat_corner eq "SS" ? {max min} : {min}}]

proc owner {name} {
    global lanes
    foreach lane $lanes {
        if {[string match $lane/* $name]} {
            return $lane
        }
    }
    return top
}

proc read_lines {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    return $lines
}

# Arrivals read before the first timing update crash the timer
worst_slack -max
puts "flat: timing updated in [flat_elapsed] s"

set references {}
foreach lane $lanes {
    dict set references $lane [lane_reference $lane]
    puts [format "flat: %s flip-flops clocked at %.1f ps on average" $lane [dict get $references $lane]]
}
set port_bits [lane_port_bits $lanes]

set limit 1000000
set failed 0
foreach check $checks {
    set kind [dict get {max setup min hold} $check]

    # --------------------------------------------------------------
    # Every violating endpoint
    # --------------------------------------------------------------

    set listing $flat_out/${label}_$kind.txt
    sta::redirect_file_begin $listing
    report_checks -path_delay $check -slack_max 0.0 -group_path_count $limit -endpoint_path_count 1 \
        -format summary -digits 1
    sta::redirect_file_end
    set worst [worst_slack -$check]
    set total [total_negative_slack -$check]

    set violations 0
    set crossing 0
    foreach line [read_lines $listing] {
        if {[regexp {^(\S+) \(\S+\)\s+(\S+) \(\S+\)\s+(-?[\d.]+)\s*$} $line -> from to slack]} {
            incr violations
            if {[owner $from] ne [owner $to]} {
                incr crossing
            }
        } elseif {![regexp {^(Startpoint\s+Endpoint\s+Slack|-+|No paths found\.|\s*)$} $line]} {
            flat_fail "unexpected line in $listing: $line"
        }
    }
    if {$violations >= $limit} {
        flat_fail "the listing stops at $limit violations"
    }
    if {$violations == 0 && $worst < 0} {
        flat_fail "$kind slack is $worst but $listing lists no violation"
    }

    # --------------------------------------------------------------
    # Lane port bits against the lane budgets
    # --------------------------------------------------------------

    # A bit is over its budget when its flat slack is below the slack
    # that the lane's own timing implied for it.
    set table $flat_out/${label}_${kind}_ports.txt
    set file [open $table w]
    puts $file [format "%-8s %-28s %-4s %9s %9s %9s %9s  %s" lane port dir slack implied outside budget verdict]
    set timed 0
    set untimed 0
    set over 0
    set over_violating 0
    foreach bit $port_bits {
        lassign $bit lane pin group direction
        set name [get_full_name $pin]
        set figures [port_use $lane $pin $direction $check [dict get $references $lane] $budgets]
        if {![llength $figures]} {
            incr untimed
            puts $file [format "%-8s %-28s %-4s %9s" $lane [lindex [split $name /] end] [string range $direction 0 2] untimed]
            continue
        }
        incr timed
        lassign $figures inside outside slack implied
        set budget [dict get $budgets ${direction}_$check]
        set verdict within
        if {$slack < $implied - 0.05} {
            set verdict over
            incr over
            if {$slack < 0} {
                incr over_violating
            }
            if {$over <= 20} {
                puts [format "    over budget %-5s %-34s slack %7.1f ps, implied %7.1f ps" $kind $name $slack $implied]
            }
        }
        puts $file [format "%-8s %-28s %-4s %9.1f %9.1f %9.1f %9.1f  %s" $lane [lindex [split $name /] end] \
            [string range $direction 0 2] $slack $implied $outside $budget $verdict]
    }
    close $file

    set ok [expr {$violations == 0}]
    if {!$ok} {
        incr failed
    }
    puts [format "flat %-5s %-2s %-5s worst %8.1f ps  total %11.1f ps  %6d violations  %5d across a lane edge  %s" \
        $flat_mode $flat_corner $kind $worst $total $violations $crossing [expr {$ok ? "PASS" : "FAIL"}]]
    puts [format "flat %-5s %-2s %-5s lane port bits: %d timed, %d untimed, %d over budget, %d of them violating" \
        $flat_mode $flat_corner $kind $timed $untimed $over $over_violating]
}

# scan_en across both levels
if {$flat_mode eq "shift" && ![scan_enable_check "flat $flat_corner"]} {
    incr failed
}

puts "flat: violations are listed in $flat_out/${label}_*.txt"
puts "flat: $label took [flat_elapsed] s, peak memory [flat_peak_memory]"

if {$failed || [llength $flat_trial]} {
    exit 1
}
exit 0
