# ==================================================================
# lane_liberty.tcl  Lane timing view at one corner
# ==================================================================

source flow/cdu_lane/setup.tcl

proc fail {message} {
    puts stderr "lane_liberty: $message"
    exit 1
}

set corner   $::env(HANDOFF_CORNER)
set database $::env(HANDOFF_DB)
set folder   $::env(HANDOFF_DIR)
if {$corner ni {ss tt ff}} {
    fail "unknown corner $corner"
}
foreach file [list $database $folder/cdu_lane.spef] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# One corner a session, because with several loaded every view gets
# the slow clock to output. No driving cell, because the model would
# count it into every arc.
set ::clock_tree_built 1
set ::lane_driver ""

asap7_read_libs $vts $macros $corner
read_db $database
lane_read_sdc constraints/cdu_lane_func.sdc
read_spef $folder/cdu_lane.spef

# The top times the lane in both modes, so scan_en stays free and the
# scan arcs stay in the view.
unset_case_analysis [get_ports scan_en]

set view $folder/cdu_lane_$corner.lib
write_timing_model -library_name cdu_lane_$corner $view.new

# ------------------------------------------------------------------
# Completeness
# ------------------------------------------------------------------

set file [open $view.new]
set text [read $file]
close $file
if {![regexp {cell\s*\(\s*"?cdu_lane"?\s*\)} $text]} {
    fail "$view holds no cell cdu_lane"
}
set signals 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signals
    }
}
set pins [regexp -all -line {^\s*pin\s*\(} $text]
if {$pins < $signals} {
    fail "$view has $pins pins for $signals signal ports"
}
file rename -force $view.new $view
puts "lane_liberty: $view written, $pins pins for $signals signal ports"
