# ==================================================================
# scan_shift.tcl  Scan shift simulation through every chain
# ==================================================================
# tclsh scripts/scan_shift.tcl cdu_lane|fenugreek_cdu ?-lane NETLIST?
#     ?-top NETLIST? ?-lane-lef LEF?

set options [dict create -lane build/cdu_lane/6_final.v -top build/fenugreek_cdu/6_final.v \
    -lane-lef build/cdu_lane/views/cdu_lane.lef]
set level [lindex $argv 0]
foreach {key value} [lrange $argv 1 end] {
    if {![dict exists $options $key]} {
        puts stderr "scan_shift: unknown option $key"
        exit 1
    }
    dict set options $key [file normalize $value]
}
cd [file dirname [file dirname [file normalize [info script]]]]

proc fail {message} {
    puts stderr "scan_shift: $message"
    if {[info exists ::work]} {
        file delete -force $::work
    }
    exit 1
}

proc run {log args} {
    if {[catch {exec {*}$args >& $log} message]} {
        set file [open $log]
        set text [read $file]
        close $file
        puts stderr [join [lrange [split $text \n] end-30 end] \n]
        fail "[lindex $args 0] failed, see above"
    }
}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

switch $level {
    cdu_lane {
        set chain_count 4
        set exports [list lane [dict get $options -lane] cdu_lane {}]
    }
    fenugreek_cdu {
        set chain_count 20
        set exports [list lane [dict get $options -lane] cdu_lane {} \
                          top  [dict get $options -top]  fenugreek_cdu [dict get $options -lane-lef]]
    }
    default {
        fail "usage: scan_shift.tcl cdu_lane|fenugreek_cdu ?-lane NETLIST? ?-top NETLIST? ?-lane-lef LEF?"
    }
}
foreach tool {openroad yosys iverilog vvp} {
    if {[auto_execok $tool] eq ""} {
        fail "$tool is not installed"
    }
}
foreach {name netlist module lef} $exports {
    foreach file [concat $netlist $lef] {
        if {![file readable $file]} {
            fail "cannot read $file"
        }
    }
}
set models [glob -nocomplain sim/*.sv]
if {![llength $models]} {
    fail "no macro or clock-gate models under sim/"
}

set work [exec mktemp -d [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] scan_shift.XXXXXX]]

# ------------------------------------------------------------------
# Chains traced in each netlist
# ------------------------------------------------------------------

foreach {name netlist module lef} $exports {
    file mkdir $work/$name
    set ::env(SCAN_NETLIST) $netlist
    set ::env(SCAN_TOP)     $module
    set ::env(SCAN_LEF)     $lef
    set ::env(SCAN_OUT)     $work/$name
    run $work/$name/export.log openroad -exit -no_init -no_splash -threads 1 scripts/scan_export.tcl
    set file [open $work/$name/export.log]
    foreach line [split [read $file] \n] {
        if {[string match scan_export:* $line]} {
            puts "    $line"
        }
    }
    close $file
    set file [open $work/$name/chains.txt]
    set chains($name) [split [string trim [read $file]] \n]
    close $file
}

# A chain of the top that passes a lane takes that lane chain's flops
# and inversions.
foreach entry $chains(lane) {
    lassign $entry start end flops inversions
    regexp {\[(\d+)\]} $start -> index
    set lane_chain($index) [list $flops $inversions]
}
set plusargs {}
set segments {}
set chain_lines [expr {$level eq "cdu_lane" ? $chains(lane) : $chains(top)}]
if {[llength $chain_lines] != $chain_count} {
    fail "$level has [llength $chain_lines] scan inputs, not $chain_count"
}
foreach entry $chain_lines {
    lassign $entry start end flops inversions lanes
    regexp {\[(\d+)\]} $start -> index
    if {$end ne "scan_out\[$index\]"} {
        fail "the chain from $start ends at $end"
    }
    foreach segment $lanes {
        lappend segments $segment
        regexp {/(\d+)$} $segment -> lane_index
        lassign $lane_chain($lane_index) lane_flops lane_inversions
        incr flops $lane_flops
        incr inversions $lane_inversions
    }
    if {$flops == 0} {
        fail "the chain from $start holds no flop"
    }
    set expected($index) [list $flops [expr {$inversions % 2}]]
    lappend plusargs +length$index=$flops +invert$index=[expr {$inversions % 2}]
}

# Each lane chain must lie on exactly one chain of the top
if {$level eq "fenugreek_cdu" && [llength [lsort -unique $segments]] != 4 * [llength $chains(lane)]} {
    fail "the top's chains pass [llength [lsort -unique $segments]] lane chains, not [expr {4 * [llength $chains(lane)]}]"
}

# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

set netlists {}
set copies {}
foreach {name netlist module lef} $exports {
    lappend netlists $netlist
    lappend copies $work/$module.v
}
run $work/models.log tclsh scripts/cell_models.tcl $work {*}$netlists

run $work/compile.log iverilog -g2012 -DSCAN_DUT=$level -Pscan_harness.CHAINS=$chain_count \
    -s scan_harness -o $work/scan.vvp {*}$copies $work/cells.v {*}$models scripts/sim/scan_harness.sv
if {[catch {exec timeout 7200 vvp -n $work/scan.vvp {*}$plusargs +seed=1 2>@1} output]} {
    puts stderr $output
    fail "the simulation did not finish"
}

set failed 0
set reported 0
foreach line [split $output \n] {
    if {[string match MISMATCH* $line]} {
        puts "    $line"
    } elseif {[regexp {^CHAIN (\d+) length=(\d+) invert=(\d+) checked=(\d+) mismatches=(\d+)} $line -> index length invert checked mismatches]} {
        incr reported
        set verdict PASS
        if {$mismatches || $checked < 64} {
            set verdict FAIL
            incr failed
        }
        puts [format "chain %-3d %6d flops  %-9s %6d bits checked %6d wrong   %s" \
            $index $length [expr {$invert ? "inverting" : "true"}] $checked $mismatches $verdict]
    }
}
file delete -force $work
if {$reported != $chain_count} {
    puts stderr $output
    fail "the simulation reported $reported of $chain_count chains"
}
if {$failed} {
    fail "$failed of $chain_count chains do not shift"
}
puts "scan_shift: $level shifts through all $chain_count chains"
