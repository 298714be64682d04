# ==================================================================
# cell_models.tcl  Simulation models of the ASAP7 cells
# ==================================================================
# tclsh scripts/cell_models.tcl FOLDER NETLIST...
# Writes FOLDER/cells.v and a copy FOLDER/MODULE.v of each netlist.

proc fail {message} {
    puts stderr "cell_models: $message"
    exit 1
}

if {[llength $argv] < 2} {
    fail "usage: cell_models.tcl FOLDER NETLIST..."
}
set folder [lindex $argv 0]
set netlists [lrange $argv 1 end]
if {![file isdirectory $folder] || ![file writable $folder]} {
    fail "cannot write to $folder"
}
foreach netlist $netlists {
    if {![file readable $netlist]} {
        fail "cannot read $netlist"
    }
}
if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
}
if {[auto_execok yosys] eq ""} {
    fail "yosys is not installed"
}
set platform $::env(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------
# Logic cells from Liberty
# ------------------------------------------------------------------

# The kit's Verilog covers RVT alone, so every Vt is modelled from its
# typical Liberty. Yosys leaves out the clock gate, whose model is in
# sim/ with the SRAMs.
set script {}
foreach vt {R L SL} {
    set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}VT_TT_nldm_*]
    if {[llength $libraries] != 5} {
        fail "found [llength $libraries] typical ${vt}VT libraries in $platform/lib/NLDM, not 5"
    }
    foreach library $libraries {
        set plain $library
        if {[file extension $library] eq ".gz"} {
            set plain $folder/[file rootname [file tail $library]]
            exec zcat $library > $plain
        }
        append script "read_liberty -ignore_miss_func $plain; "
    }
}

# Merging the repeated inverters and dropping the unused second state of
# the flops leaves each function as it is and cuts Icarus's memory.
append script "opt_merge; opt_clean -purge; write_verilog -noattr $folder/cells.v"
if {[catch {exec yosys -q -p $script 2>@1} message]} {
    puts stderr $message
    fail "yosys could not model the cells"
}

# ------------------------------------------------------------------
# Netlists without physical cells
# ------------------------------------------------------------------

# Fill, decap and tap cells have no function and no Liberty model, so
# their instances are left out of a copy named after the module.
# An instance of them with pins stays and fails the compilation.
set modules {}
foreach netlist $netlists {
    set file [open $netlist]
    set text [read $file]
    close $file
    if {![regexp -line {^\s*module\s+(\S+)} $text -> module]} {
        fail "no module in $netlist"
    }
    if {$module in $modules} {
        fail "two netlists define $module"
    }
    lappend modules $module
    set removed [regsub -all -line {^\s*(?:TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\);\s*\n} $text {} text]
    set file [open $folder/$module.v w]
    puts -nonewline $file $text
    close $file
    puts "$module: $removed physical cells left out"
}
