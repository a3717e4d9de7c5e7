source flow/config.tcl
source flow/backend.tcl

read_db $out/5_place.odb
read_corners $corners
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set_dont_use $backend_dont_use
unset_dont_use [get_lib_cells $hold_cells]
read_sdc constraints/garmisch_frm_flow.sdc

# PORT BUFFERS
# Every switching port meets a buffer. At an input it also adds the few
# picoseconds that a register at the pin needs for hold against the zero
# minimum input delay.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$primary_vt
detailed_placement

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. Each macro clock pin comes through a clock gate of
# its wrapper, whose clock input leaves the clock net here and joins the
# register tree once that is built. A pin straight on a clock net leaves it
# the same way.
set clock_ports [lmap clock [all_clocks] {get_name $clock}]
set taken_off {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        if {[$net getName] in $clock_ports} {
            lappend taken_off [list $iterm [$net getName] ""]
            $iterm disconnect
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
        set gate [$driver getInst]
        set gate_clock [[$gate findITerm CLK] getNet]
        if {$gate_clock ne "NULL" && [$gate_clock getName] in $clock_ports} {
            lappend taken_off [list $iterm [$gate_clock getName] $gate]
            [$gate findITerm CLK] disconnect
            $net setSigType CLOCK
        }
    }
}
puts "macro clock pins taken off: [llength $taken_off], [llength [lsearch -all -not -index 2 $taken_off {}]] of them behind a clock gate"

# TREES
# Clusters of up to 30 sinks keep the leaf slew near 25 ps. Their diameter is
# held to 25 um, so the sparse regions between the macros give more clusters
# and the builder's H-tree one level more. With 60 um the clk_core register
# tree stopped at three levels, and single buffers drove up to 20 leaf
# buffers, some 77 um away. Dummy loads are left out, because the builder
# finds no master for the one it picks when several corners are loaded
# (CTS-0118).
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 25 \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]

# FAR LEAF BUFFERS
# The builder drives every leaf buffer of a branch straight from the branch
# buffer. Leaf buffers more than 30 um away share one long, heavily loaded
# wire, which set the late end of the clk_core skew in r05 (68 ps of wire at
# SS before the latest leaf buffer). Each group of far leaf buffers within
# 30 um of one another gets a clock buffer of its own at the group's centre,
# so the branch wire carries a single load per group.
set far_distance [expr {round(30 * [$block getDbUnitsPerMicron])}]
set leaf_parents {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} continue
    set buffers {}
    set leaf_parent 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$iterm eq $driver || ![string match BUF* [[$inst getMaster] getName]]} continue
        lappend buffers $iterm
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
            if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
                set leaf_parent 0
            }
        }
    }
    if {$leaf_parent && [llength $buffers] >= 3} {
        lappend leaf_parents [list $net $driver $buffers]
    }
}

set far_index 0
foreach entry $leaf_parents {
    lassign $entry net driver buffers
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm $buffers {
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance > $far_distance} {
            lappend far [list $distance $x $y [$iterm getInst]]
        }
    }
    set far [lsort -real -decreasing -index 0 $far]
    while {[llength $far]} {
        lassign [lindex $far 0] distance seed_x seed_y
        set group {}
        set rest {}
        foreach member $far {
            lassign $member distance x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $far_distance} {
                lappend group $member
            } else {
                lappend rest $member
            }
        }
        set far $rest
        set sum_x 0
        set sum_y 0
        set pins {}
        foreach member $group {
            lassign $member distance x y inst
            incr sum_x $x
            incr sum_y $y
            lappend pins [get_pins "[$inst getName]/A"]
        }
        set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]] \
            [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]]
        insert_buffer -buffer_cell $clock_buffer -net [get_nets [$net getName]] -load_pins $pins \
            -location $location -buffer_name clock_far_$far_index -net_name clock_far_${far_index}_net
        incr far_index
    }
}
puts "far leaf buffer groups: $far_index"

# REGISTERS ON BRANCH NETS
# A register that the builder leaves in a cluster of its own hangs on a
# branch net, one buffer level above its neighbours (read_valid of clk_tx,
# 10 ps early at SS). It gets a clock buffer of its own beside it, and so
# does a lockup latch left there, which would otherwise see the branch wire's
# slew.
set lone_pins {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set branch 0
    set registers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {$iterm eq $driver} continue
        if {[string match BUF* [$master getName]]} {
            set branch 1
        } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
            lappend registers $iterm
        }
    }
    if {$branch} {
        lappend lone_pins {*}$registers
    }
}
set lone_index 0
foreach iterm $lone_pins {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_lone_$lone_index -net_name clock_lone_${lone_index}_net
    incr lone_index
}
puts "registers moved off branch nets: $lone_index"

