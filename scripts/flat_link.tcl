# ==================================================================
# flat_link.tcl  Both levels linked flat for one mode and corner
# ==================================================================

proc flat_fail {message} {
    puts "flat: $message"
    exit 1
}

proc flat_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Runs a script and stops on any warning or error that it reports,
# because a name that the SPEF, SDC or netlist cannot find would
# otherwise leave part of the strip untimed. Fill, decap and tap cells
# have no Liberty view and become black boxes, which is harmless.
proc flat_strict {what script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set log [sta::redirect_string_end]
    set problems {}
    foreach line [regexp -all -inline -line {^(?:Warning|Error).*$} $log] {
        if {![regexp {^Warning 198: .* module (TAPCELL|FILLER|DECAP)\w* not found\.} $line]} {
            lappend problems $line
        }
    }
    if {$failed} {
        lappend problems $message
    }
    if {[llength $problems]} {
        puts [join [lrange $problems 0 9] \n]
        flat_fail "$what: [llength $problems] warnings or errors"
    }
}

proc net_has_load {net} {
    if {$net in {"" NULL}} {
        return 0
    }
    set found 0
    set iterator [$net connected_pin_iterator]
    while {!$found && [$iterator has_next]} {
        set pin [$iterator next]
        set found [expr {[$pin is_leaf] && [get_property $pin direction] eq "input"}]
    }
    $iterator finish
    return $found
}

proc flat_elapsed {} {
    return [expr {[clock seconds] - $::flat_start}]
}

proc flat_peak_memory {} {
    set file [open /proc/self/status]
    set status [read $file]
    close $file
    if {![regexp -line {^VmHWM:\s+(\d+) kB} $status -> kilobytes]} {
        return unknown
    }
    return [format "%.1f GB" [expr {$kilobytes / 1048576.0}]]
}

set flat_start [clock seconds]
suppress_msg 1212

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

set flat_mode   [flat_setting FLAT_MODE func]
set flat_corner [flat_setting FLAT_CORNER SS]
if {$flat_mode ni {func shift}} {
    flat_fail "unknown mode $flat_mode"
}
if {$flat_corner ni {SS FF}} {
    flat_fail "unknown corner $flat_corner"
}

set lane_netlist [file normalize [flat_setting FLAT_LANE_NETLIST build/signoff/cdu_lane/layout/final.v]]
set top_netlist  [file normalize [flat_setting FLAT_TOP_NETLIST build/signoff/fenugreek_cdu/layout/final.v]]
set lane_spef    [file normalize [flat_setting FLAT_LANE_SPEF build/signoff/cdu_lane/parasitics/$flat_corner.spef]]
set top_spef     [file normalize [flat_setting FLAT_TOP_SPEF build/signoff/fenugreek_cdu/parasitics/$flat_corner.spef]]
set flat_out     [file normalize [flat_setting FLAT_OUT build/flat_timing]]
set lanes        {u_lane0 u_lane1 u_lane2 u_lane3}
cd [file dirname [file dirname [file normalize [info script]]]]

# A trial on placed databases may run without parasitics (FLAT_SPEF
# none) or with ideal clocks (FLAT_CLOCKS ideal). Such a run never
# passes.
set flat_trial {}
set flat_parasitics [expr {[flat_setting FLAT_SPEF spef] ne "none"}]
if {!$flat_parasitics} {
    lappend flat_trial "no parasitics"
}
set flat_clocks [flat_setting FLAT_CLOCKS propagated]
if {$flat_clocks ni {propagated ideal}} {
    flat_fail "unknown clock setting $flat_clocks"
}
if {$flat_clocks eq "ideal"} {
    lappend flat_trial "ideal clocks"
}

set inputs [list $lane_netlist $top_netlist]
if {$flat_parasitics} {
    lappend inputs $lane_spef $top_spef
}
foreach file $inputs {
    if {![file readable $file] || [file size $file] == 0} {
        flat_fail "cannot read $file"
    }
}
puts "flat: $flat_mode at $flat_corner from $lane_netlist and $top_netlist"

# ------------------------------------------------------------------
# Libraries of the corner, every Vt
# ------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${flat_corner}_nldm_${release}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${flat_corner}_nldm_220123.lib
}

# The SRAM models have a typical view only
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

flat_strict "reading the netlists" {
    read_verilog $lane_netlist
    read_verilog $top_netlist
    link_design fenugreek_cdu
}
foreach lane $lanes {
    set cell [get_cells -quiet $lane]
    if {$cell eq "" || [get_property $cell ref_name] ne "cdu_lane"} {
        flat_fail "the top netlist has no cdu_lane named $lane"
    }
}
puts "flat: linked [llength [get_cells -hierarchical *]] instances in [flat_elapsed] s"

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

if {$flat_clocks eq "propagated"} {
    set ::clock_tree_built 1
}
flat_strict "reading the $flat_mode constraints" {
    read_sdc constraints/fenugreek_cdu_$flat_mode.sdc
}

# The top's constraints derate only the top's SRAMs. The lane's own
# SRAMs get the same 10%, as in the lane's constraints.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

if {$flat_parasitics} {
    # The top's SPEF comes first. A net that crosses a lane edge then
    # gets the lane's part joined at the lane pin; read after the lanes,
    # the top's part replaced the lane's, and 2,676 drivers lost the
    # loads inside the lanes (scan_en among them, run 11).
    flat_strict "reading $top_spef" {
        read_spef $top_spef
    }
    foreach lane $lanes {
        flat_strict "reading $lane_spef into $lane" {
            read_spef -path $lane $lane_spef
        }
    }

    # Drivers without parasitics are allowed only on nets with no load,
    # such as the unused read bits of the SRAMs. A load missing from an
    # annotated net is listed under its driver with a deeper indent.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set listing [sta::redirect_string_end]
    set unannotated {}
    foreach line [split $listing \n] {
        if {[regexp {^Found \d+ } $line] || [string trim $line] eq ""} {
            continue
        }
        if {[regexp {^  (\S+)$} $line -> name]} {
            lappend unannotated "load $name"
            continue
        }
        if {![regexp {^ (\S+)$} $line -> name]} {
            flat_fail "unexpected line in the parasitic annotation report: $line"
        }
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            flat_fail "the parasitic annotation report names $name, which the netlist lacks"
        }
        if {[net_has_load $net]} {
            lappend unannotated "net of $name"
        }
    }
    if {[llength $unannotated]} {
        foreach item [lrange $unannotated 0 9] {
            puts "    no parasitics on the $item"
        }
        if {![llength $flat_trial]} {
            flat_fail "[llength $unannotated] loaded nets or loads have no parasitics"
        }
        puts "flat: [llength $unannotated] loaded nets or loads have no parasitics"
    }
    puts "flat: parasitics read in [flat_elapsed] s"
}

if {[llength $flat_trial]} {
    puts "flat: trial run with [join $flat_trial { and }], so no figure of this run counts"
}
