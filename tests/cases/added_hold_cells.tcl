read_db $::env(SOURCE_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# EXTRA HOLD CELLS
# Two BUFx24 named as hold cells in front of the D pin of every pass-through
# and tx_data register, about 900 um2 more than the hold repair placed.
set buffer [$db findMaster BUFx24_ASAP7_75t_R]
set added 0
foreach inst [$block getInsts] {
    if {![regexp {^(u_pass_through\.|tx_data)} [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set data_pin [$inst findITerm D]
    set net [$data_pin getNet]
    $data_pin disconnect
    lassign [$inst getLocation] x y
    foreach stage {0 1} {
        set cell [odb::dbInst_create $block $buffer "hold_case_$added"]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        set net [odb::dbNet_create $block "hold_case_${added}_y"]
        [$cell findITerm Y] connect $net
        incr added
    }
    $data_pin connect $net
}
puts "hold cells added: $added"

write_db $::env(BAD_DB)
