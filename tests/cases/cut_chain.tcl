read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# CUT CHAIN
# The first flop of chain 3 loses its scan input, through any buffers that
# the flow placed after scan_in[3].
set net [[$block findBTerm "scan_in\[3\]"] getNet]
set cut ""
while {$cut eq "" && $net ne "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set cut [$iterm getInst]
            $iterm disconnect
            break
        } elseif {[regexp {^(BUF|HB)} [$master getName]] && [$iterm isInputSignal]} {
            set next [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set net $next
}
if {$cut eq ""} {
    error "scan_in\[3\] reaches no scan input"
}
puts "chain 3 cut at the scan input of [$cut getName]"

write_db $::env(BAD_DB)
