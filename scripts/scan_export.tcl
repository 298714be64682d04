# ==================================================================
# scan_export.tcl  Netlist and chain table of a database
# ==================================================================
# openroad -exit -no_init scripts/scan_export.tcl, with SCAN_DB and
# SCAN_OUT (folder for netlist.v and chains.txt).

source [file join [file dirname [info script]] scan_trace.tcl]

if {![info exists ::env(SCAN_DB)] || ![file readable $::env(SCAN_DB)]} {
    puts "scan_export: no readable database in SCAN_DB"
    exit 1
}
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out $::env(SCAN_OUT)

# Physical cells have no model and no function
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical [$master getName]
    }
}
set physical [lsort -unique $physical]
write_verilog -remove_cells $physical $out/netlist.v

# One line a chain: start, end, flops, inversions, lane segments
set errors {}
set chains [scan_trace_chains $block errors]
set file [open $out/chains.txt w]
foreach chain $chains {
    set end [dict get $chain end]
    puts $file [list [dict get $chain start] [expr {$end eq "" ? "broken" : $end}] \
        [llength [dict get $chain flops]] [dict get $chain inversions] [dict get $chain lanes]]
}
close $file
foreach error $errors {
    puts "scan_export: [$block getName]: $error"
}
puts "scan_export: [$block getName]: [llength $chains] chains written"
exit [expr {[llength $errors] ? 1 : 0}]
