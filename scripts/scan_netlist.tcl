source flow/config.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/6_final.odb"}]
set scan_dir $::env(SCAN_DIR)

if {![file exists $database]} {
    puts "FAIL no database at $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
file mkdir $scan_dir

# NETLIST
# Well taps, fill and decap have no logic and no Liberty function.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[[[ord::get_db] findMaster $master] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $scan_dir/netlist.v

# CHAINS
# From a net, every scan input, lockup latch input or scan_out reached through
# buffers and inverters only, with the number of inversions on the way.
proc chain_steps {net inversions depth} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inversions]
        }
    }
    if {$depth > 32} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst $inversions]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
            lappend found [list latch $inst $inversions]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            lappend found {*}[chain_steps [[$inst findITerm Y] getNet] $inversions [expr {$depth + 1}]]
        } elseif {[string match INV* $master]} {
            lappend found {*}[chain_steps [[$inst findITerm Y] getNet] [expr {$inversions + 1}] [expr {$depth + 1}]]
        }
    }
    return $found
}

set chains_file [open $scan_dir/chains.txt w]
set on_chains 0
set broken 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops 0
    set latches 0
    set inverters 0
    set end ""
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    while {$net ne "NULL"} {
        set steps [chain_steps $net 0 0]
        if {[llength $steps] != 1} {
            set end "[llength $steps] branches after $flops flops"
            break
        }
        lassign [lindex $steps 0] kind target inversions
        incr inverters $inversions
        if {$kind eq "port"} {
            set end $target
            break
        } elseif {$kind eq "flop"} {
            # SDFH has QN only, so every flop inverts the chain.
            incr flops
            incr inverters
            set net [[$target findITerm QN] getNet]
        } else {
            incr latches
            set net [[$target findITerm Q] getNet]
        }
        if {$flops > 100000} {
            set end "a loop"
            break
        }
    }
    if {$end ne "scan_out\[$chain\]"} {
        puts "FAIL chain $chain from scan_in\[$chain\] ends at [expr {$end eq "" ? "an open net" : $end}]"
        incr broken
        set flops 0
    }
    puts $chains_file "$chain $flops [expr {$inverters % 2}] $latches"
    puts [format "chain %d: %5d flops, %d lockup latches, %s" $chain $flops $latches \
        [expr {$inverters % 2 ? "inverting" : "not inverting"}]]
    incr on_chains $flops
}
close $chains_file

set scan_flops 0
foreach inst [$block getInsts] {
    incr scan_flops [string match SDFH* [[$inst getMaster] getName]]
}
puts "scan flops on the chains: $on_chains of $scan_flops"
if {$broken || $on_chains != $scan_flops} {
    exit 1
}