# CLOCK PIN BUFFERS
# The SDC drives every clock port with a BUFx2, which otherwise has to drive
# the wire from the pin to the tree's root in the middle of its sinks. A
# clock buffer right at the pin takes that wire over. At SS it cut the latest
# arrival by 37 ps on clk_core and 65 ps on clk_tx after the tree.
set pin_buffer_master [[ord::get_db] findMaster $clock_buffer]
set core [$block getCoreArea]
foreach clock_port [lmap clock [all_clocks] {get_name [get_property $clock sources]}] {
    set bterm [$block findBTerm $clock_port]
    set port_net [$bterm getNet]
    set pin_box [$bterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$pin_buffer_master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$pin_buffer_master getHeight]))}]
    set pin_buffer [odb::dbInst_create $block $pin_buffer_master "clock_pin_buffer_$clock_port"]
    $pin_buffer setLocation $x $y
    $pin_buffer setPlacementStatus PLACED
    set tree_net [odb::dbNet_create $block "clock_pin_buffer_${clock_port}_net"]
    $tree_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $tree_net
    }
    [$pin_buffer findITerm A] connect $port_net
    [$pin_buffer findITerm Y] connect $tree_net
}

# MACRO TAPS
# Each macro clock pin gets a buffer of its own beside the pin, driven from the
# tree net one level above the leaf buffers whose leaves lie nearest to it.
# The pin then arrives about with the leaves. Picking the net by arrival
# instead gave long wires to the pins, and moving taps up the tree slowed the
# registers below the nets that took them. A pin behind a clock gate has the
# gate itself in the tap's place.
proc leaf_parents {net} {
    set found {}
    set leaves {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
            || [string match macro_clock_tap_* [$inst getName]]} continue
        set below [leaf_parents [[$inst findITerm Y] getNet]]
        if {[llength $below]} {
            lappend found {*}$below
        } else {
            lappend leaves $inst
        }
    }
    if {[llength $leaves]} {
        lappend found [list $net $leaves]
    }
    return $found
}

# An ICGx1 and a tap buffer after it took 64 to 83 ps at SS, where the tap
# alone takes about 20, so the gates at the macros are an SLVT ICGx5, which
# drives the pin's 25 fF by itself.
set tap_master [[ord::get_db] findMaster $clock_buffer]
set macro_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set tap_offset [expr {round(($macro_halo + 0.5) * [$block getDbUnitsPerMicron])}]
set tap_index 0
set gated_taps {}
foreach entry $taken_off {
    lassign $entry iterm clock gate
    set inst [$iterm getInst]
    lassign [lrange [$iterm getAvgXY] end-1 end] pin_x pin_y
    set best ""
    foreach candidate [leaf_parents [$block findNet $clock]] {
        lassign $candidate net leaves
        foreach leaf $leaves {
            lassign [$leaf getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $net]
            }
        }
    }
    set parent [lindex $best 1]

    set macro_box [$inst getBBox]
    set outward [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
    if {$gate eq ""} {
        set tap [odb::dbInst_create $block $tap_master "macro_clock_tap_$tap_index"]
        $tap setLocation [expr {$pin_x + $outward * $tap_offset - ($outward < 0 ? [$tap_master getWidth] : 0)}] $pin_y
        $tap setPlacementStatus PLACED
        set tap_net [odb::dbNet_create $block "macro_clock_tap_${tap_index}_net"]
        $tap_net setSigType CLOCK
        [$tap findITerm A] connect $parent
        [$tap findITerm Y] connect $tap_net
        $iterm connect $tap_net
        incr tap_index
    } else {
        $gate swapMaster $macro_gate_master
        $gate setLocation [expr {$pin_x + $outward * $tap_offset - ($outward < 0 ? [$macro_gate_master getWidth] : 0)}] $pin_y
        $gate setPlacementStatus PLACED
        [$gate findITerm CLK] connect $parent
        lappend gated_taps [list $gate $inst $iterm $clock]
    }
    puts "[$inst getName]/[[$iterm getMTerm] getName] tapped from [$parent getName][expr {$gate eq "" ? "" : " through [$gate getName]"}]"
}
detailed_placement
estimate_parasitics -placement

