source flow/config.tcl

read_db $out/4_pdn.odb
set block [ord::get_db_block]

# One cell loses its VDD connection.
foreach inst [$block getInsts] {
    if {[string match *_ASAP7_75t_* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}

set unconnected [unconnected_supplies $block]
if {$unconnected} {
    error "$unconnected supply pins are unconnected"
}
