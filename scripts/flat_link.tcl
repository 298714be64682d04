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
set lane_netlist [flat_setting FLAT_LANE_NETLIST build/signoff/cdu_lane/layout/final.v]
set top_netlist  [flat_setting FLAT_TOP_NETLIST build/signoff/fenugreek_cdu/layout/final.v]
set lane_spef    [flat_setting FLAT_LANE_SPEF build/signoff/cdu_lane/parasitics/$flat_corner.spef]
set top_spef     [flat_setting FLAT_TOP_SPEF build/signoff/fenugreek_cdu/parasitics/$flat_corner.spef]
set lanes        {u_lane0 u_lane1 u_lane2 u_lane3}

# FLAT_SPEF=none links without parasitics, for trying the scripts on
# placed netlists. Such a run never passes.
set flat_parasitics [expr {[flat_setting FLAT_SPEF spef] ne "none"}]
set inputs [list $lane_netlist $top_netlist]
if {$flat_parasitics} {
    lappend inputs $lane_spef $top_spef
}
foreach file $inputs {
    if {![file readable $file]} {
        flat_fail "cannot read $file"
    }
}

# ------------------------------------------------------------------
# Libraries of the corner, every Vt
# ------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${flat_corner}_nldm_*] {
        read_liberty $library
    }
}

# The SRAM models have a typical view only
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# ------------------------------------------------------------------
# Netlists, constraints, parasitics
# ------------------------------------------------------------------

read_verilog $lane_netlist
read_verilog $top_netlist
link_design fenugreek_cdu

foreach lane $lanes {
    if {[get_cells -quiet $lane] eq ""} {
        flat_fail "the top netlist has no $lane"
    }
}

set ::clock_tree_built 1
read_sdc constraints/fenugreek_cdu_$flat_mode.sdc

# The top's constraints derate only the top's SRAMs. The lane's own
# SRAMs get the same 10%, as in the lane's constraints.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_*]

if {$flat_parasitics} {
    foreach lane $lanes {
        read_spef -path $lane $lane_spef
    }
    read_spef $top_spef
} else {
    puts "flat: no parasitics read, so no figure of this run counts"
}
