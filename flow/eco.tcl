source flow/config.tcl
source flow/backend.tcl

read_db $out/6_4_route.odb
read_corners $corners
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set_dont_use $backend_dont_use
unset_dont_use [get_lib_cells $hold_cells]
set ::clock_tree_built 1
read_sdc constraints/garmisch_frm_flow.sdc

# EXTRACTED PARASITICS
# The kit gives M8 and M9 no resistance. The values are the extraction
# rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $out/objects
write_spef $out/objects/6_4_route.spef
foreach corner $corners {
    read_spef -corner $corner $out/objects/6_4_route.spef
}

set report_file $out/reports/6_5_eco.txt
file delete $report_file
report_backend_slack $report_file "functional mode, routed and extracted, before the ECO"

# ECO
# Only the nets that a change touches are routed again.
set locations [dict create]
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
}
set touched [dict create]

remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
global_route -start_incremental

# LOCKUP LATCH CLOCKS
# The tree builder leaves the lockup latches on the upper clock nets where the
# stitch put them, with up to 192 ps of clock slew at TT against the 60 ps
# limit. Each latch moves to the leaf net of the flop that launches into it,
# through the buffers that repair put on the chain.
proc launching_flop {net} {
    for {set step 0} {$step < 20} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[$driver findITerm CLK] ne "NULL"} {
            return $driver
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set moved_latches 0
foreach latch [$block getInsts] {
    if {![string match scan_lockup_* [$latch getName]]} {
        continue
    }
    set flop [launching_flop [[$latch findITerm D] getNet]]
    if {$flop eq ""} {
        error "no launching flop found for [$latch getName]"
    }
    set leaf [[$flop findITerm CLK] getNet]
    set clock_pin [$latch findITerm CLK]
    set old [$clock_pin getNet]
    if {$leaf ne $old} {
        $clock_pin disconnect
        $clock_pin connect $leaf
        dict set touched [$old getName] $old
        dict set touched [$leaf getName] $leaf
        incr moved_latches
    }
}
puts "ECO: $moved_latches lockup latches moved to their launching flop's leaf net"

# HOLD REPAIR
# Extracted wires leave a few hold misses of a few picoseconds that the
# estimate at global route did not show.
repair_timing -hold -hold_margin $eco_hold_margin

# Only the new hold cells may move: every cell that was placed before the
# repair is locked while they are legalized, so few routed nets are touched.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $locations [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# A hold cell that abuts a locked cell can take the router's last access to
# that cell's pins (DRT-1231 on a scan flop's SE in the first trial), so new
# cells keep a site of space on each side.
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $out/reports/6_5_congestion_eco.rpt

detailed_route -output_drc $out/reports/6_5_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
    error "nets are left unrouted after the ECO"
}

# FILL
# Each threshold flavour has its own implant, so a gap needs a filler of the
# flavour beside it.
set fillers {}
foreach vt $flow_vts {
    set tag [dict get $vt_tags $vt]
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect
set unconnected [unconnected_supplies $block]
if {$unconnected} {
    error "$unconnected supply pins are unconnected"
}
write_db $out/6_5_eco.odb

# REPORT
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/objects/6_5_eco.spef
foreach corner $corners {
    read_spef -corner $corner $out/objects/6_5_eco.spef
}
report_backend_slack $report_file "functional mode, routed and extracted, after the ECO"
report_cell_figures $report_file
