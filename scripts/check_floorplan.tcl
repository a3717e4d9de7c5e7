source flow/config.tcl

set failures 0
proc item {name passed detail} {
    global failures
    puts [format "%-4s %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr failures
    }
}

# TARGETS
# Figures of the specification that the flow's settings must carry.
item "setting utilization" [expr {$core_utilization == 0.52}] $core_utilization
item "setting aspect" [expr {$core_aspect == 1.25}] $core_aspect
item "setting channel" [expr {$min_channel >= 14.0}] "$min_channel um"
item "setting routing layers" [expr {$min_routing_layer eq "M2" && $max_routing_layer eq "M7"}] "$min_routing_layer-$max_routing_layer"
item "setting scan chains" [expr {$scan_chains == 8}] $scan_chains

# FLOORPLAN UTILIZATION
set floorplan_file [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$out/3_floorplan.odb"}]
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_file
set floorplan_block [[$floorplan getChip] getBlock]
set area 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set die [$floorplan_block getDieArea]
set floorplan_dbu [expr {double([$floorplan_block getDbUnitsPerMicron])}]
set die_dx [expr {[$die dx] / $floorplan_dbu}]
set die_dy [expr {[$die dy] / $floorplan_dbu}]
item "outline" [expr {abs($die_dx - $die_width) < 0.001 && abs($die_dy - $die_height) < 0.001}] \
    [format "%.3f x %.3f um, %.0f um2" $die_dx $die_dy [expr {$die_dx * $die_dy}]]
set core [$floorplan_block getCoreArea]
set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
item "floorplan utilization" [expr {abs($utilization - 0.52) <= 0.01}] [format "%.1f%%" [expr {100 * $utilization}]]

# PLACED DATABASE
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/5_place.odb"}]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set aspect [expr {[$core dx] / double([$core dy])}]
item "aspect" [expr {abs($aspect - 1.25) <= 0.01}] [format "%.3f (%.2f x %.2f um)" $aspect [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]

# MACROS
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [string map {\\ ""} [$inst getName]] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}
set tables [macros_of fakeram_256x64]
set regfiles [macros_of fakeregfile_128x64]
item "macro count" [expr {[llength $tables] == 4 && [llength $regfiles] == 8}] "[llength $tables] tables, [llength $regfiles] regfiles"

set edge_slack [expr {round(2.2 * $dbu)}]
proc at_north {inst} {
    global core edge_slack
    return [expr {[$core yMax] - [[$inst getBBox] yMax] < $edge_slack}]
}
proc at_south {inst} {
    global core edge_slack
    return [expr {[[$inst getBBox] yMin] - [$core yMin] < $edge_slack}]
}

# Tables: T0 and T2 face west, T1 and T3 face east, T0 and T1 on the north edge.
set expected {R0 MY R0 MY}
set sides {north north south south}
foreach inst $tables orientation $expected side $sides index {0 1 2 3} {
    set actual [$inst getOrient]
    set flush [expr {$side eq "north" ? [at_north $inst] : [at_south $inst]}]
    item "T$index orientation and edge" [expr {$actual eq $orientation && $flush}] "$actual on the $side edge: [$inst getName]"
}

# Regfiles: back-to-back pairs, R0 to the west and MY to the east.
foreach {west east} $regfiles {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set paired [expr {[$west getOrient] eq "R0" && [$east getOrient] eq "MY" && abs([$east_box xMin] - [$west_box xMax]) < 0.1 * $dbu && [$west_box yMin] == [$east_box yMin]}]
    set flush [expr {([at_north $west] && [at_north $east]) || ([at_south $west] && [at_south $east])}]
    item "regfile pair orientation" [expr {$paired && $flush}] "[$west getOrient] [$east getOrient]: [$west getName] [$east getName]"
}
set north_count 0
foreach inst $regfiles {
    incr north_count [at_north $inst]
}
item "regfiles per edge" [expr {$north_count == 4}] "$north_count north, [expr {[llength $regfiles] - $north_count}] south"

# CHANNELS
# Each macro's pin edge faces a channel at least the minimum wide.
set macros [concat $tables $regfiles]
foreach inst $macros {
    set box [$inst getBBox]
    set facing_west [expr {[$inst getOrient] eq "R0"}]
    set reach [expr {$facing_west ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        if {$facing_west && [$other_box xMax] <= [$box xMin]} {
            set reach [expr {min($reach, [$box xMin] - [$other_box xMax])}]
        } elseif {!$facing_west && [$other_box xMin] >= [$box xMax]} {
            set reach [expr {min($reach, [$other_box xMin] - [$box xMax])}]
        }
    }
    item "pin channel" [expr {$reach >= 14.0 * $dbu}] [format "%.2f um %s of %s" [expr {$reach / $dbu}] [expr {$facing_west ? "west" : "east"}] [$inst getName]]
}

# KEEP-OUTS
# No row runs inside a macro's halo, and every gap beside a macro under the
# minimum channel is blocked.
set halo [expr {round($macro_halo * $dbu)}]
set intruding 0
foreach inst $macros {
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] + $halo - 1 && [$row_box xMax] > [$box xMin] - $halo + 1 &&
            [$row_box yMin] < [$box yMax] + $halo - 1 && [$row_box yMax] > [$box yMin] - $halo + 1} {
            incr intruding
        }
    }
}
item "macro halos" [expr {$intruding == 0}] "$intruding rows inside a halo of $macro_halo um"

