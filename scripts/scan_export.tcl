# ==================================================================
# scan_export.tcl  Chain table of a final netlist
# ==================================================================
# openroad -exit -no_init scripts/scan_export.tcl, with SCAN_NETLIST,
# SCAN_TOP (its module), SCAN_LEF (the lane abstract, for the top) and
# SCAN_OUT (folder for chains.txt).

source [file join [file dirname [info script]] scan_trace.tcl]
source flow/common/asap7.tcl

foreach name {SCAN_NETLIST SCAN_TOP SCAN_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "scan_export: $name is not set"
        exit 1
    }
}
set inputs [list $::env(SCAN_NETLIST)]
if {[info exists ::env(SCAN_LEF)] && $::env(SCAN_LEF) ne ""} {
    lappend inputs $::env(SCAN_LEF)
}
foreach file $inputs {
    if {![file readable $file]} {
        puts "scan_export: cannot read $file"
        exit 1
    }
}

# ------------------------------------------------------------------
# Netlist linked to the kit's and the lane's abstracts
# ------------------------------------------------------------------

asap7_read_lefs {RVT LVT SLVT} {fakeram7_256x256 fakeram7_64x256 fakeram7_256x32}
if {[llength $inputs] > 1} {
    read_lef [lindex $inputs 1]
}
read_verilog $::env(SCAN_NETLIST)
link_design $::env(SCAN_TOP)
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

# One line a chain: start, end, flops, inversions, lane segments
set errors {}
set chains [scan_trace_chains $block errors]
set file [open $::env(SCAN_OUT)/chains.txt w]
foreach chain $chains {
    set end [dict get $chain end]
    puts $file [list [dict get $chain start] [expr {$end eq "" ? "broken" : $end}] \
        [llength [dict get $chain flops]] [dict get $chain inversions] [dict get $chain lanes]]
}
close $file

# Every flip-flop must be a scan flop on one of the chains
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL"} {
        incr scan_flops
    } elseif {[string match DFF* [$master getName]]} {
        incr plain_flops
    }
}
set on_chains 0
foreach chain $chains {
    incr on_chains [llength [dict get $chain flops]]
}
if {$plain_flops} {
    lappend errors "$plain_flops flip-flops have no scan input"
}
if {$on_chains != $scan_flops} {
    lappend errors "[expr {$scan_flops - $on_chains}] of $scan_flops scan flops are on no chain"
}

foreach error $errors {
    puts "scan_export: [$block getName]: $error"
}
puts "scan_export: [$block getName]: [llength $chains] chains, $on_chains of $scan_flops scan flops"
exit [expr {[llength $errors] ? 1 : 0}]
