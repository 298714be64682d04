# ==================================================================
# asap7.tcl  ASAP7 libraries, corners and parasitics
# ==================================================================

set asap7_dir $::env(FLOW_HOME)/platforms/asap7

proc asap7_read_lefs {vts macros} {
    global asap7_dir
    read_lef $asap7_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vts {
        set tag [string map {VT ""} $vt]
        read_lef $asap7_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $asap7_dir/lef/$macro.lef
    }
}

# Corners are ss, tt and ff. The fakeram models have a typical view
# only, which is read into every corner.
proc asap7_read_libs {vts macros corners} {
    global asap7_dir
    source $asap7_dir/liberty_suppressions.tcl
    define_corners {*}$corners
    foreach corner $corners {
        set kit [dict get {ss SS tt TT ff FF} $corner]
        foreach vt $vts {
            foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
                read_liberty -corner $corner \
                    $asap7_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit}_nldm_${release}.lib.gz
            }
            read_liberty -corner $corner \
                $asap7_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
        }
        foreach macro $macros {
            read_liberty -corner $corner $asap7_dir/lib/NLDM/$macro.lib
        }
    }
}

proc asap7_wire_rc {} {
    global asap7_dir
    source $asap7_dir/setRC.tcl
}

# Track grid from the platform
proc asap7_tracks {} {
    global asap7_dir
    source $asap7_dir/openRoad/make_tracks.tcl
}
