# ==================================================================
# scan_shift.tcl  Scan shift simulation through every chain
# ==================================================================
# tclsh scripts/scan_shift.tcl cdu_lane|fenugreek_cdu ?-lane DB? ?-top DB?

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

set level [lindex $argv 0]
set options [dict create -lane build/cdu_lane/6_final.odb -top build/fenugreek_cdu/6_final.odb]
foreach {key value} [lrange $argv 1 end] {
    if {![dict exists $options $key]} {
        fail "unknown option $key"
    }
    dict set options $key $value
}
switch $level {
    cdu_lane {
        set chain_count 4
        set exports [list lane [dict get $options -lane]]
    }
    fenugreek_cdu {
        set chain_count 20
        set exports [list lane [dict get $options -lane] top [dict get $options -top]]
    }
    default {
        fail "usage: scan_shift.tcl cdu_lane|fenugreek_cdu ?-lane DB? ?-top DB?"
    }
}
foreach tool {openroad yosys iverilog vvp} {
    if {[auto_execok $tool] eq ""} {
        fail "$tool is not installed"
    }
}
foreach {name database} $exports {
    if {![file readable $database]} {
        fail "cannot read $database"
    }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set models [glob -nocomplain sim/*.sv]
if {![llength $models]} {
    fail "no macro or clock-gate models under sim/"
}

set work [exec mktemp -d [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] scan_shift.XXXXXX]]

# ------------------------------------------------------------------
# Netlists and chains from the databases
# ------------------------------------------------------------------

foreach {name database} $exports {
    file mkdir $work/$name
    set ::env(SCAN_DB)  $database
    set ::env(SCAN_OUT) $work/$name
    run $work/$name/export.log openroad -exit -no_init -no_splash scripts/scan_export.tcl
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

# ------------------------------------------------------------------
# Cell models from Liberty
# ------------------------------------------------------------------

# The kit's Verilog covers RVT alone, so every Vt is modelled from its
# typical Liberty. Yosys leaves out the clock gate, whose model is in
# sim/ with the SRAMs.
set script {}
foreach vt {R L SL} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}VT_TT_nldm_*] {
        set plain $work/[file rootname [file tail $library]]
        if {[file extension $library] eq ".gz"} {
            exec zcat $library > $plain
        } else {
            set plain $library
        }
        append script "read_liberty -ignore_miss_func $plain; "
    }
}
append script "write_verilog -noattr $work/cells.v"
run $work/cells.log yosys -q -p $script

# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

set netlists [list $work/lane/netlist.v]
if {$level eq "fenugreek_cdu"} {
    lappend netlists $work/top/netlist.v
}
run $work/compile.log iverilog -g2012 -DSCAN_DUT=$level -Pscan_harness.CHAINS=$chain_count \
    -s scan_harness -o $work/scan.vvp {*}$netlists $work/cells.v {*}$models scripts/sim/scan_harness.sv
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
