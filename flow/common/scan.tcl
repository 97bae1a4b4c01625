# Scan flop swap and chain ports

# ASAP7's scan flop has pins that the plain one lacks, so odb can't swap the master in place. Each
# DFFHQNx1 is replaced by an SDFHx1 of the same name, flavour and nets, with SE on scan_en. SI takes
# the flop's own QN until the chains are stitched by location after global placement, which then
# only reconnects SI. Instances whose names match the pattern stay plain flops.
proc swap_scan_flops {{except {^$}}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
            continue
        }
        set name [$inst getName]
        if {[regexp $except $name]} {
            continue
        }
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavour] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $enable
        set loop [dict get $nets QN]
        if {$loop eq "NULL"} {
            set loop [dict get $nets D]
        }
        [$flop findITerm SI] connect $loop
        incr count
    }
    return $count
}
