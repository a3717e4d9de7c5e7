read_db $::env(SOURCE_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# LATE SINK
# Ten HB4xp67 delay cells in front of the clock pin of one APB register.
set registers {}
foreach inst [$block getInsts] {
    if {[string match u_apb_regs.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend registers [list [$inst getName] $inst]
    }
}
set register [lindex [lsort -index 0 $registers] 0 1]
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$register getLocation] x y
for {set index 0} {$index < 10} {incr index} {
    set delay [odb::dbInst_create $block [$db findMaster HB4xp67_ASAP7_75t_R] "late_sink_$index"]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block "late_sink_${index}_y"]
    [$delay findITerm Y] connect $net
}
$clock_pin connect $net
puts "late clock sink: [$register getName]"

write_db $::env(BAD_DB)
