# ==================================================================
# scan_enable_timing.tcl  scan_en net timed in shift mode
# ==================================================================

source flow/common/asap7.tcl
source scripts/scan_enable_paths.tcl

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        puts "scan_en: $name is not set  FAIL"
        exit 1
    }
    return $default
}

# Inputs
set level    [setting SCAN_LEVEL]
set database [setting SCAN_DB]
set spef     [setting SCAN_SPEF]
set corner   [setting SCAN_CORNER ss]
if {$level ni {cdu_lane fenugreek_cdu}} {
    puts "scan_en: unknown level $level  FAIL"
    exit 1
}
foreach file [concat $database [expr {$spef eq "placement" ? {} : $spef}]] {
    if {![file readable $file] || [file size $file] == 0} {
        puts "scan_en: cannot read $file  FAIL"
        exit 1
    }
}

# Libraries, and at the top the lane's timing view
set vts {LVT RVT SLVT}
if {$level eq "cdu_lane"} {
    asap7_read_libs $vts {fakeram7_64x256 fakeram7_256x32} $corner
} else {
    asap7_read_libs $vts {fakeram7_256x256} $corner
    read_liberty -corner $corner [setting SCAN_VIEWS]/cdu_lane_$corner.lib
}
read_db $database

# Shift constraints, with propagated clocks once a tree is built
set ::clock_tree_built [expr {$spef ne "placement"}]
read_sdc constraints/${level}_shift.sdc
if {$spef eq "placement"} {
    source $asap7_dir/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $spef
}

set label "$level [string toupper $corner]"
if {$spef eq "placement"} {
    append label " placed"
}
if {![scan_enable_check $label]} {
    exit 1
}
exit 0
