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

# The port delays count from the mean register latency, which the
# constraints find when they are read, so they are read again on the
# parasitics (13.5 ps of hold at the register port in run 27's routed
# repair).
top_read_sdc $sdc
top_report "after clock tree"

# ------------------------------------------------------------------
# Slew, capacitance and fanout
# ------------------------------------------------------------------

# The scan enable is held at 0 by case analysis in func mode, which
# hides its net from the repair, so it is freed for this one repair and
# gets its buffer tree (run 11 found 276.6 ns of slew at its 7,169
# pins). A bound on wire length here made setup worse (run 10). The
# slew margin is 40%: at 20% the routed top of run 27 still had 635
# pins over the 320 ps limit at SS, worst 584.0 ps, since the routed
# wires are longer than the placement estimate.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 40 -cap_margin 20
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
# wires to lane 3 and made the worst slack 87 ps worse (run 10). The
# margin is 30 ps, because run 27's detailed route lost 56 ps against
# the global route (-30.3 to -86.5 ps), of which the routed repair by
# threshold voltage wins back only part.
repair_timing -setup -setup_margin 30 -repair_tns 20 -max_iterations 400 \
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

# ------------------------------------------------------------------
# Input port buffers
# ------------------------------------------------------------------

# Every input port meets a buffer first. At this point most input
# ports still drive their port registers directly, and in run 27 only
# the hold buffers put a buffer behind them. Three ports got none
# (load_valid to an AND3, result_ready to an OR2, scan_in[16] to a scan
# input), which the electrical sign-off fails. Each input port whose
# loads are not all buffers gets a BUFx4f at its pin, which then drives
# all of the port's old loads.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set loads [$net getITerms]
    set bare 0
    foreach iterm $loads {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    set name port_buffer_[incr port_buffers]
    set inst [odb::dbInst_create $block $port_buffer $name]
    set driven [odb::dbNet_create $block ${name}_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $driven
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $driven
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "fenugreek_cdu: [$bterm getName] buffered by $name"
}
legalize_fenced
estimate_parasitics -placement

# ------------------------------------------------------------------
# Hold in both modes
# ------------------------------------------------------------------

# Hold at both corners, 25 ps over the limit. Flat timing reads hold
# inside a block a few ps worse than the views do, and the routed
# clock of run 27 reached the groups up to 37 ps away from where the
# placement estimate had them: with a margin of 10 ps it missed hold by
# 46.3 ps at SS (register-port inputs) and 26.4 ps at FF (232
# endpoints).
repair_timing -hold -hold_margin 25 -max_buffer_percent 40 -verbose
legalize_fenced
estimate_parasitics -placement

# Then hold in shift mode, which the func constraints leave out (scan
# enable held at 0, the scan ports false paths): run 27 missed it by
# 73.6 ps at SS from scan_in[16], and flat timing across both levels
# by 130.4 ps. The func mode's scan-port exceptions are reset, the shift
# constraints read over the func ones (same clock name, the other
# period, case and port delays), and the func constraints read again
# after the repair.
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to   [get_ports {scan_out[*]}]
top_read_sdc constraints/fenugreek_cdu_shift.sdc
estimate_parasitics -placement
top_report "shift mode before its hold repair"
repair_timing -hold -hold_margin 25 -max_buffer_percent 10 -verbose
legalize_fenced
estimate_parasitics -placement
top_report "shift mode after its hold repair"
top_read_sdc $sdc
top_check_placement
estimate_parasitics -placement
top_report "after hold repair"

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

top_save 4_2_repair