# GATED TAP LEVELS
# Each gate's clock input then moves to the clock net, within 40 um, whose
# driver brings the pin nearest the mean arrival of its clock's registers.
# The estimate adds to the driver's arrival the gate's delay from the leaf
# parent net and 0.8 ps per um of extra stub, as measured on the first trial.
set stub_reach [expr {round(40 * [$block getDbUnitsPerMicron])}]
set stub_delay_per_dbu [expr {0.8 / [$block getDbUnitsPerMicron]}]
proc driver_pin {net} {
    set driver [$net getFirstOutput]
    return [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
}

foreach clock [lsort -unique [lmap entry $gated_taps {lindex $entry 3}]] {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    set register_mean($clock) [expr {$total / $count}]
}

set clock_nets {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lappend clock_nets [list $net [$driver getInst]]
}

set moves {}
foreach entry $gated_taps {
    lassign $entry gate inst iterm clock
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set current [[$gate findITerm CLK] getNet]
    lassign [$gate getLocation] gate_x gate_y
    lassign [[[$current getFirstOutput] getInst] getLocation] x y
    set current_stub [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    set offset [expr {[get_property [get_pins $pin_name] arrival_max_rise] - [get_property [driver_pin $current] arrival_max_rise]}]
    set best ""
    foreach candidate $clock_nets {
        lassign $candidate net driver
        if {$net ne $current && ![string match "*${clock}*" [$net getName]]} continue
        lassign [$driver getLocation] x y
        set stub [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$stub > $stub_reach && $net ne $current} continue
        set estimate [expr {[get_property [driver_pin $net] arrival_max_rise] + $offset + ($stub - $current_stub) * $stub_delay_per_dbu}]
        set miss [expr {abs($estimate - $register_mean($clock))}]
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $net]
        }
    }
    lappend moves [list $gate [lindex $best 1]]
}
foreach move $moves {
    lassign $move gate net
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $net
}
estimate_parasitics -placement

# FAR GATED TAPS
# Beside some macros the tree has only leaf nets, and from those a gated pin
# came 40 to 52 ps after its clock's register mean (r15). Such a gate gets a
# clock buffer of its own beside the driver of an earlier net, which then
# carries the long wire to the gate. The estimate takes that buffer at 15 ps
# and 0.25 ps per um of wire.
set late_limit 15.0
set stub_index 0
foreach entry $gated_taps {
    lassign $entry gate inst iterm clock
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin_arrival [get_property [get_pins $pin_name] arrival_max_rise]
    if {$pin_arrival - $register_mean($clock) <= $late_limit} continue
    set gate_delay [expr {$pin_arrival - [get_property [get_pins "[$gate getName]/CLK"] arrival_max_rise]}]
    lassign [$gate getLocation] gate_x gate_y
    set best ""
    foreach candidate $clock_nets {
        lassign $candidate net driver
        if {![string match "*${clock}*" [$net getName]]} continue
        lassign [$driver getLocation] x y
        set wire_um [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double([$block getDbUnitsPerMicron])}]
        set estimate [expr {[get_property [driver_pin $net] arrival_max_rise] + 15.0 + 0.25 * $wire_um + $gate_delay}]
        set miss [expr {abs($estimate - $register_mean($clock))}]
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $net $driver $estimate]
        }
    }
    lassign $best miss net driver estimate
    set stub [odb::dbInst_create $block $tap_master "macro_clock_stub_$stub_index"]
    $stub setLocation {*}[$driver getLocation]
    $stub setPlacementStatus PLACED
    set stub_net [odb::dbNet_create $block "macro_clock_stub_${stub_index}_net"]
    $stub_net setSigType CLOCK
    [$gate findITerm CLK] disconnect
    [$stub findITerm A] connect $net
    [$stub findITerm Y] connect $stub_net
    [$gate findITerm CLK] connect $stub_net
    puts [format "%s: buffer from %s, estimate %+.1f ps from the %s register mean" $pin_name [$net getName] \
        [expr {$estimate - $register_mean($clock)}] $clock]
    incr stub_index
}
detailed_placement
estimate_parasitics -placement
foreach entry $gated_taps {
    lassign $entry gate inst iterm clock
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    puts [format "%s from %s, %+.1f ps from the %s register mean" $pin_name [[[$gate findITerm CLK] getNet] getName] \
        [expr {[get_property [get_pins $pin_name] arrival_max_rise] - $register_mean($clock)}] $clock]
}

set report_file $out/reports/6_1_cts_tree.txt
file delete $report_file
report_clock_tree $report_file

# REPAIR
# The port budgets follow the tree, so the constraints are read again now that
# the clocks are propagated.
set ::clock_tree_built 1
read_sdc constraints/garmisch_frm_flow.sdc
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 5
detailed_placement
estimate_parasitics -placement
# The tree stage keeps 3 ps more hold margin than later stages, because the
# placement estimate has no global-route wires yet.
repair_timing -hold -hold_margin [expr {$hold_margin + 3}]
detailed_placement
check_placement -verbose

global_connect
set unconnected [unconnected_supplies $block]
if {$unconnected} {
    error "$unconnected supply pins are unconnected"
}
write_db $out/6_1_cts.odb

# REPORTS
estimate_parasitics -placement
set report_file $out/reports/6_1_cts_func.txt
file delete $report_file
report_clock_tree $report_file
report_backend_slack $report_file "functional mode, flow constraints"
report_cell_figures $report_file
