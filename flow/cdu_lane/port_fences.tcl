# ==================================================================
# port_fences.tcl  Port registers fenced along their pin edges
# ==================================================================

# Sourced by global_place.tcl with the scan database open. The port
# budgets leave only 30% of the period inside the lane, so each register
# that a port drives, or that drives a port, is held in a strip along
# the edge of its pin. The strips are exclusive fences, sized for the
# registers at half density.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set die_x1  [ord::dbu_to_microns [$die xMax]]

# ------------------------------------------------------------------
# Port registers by edge
# ------------------------------------------------------------------

proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_inverter_or_buffer {inst} {
    return [regexp {^(INV|BUF)} [[$inst getMaster] getName]]
}

# An output may leave a QN flop through one inverter, which joins the
# fence with its register.
proc output_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend found $inst
        } elseif {[is_inverter_or_buffer $inst]} {
            foreach input [$inst getITerms] {
                if {![$input isInputSignal]} continue
                set driven [$input getNet]
                if {$driven eq "NULL"} continue
                foreach source [$driven getITerms] {
                    if {[$source isOutputSignal] && [is_register [$source getInst]]} {
                        lappend found $inst [$source getInst]
                    }
                }
            }
        }
    }
    return $found
}

proc input_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        }
    }
    return $found
}

set members(east)  {}
set members(south) {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {clk rst_n scan_en} || [string match scan_* $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set box [$bterm getBBox]
    set edge [expr {[ord::dbu_to_microns [$box xMax]] > $die_x1 - 0.5 ? "east" : "south"}]
    if {[$bterm getIoType] eq "INPUT"} {
        lappend members($edge) {*}[input_registers $net]
    } else {
        lappend members($edge) {*}[output_registers $net]
    }
}

# ------------------------------------------------------------------
# Fences
# ------------------------------------------------------------------

proc member_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

# Each fence's registers in the order of their names. A Tcl list of
# database objects sorts by their handles, which are memory addresses
# and differ from session to session, so a plain lsort gave each build
# another order of the fences' members.
proc by_name {insts} {
    set keyed [lmap inst $insts {list [$inst getName] $inst}]
    return [lmap entry [lsort -unique -index 0 $keyed] {lindex $entry 1}]
}

# Strip depth at half density, rounded up to whole rows or sites, and
# never under 3 um so that the repair buffers of the port nets fit
# beside it.
set density 0.5
set east_members  [by_name $members(east)]
set south_members [by_name $members(south)]
set east_depth  [expr {max(3.0, [member_area $east_members] / ($density * ($core_y1 - $core_y0)))}]
set east_depth  [expr {ceil($east_depth / 0.054) * 0.054}]
set south_depth [expr {max(3.0, [member_area $south_members] / ($density * ($core_x1 - $core_x0 - $east_depth)))}]
set south_depth [expr {ceil($south_depth / 0.27) * 0.27}]

proc fence {name insts x0 y0 x1 y1} {
    global block
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "cdu_lane: fence %s holds %d registers in %.2f x %.2f um" $name [llength $insts] \
        [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

fence port_east  $east_members  [expr {$core_x1 - $east_depth}] $core_y0 $core_x1 $core_y1
fence port_south $south_members $core_x0 $core_y0 [expr {$core_x1 - $east_depth}] [expr {$core_y0 + $south_depth}]
