# ==================================================================
# scan.tcl  Top flops swapped for scan flops
# ==================================================================

source flow/fenugreek_cdu/setup.tcl
top_open 2_4_pdn ss

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    error "fenugreek_cdu: scan_en drives nothing"
}

# DFFHQNx1 to x3 become SDFHx1 to x3 of the same Vt. Both have QN
# alone, so the chains invert at every stage. The masters differ in
# pin count, so each flop is made again under its own name. SI stays
# open until the flops are placed and stitched.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $pins {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SE] connect $scan_en
        if {$group ne "NULL"} {
            $group addInst $inst
        }
        incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        error "fenugreek_cdu: [$inst getName] is a $master, which has no scan twin here"
    }
}
global_connect
puts "fenugreek_cdu: $swapped flops swapped for scan flops"

top_save 2_5_scan
