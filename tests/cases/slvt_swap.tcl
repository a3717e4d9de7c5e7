read_db $::env(SOURCE_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# SWAPPED THRESHOLDS
# Every second LVT or RVT cell that has an SLVT twin becomes SLVT.
set swapped 0
set index 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin_name]} continue
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && [incr index] % 2 == 0} {
        $inst swapMaster $twin
        incr swapped
    }
}
puts "cells swapped to SLVT: $swapped"

write_db $::env(BAD_DB)
