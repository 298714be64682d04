# ==================================================================
# cts_repair.tcl  Design, setup and hold repair after the clock tree
# ==================================================================

source flow/fenugreek_cdu/setup.tcl
top_read_libs {ss ff}
read_db $build/4_cts.odb

# The port budgets count from the mean register latency of the built
# tree, so the SDC is read once the tree exists.
set ::clock_tree_built 1
top_read_sdc $sdc
asap7_wire_rc
set_wire_rc -clock -layer M6
set_dont_use $dont_use
top_layers

estimate_parasitics -placement
top_report "after clock tree"

# ------------------------------------------------------------------
# Slew, capacitance and fanout
# ------------------------------------------------------------------

# The scan enable is held at 0 by case analysis in func mode, which
# hides its net from the repair, so it is freed for this one repair and
# gets its buffer tree (run 11 found 276.6 ns of slew at its 7,169
# pins). A bound on wire length here made setup worse (run 10).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
legalize_fenced
estimate_parasitics -placement
top_report "after repair_design"

# ------------------------------------------------------------------
# Setup, then hold
# ------------------------------------------------------------------

# Setup first, on the worst paths only: the long lane-to-centre wires
# and the clock-gate enables leave misses that repair cannot mend
# (run 07), and a full TNS pass does not end in the time of a stage.
# Buffer removal is off: it took the buffers off the configuration
# wires to lane 3 and made the worst slack 87 ps worse (run 10).
repair_timing -setup -setup_margin 5 -repair_tns 20 -max_iterations 400 \
    -skip_buffer_removal -verbose
legalize_fenced
estimate_parasitics -placement
top_report "after setup repair"

# ------------------------------------------------------------------
# Lane port repeaters
# ------------------------------------------------------------------

# The lane views ask less of the top than the port budgets allow, so
# a path to or from a lane can pass while its outside part is well over
# its budget (cfg_env_root into lane 2 at global route: 52 ps of slack
# and 771 ps outside). The resizer then leaves such paths on BUFx2 and
# BUFx3 at 80 to 110 ps a stage. The weak buffers on the worst path
# through each lane pin over its budget are upsized here instead. The
# placement estimate is the more pessimistic one on these wires (912 ps
# outside on lane 3's cfg_link_present, 797 ps at global route), so no
# margin is added.
set period      938.0
set uncertainty 30.0

for {set round 0} {$round < 3} {incr round} {
    set reference [register_mean]
    set over 0
    set sized 0
    foreach pin [get_pins u_lane*/*] {
        if {[regexp {^(clk|VDD|VSS)$} [get_property $pin lib_pin_name]]} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack > 1e6} {
            continue
        }
        set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        set outside [expr {$arrival - $reference}]
        if {[get_property $pin direction] eq "output"} {
            set outside [expr {$period - $uncertainty - $slack - $outside}]
        }
        if {$outside <= $lane_budget} {
            continue
        }
        incr over
        foreach point [get_property [find_timing_paths -through $pin -path_delay max] points] {
            set driver [get_property $point pin]
            if {[get_property $driver direction] ne "output"} {
                continue
            }
            set cell [get_cells -of_objects $driver]
            if {[regexp {^BUFx(2|3|4|4f|5)_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> size vt]} {
                replace_cell $cell BUFx12f_ASAP7_75t_$vt
                incr sized
            }
        }
    }
    puts "fenugreek_cdu: $over lane pins over their budget, $sized buffers upsized"
    if {!$sized} {
        break
    }
    legalize_fenced
    estimate_parasitics -placement
}
top_report "after lane port repeaters"

# Hold at both corners, 10 ps over the limit: flat timing reads hold
# inside a block a few ps worse than the views do.
repair_timing -hold -hold_margin 10 -max_buffer_percent 40 -verbose
legalize_fenced
top_check_placement
estimate_parasitics -placement
top_report "after hold repair"

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

top_save 4_2_repair
