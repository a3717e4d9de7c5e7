source flow/config.tcl
source flow/backend.tcl

read_db $::env(PATCH_IN)
set block [ord::get_db_block]
set db [ord::get_db]

set locations [dict create]
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
global_route -start_incremental

# EDITS
# The edit list names routed nets by their names in the final netlist, new
# cells and nets by the prefix patch_.
proc patch_net {kind name} {
    global block
    if {$kind eq "constant"} {
        error "a patch that needs a constant is not supported"
    }
    set net [$block findNet $name]
    if {$net eq "NULL" && $kind eq "new"} {
        set net [odb::dbNet_create $block $name]
    }
    if {$net eq "NULL"} {
        error "net $name is not in the database"
    }
    return $net
}

proc patch_cell {name master_name} {
    global block db patch_cells
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "cell $master_name is not in the libraries"
    }
    lappend patch_cells [odb::dbInst_create $block $master $name]
}

proc patch_connect {name pin kind net_name} {
    global block
    set iterm [[$block findInst $name] findITerm $pin]
    $iterm connect [patch_net $kind $net_name]
}

proc patch_rewire {name pin kind net_name old_name} {
    global block rewired_nets
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "instance $name is not in the database"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || [$old getName] ne $old_name} {
        error "$name/$pin is not on net $old_name"
    }
    $iterm disconnect
    $iterm connect [patch_net $kind $net_name]
    lappend rewired_nets $old_name
}

set patch_cells {}
set rewired_nets {}
source $::env(PATCH_EDITS)

# DEAD LOGIC
# A rewired net that drives nothing any more takes its driver with it, and so
# on up the cone, but never a register, a macro or a clock cell.
set removed {}
set queue $rewired_nets
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential] || [regexp {^(ICG|DLL|DHL|TIE)} [$master getName]]} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend queue {*}$inputs
}
puts "PATCH: [llength $patch_cells] cells added, [llength $rewired_nets] pins rewired, [llength $removed] cells removed: $removed"

# PLACEMENT
# Each new cell starts at the middle of the placed cells it connects to. Only
# new cells move in legalization, every other cell is locked.
foreach inst $patch_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {[$other_inst getPlacementStatus] ni {PLACED LOCKED FIRM}} continue
            lassign [$other_inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        error "new cell [$inst getName] connects to no placed cell"
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $patch_cells} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
# The nets of new cells and of rewired pins are routed again, with the signal
# nets of the cells beside a new cell, which can lose pin access to it.
set touched [dict create]
set reach [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
foreach inst $patch_cells {
    set box [$inst getBBox]
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach
            || [$other_box yMax] < [$box yMin] || [$other_box yMin] > [$box yMax]} continue
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
                dict set touched [$net getName] $net
            }
        }
    }
}
foreach inst $patch_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name [lsort -unique $rewired_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "PATCH: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $out/reports/7_patch_congestion.rpt

write_db $::env(PATCH_PLACED)
