# ==================================================================
# level_views.tcl  Abstract, netlist and parasitics of one level
# ==================================================================

proc fail {message} {
    puts stderr "level_views: $message"
    exit 1
}

foreach name {HANDOFF_DB HANDOFF_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set database $::env(HANDOFF_DB)
set folder   $::env(HANDOFF_DIR)
if {![file readable $database]} {
    fail "cannot read $database"
}
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
if {![file readable $rules]} {
    fail "cannot read $rules"
}

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no design"
}
set design [$block getName]
file mkdir $folder

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

# Every layer that the level uses is blocked whole. Over a lane that
# leaves M6 and M7 to the top, and over the strip it leaves nothing.
write_abstract_lef -bloat_occupied_layers $folder/$design.lef

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

# Fill, decap and tap cells have no function and no simulation model.
set physical {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name] && $name ni $physical} {
        lappend physical $name
    }
}
write_verilog -remove_cells $physical $folder/$design.v

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The platform's rules hold a single model, so one file serves SS, TT
# and FF. Extraction drops the router's patch wires, so it comes last.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $folder/$design.spef

foreach file [list $folder/$design.lef $folder/$design.v $folder/$design.spef] {
    if {![file exists $file] || [file size $file] == 0} {
        fail "$file was not written"
    }
}
puts "level_views: $design abstract, netlist and parasitics written to $folder"
