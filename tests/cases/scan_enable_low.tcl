read_db $::env(SOURCE_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE LOW
# The flop that takes scan_in[5] gets its SE from a tie-low cell, so the chain
# is intact by structure but captures functional data at that flop in shift.
set net [[$block findBTerm "scan_in\[5\]"] getNet]
set flop ""
while {$flop eq "" && $net ne "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set flop [$iterm getInst]
            break
        } elseif {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
            set next [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set net $next
}
if {$flop eq ""} {
    error "scan_in\[5\] reaches no scan input"
}
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_enable_low_tie]
lassign [$flop getLocation] x y
$tie setLocation $x $y
$tie setPlacementStatus PLACED
set low [odb::dbNet_create $block scan_enable_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
puts "scan enable tied low at [$flop getName]"

write_db $::env(BAD_DB)
