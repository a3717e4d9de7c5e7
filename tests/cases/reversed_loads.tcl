read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# REVERSED LOADS
# Every scan flop output keeps its loads, listed in the opposite order, so a
# chain that was followed down its first buffer branch now meets the other one
# first. The netlist is unchanged.
set reversed 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] < 2} continue
    foreach iterm $loads {
        $iterm disconnect
    }
    foreach iterm $loads {
        $iterm connect $net
    }
    set order {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend order $iterm
        }
    }
    if {$order eq $loads} {
        foreach iterm $loads {
            $iterm disconnect
        }
        foreach iterm [lreverse $loads] {
            $iterm connect $net
        }
    }
    incr reversed
}
puts "loads reversed on $reversed flop outputs"

write_db $::env(BAD_DB)