set blocked 0
set open 0
foreach inst $macros {
    set box [$inst getBBox]
    set gap [expr {[$core yMax] - [$box yMax]}]
    if {[at_south $inst]} {
        set gap [expr {[$box yMin] - [$core yMin]}]
    }
    if {$gap <= 0} continue
    set covered 0
    foreach blockage [$block getBlockages] {
        set blockage_box [$blockage getBBox]
        if {[$blockage_box xMin] <= [$box xMin] && [$blockage_box xMax] >= [$box xMax] &&
            ([$blockage_box yMin] >= [$box yMax] || [$blockage_box yMax] <= [$box yMin])} {
            set covered 1
        }
    }
    incr blocked $covered
    incr open [expr {!$covered}]
}
item "edge gap blockages" [expr {$open == 0}] "$blocked blocked, $open open"

# PINS
set pin_rules {
    {^(map_|apb_|scan_|test_mode|clk_core$|clk_apb$|rst_core_n$|rst_apb_n$)} west {M4 M6}
    {^(tx_data|clk_tx$|rst_tx_n$)} east {M4 M6}
    {^(pt_in_data|clk_pt$)} north {M5 M7}
    {^pt_out_data} south {M5 M7}
}
proc pin_edge {bterm} {
    global block
    set die [$block getDieArea]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set distances [list \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set nearest ""
    foreach {edge distance} $distances {
        if {$nearest eq "" || $distance < [dict get $distances $nearest]} {
            set nearest $edge
        }
    }
    return $nearest
}
set misplaced {}
set pin_x [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend misplaced "$name unplaced"
        continue
    }
    set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
    set edge [pin_edge $bterm]
    set rule_found 0
    foreach {pattern side layers} $pin_rules {
        if {[regexp $pattern $name]} {
            set rule_found 1
            if {$edge ne $side || $layer ni $layers} {
                lappend misplaced "$name on $edge $layer"
            }
            break
        }
    }
    if {!$rule_found} {
        lappend misplaced "$name has no rule"
    }
    set box [[lindex $bpins 0] getBBox]
    dict set pin_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
}
item "pin sides and layers" [expr {![llength $misplaced]}] "[llength $misplaced] misplaced [lrange $misplaced 0 4]"

set apart 0
for {set bit 0} {$bit < 520} {incr bit} {
    if {[dict get $pin_x "pt_in_data\[$bit\]"] != [dict get $pin_x "pt_out_data\[$bit\]"]} {
        incr apart
    }
}
item "pass-through pins aligned" [expr {$apart == 0}] "$apart bits with pt_in_data and pt_out_data apart"

# SCAN CHAINS
# Follows each chain from scan_in through scan flops, lockup latches and
# repair buffers to its scan_out. A flop output also drives functional loads,
# some through buffers of their own, so every buffer and latch branch is
# searched, and the step ends at the scan inputs and scan_out ports it reaches.
proc next_step {net} {
    set flops {}
    set ports {}
    set seen [dict create]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend flops [list $inst [[$inst findITerm QN] getNet]]
                continue
            }
            set output NULL
            if {[string match DLL* $master] && $pin eq "D"} {
                set output [[$inst findITerm Q] getNet]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
            }
            if {$output ne "NULL"} {
                lappend queue $output
            }
        }
    }
    return [list $flops $ports]
}

set chained [dict create]
set chain_lengths {}
set broken {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set end ""
    for {set step 0} {$net ne "NULL" && $step < 200000} {incr step} {
        lassign [next_step $net] flops ports
        if {[llength $flops] == 0 && [llength $ports] == 1} {
            set end [lindex $ports 0]
            break
        }
        if {[llength $flops] != 1 || [llength $ports] != 0} {
            break
        }
        lassign [lindex $flops 0] inst net
        if {[dict exists $chained $inst]} break
        dict set chained $inst $chain
        incr length
    }
    lappend chain_lengths $length
    if {$end ne "scan_out\[$chain\]"} {
        lappend broken "scan_in\[$chain\] reaches [expr {$end eq "" ? "no scan_out" : $end}] after $length flops"
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    incr scan_flops [string match SDFH* [[$inst getMaster] getName]]
}
item "scan chains" [expr {![llength $broken]}] "[expr {8 - [llength $broken]}] of 8 run scan_in to scan_out [lrange $broken 0 2]"
item "scan flops on chains" [expr {[dict size $chained] == $scan_flops}] "[dict size $chained] of $scan_flops, lengths $chain_lengths"

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr high_pins
            }
        }
    }
}
# Signal wires, once routed, keep to the router's layer range.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr routed
    }
}
set router_top [$block getMaxRoutingLayer]
set router_level [expr {$router_top > 0 ? $router_top : $top_level}]
item "signal layers" [expr {$high_pins == 0 && $router_level <= $top_level}] \
    "$high_pins signal pins above $max_routing_layer, router top level $router_level, $routed routed nets"

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
