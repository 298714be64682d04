# ==================================================================
# flat_timing.tcl  Flat timing of lanes and top, one mode and corner
# ==================================================================
# sta -no_init -exit scripts/flat_timing.tcl, with FLAT_MODE (func or
# shift), FLAT_CORNER (SS or FF), FLAT_OUT and the inputs of
# flat_link.tcl.

source [file join [file dirname [info script]] flat_link.tcl]

set out [flat_setting FLAT_OUT build/flat_timing]
file mkdir $out
set label ${flat_mode}_$flat_corner

# Setup is judged at SS, hold at SS and FF
set checks [expr {$flat_corner eq "SS" ? {max min} : {min}}]

# ------------------------------------------------------------------
# Violations
# ------------------------------------------------------------------

# Every lane port is registered, so a path that starts in one lane or
# the top and ends in another crossed a lane budget. Each level passed
# such a path on its own: the budgets hid it.
proc owner {name} {
    global lanes
    foreach lane $lanes {
        if {[string match $lane/* $name]} {
            return $lane
        }
    }
    return top
}

set limit 100000
set failed 0
foreach check $checks {
    set kind [dict get {max setup min hold} $check]
    set listing $out/${label}_$kind.txt
    sta::redirect_file_begin $listing
    report_checks -path_delay $check -slack_max 0.0 -group_path_count $limit -endpoint_path_count 1 \
        -format summary -digits 1
    sta::redirect_file_end
    set worst [expr {$check eq "max" ? [worst_slack -max] : [worst_slack -min]}]
    set total [expr {$check eq "max" ? [total_negative_slack -max] : [total_negative_slack -min]}]

    set file [open $listing]
    set lines [split [read $file] \n]
    close $file
    set violations 0
    set hidden 0
    set shown 0
    foreach line $lines {
        if {![regexp {^(\S+) \(\S+\)\s+(\S+) \(\S+\)\s+(-?[\d.]+)\s*$} $line -> from to slack]} {
            continue
        }
        incr violations
        if {[owner $from] ne [owner $to]} {
            incr hidden
            if {$shown < 20} {
                puts "    hidden $kind [format %7.1f $slack]  $from -> $to"
                incr shown
            }
        }
    }
    if {$violations >= $limit} {
        puts "flat: the listing stops at $limit violations"
    }
    if {$violations == 0 && $worst < 0} {
        flat_fail "$kind slack is $worst but $listing lists no violation"
    }

    set ok [expr {$violations == 0}]
    if {!$ok} {
        incr failed
    }
    puts [format "flat %-6s %-3s %-6s worst %8.1f ps  total %10.1f ps  %6d violations  %5d hidden by budgets  %s" \
        $flat_mode $flat_corner $kind $worst $total $violations $hidden [expr {$ok ? "PASS" : "FAIL"}]]
}
puts "flat: every violation is listed in $out/${label}_*.txt"

if {$failed || !$flat_parasitics} {
    exit 1
}
exit 0
