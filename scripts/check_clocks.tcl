source flow/config.tcl

set corner $::env(CORNER)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/6_final.odb"}]
set insertion_limit 350.0
set skew_limit 80.0

if {![file exists $database]} {
    puts "FAIL no database at $database"
    puts "CLOCK CHECK $corner FAIL"
    exit 1
}
read_db $database
read_libraries $corner
set block [ord::get_db_block]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/garmisch_frm_func.sdc
# The figures are the tree's own delays, so the OCV derates of the SDC are
# cleared. They belong to the slack checks.
unset_timing_derate

# PARASITICS
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$spef ne "" && [file exists $spef]} {
    read_spef $spef
    set parasitics "from $spef"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set parasitics "extracted from the routed wires"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "corner $corner, $database, parasitics $parasitics"

# SINKS
# A sink is any pin that Liberty marks as a clock input: register and latch
# clocks, clock gate inputs and the macros' clk, wclk and rclk.
set clock_pins [dict create]
foreach lib_cell [get_lib_cells */*] {
    foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
        if {[get_property $lib_pin direction] eq "input" && [get_property $lib_pin is_clock]} {
            dict lappend clock_pins [get_name $lib_cell] [get_name $lib_pin]
        }
    }
}

set arrivals [dict create]
set unclocked {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $clock_pins $master]} continue
    set kind register
    if {[string match ICG* $master]} {
        set kind gate
    } elseif {[[$inst getMaster] isBlock]} {
        set kind macro
    }
    foreach pin_name [lsort -unique [dict get $clock_pins $master]] {
        set pin [get_pins -quiet "[$inst getName]/$pin_name"]
        if {![llength $pin]} {
            lappend unclocked "[$inst getName]/$pin_name (not found)"
            continue
        }
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        set arrival [get_property $pin arrival_max_rise]
        if {[llength $clocks] != 1 || ![string is double -strict $arrival]} {
            lappend unclocked "[get_full_name $pin] ([llength $clocks] clocks)"
            continue
        }
        dict lappend arrivals [lindex $clocks 0] [list $arrival $kind [get_full_name $pin]]
    }
}

# REPORT
set failures 0
puts [format "%-9s %6s %9s %6s %6s" clock sinks registers gates macros]
foreach clock [lsort [dict keys $arrivals]] {
    set sinks [dict get $arrivals $clock]
    set counts [dict create register 0 gate 0 macro 0]
    foreach sink $sinks {
        dict incr counts [lindex $sink 1]
    }
    puts [format "%-9s %6d %9d %6d %6d" $clock [llength $sinks] {*}[dict values $counts]]
}

puts [format "\n%-9s %-8s %8s %8s %8s" clock sinks "min ps" "max ps" "spread"]
foreach clock {clk_core clk_tx clk_pt clk_apb} {
    if {![dict exists $arrivals $clock]} {
        puts "FAIL $clock reaches no sink"
        incr failures
        continue
    }
    set sinks [lsort -real -index 0 [dict get $arrivals $clock]]
    foreach kind {register gate macro} {
        set members [lsearch -all -inline -index 1 $sinks $kind]
        if {[llength $members]} {
            set low [lindex $members 0 0]
            set high [lindex $members end 0]
            puts [format "%-9s %-8s %8.1f %8.1f %8.1f" $clock $kind $low $high [expr {$high - $low}]]
        }
    }
    # A clock gate's CLK pin is a node of the tree that drives its registers,
    # not a leaf, and sits upstream of them by the gate and its subtree. Skew
    # is therefore taken over the leaves (registers, latches and macro clock
    # pins), and insertion over every sink.
    set leaves [lsearch -all -inline -not -index 1 $sinks gate]
    if {![llength $leaves]} {
        puts "FAIL $clock reaches no register or macro"
        incr failures
        continue
    }
    lassign [lindex $leaves 0] low low_kind low_pin
    lassign [lindex $leaves end] high high_kind high_pin
    set spread [expr {$high - $low}]
    puts [format "%-9s %-8s %8.1f %8.1f %8.1f   earliest %s, latest %s" $clock leaves $low $high $spread $low_pin $high_pin]
    set high [expr {max($high, [lindex $sinks end 0])}]

    set passed [expr {$high <= $insertion_limit}]
    incr failures [expr {!$passed}]
    puts [format "%s insertion %s %.1f ps, against %.0f" [expr {$passed ? "PASS" : "FAIL"}] $clock $high $insertion_limit]
    set passed [expr {$spread <= $skew_limit}]
    incr failures [expr {!$passed}]
    puts [format "%s skew %s %.1f ps, against %.0f" [expr {$passed ? "PASS" : "FAIL"}] $clock $spread $skew_limit]
}

foreach clock [dict keys $arrivals] {
    if {$clock ni {clk_core clk_tx clk_pt clk_apb}} {
        puts "FAIL unknown clock $clock at [llength [dict get $arrivals $clock]] sinks"
        incr failures
    }
}
if {[llength $unclocked]} {
    puts "FAIL [llength $unclocked] sinks without exactly one clock arrival: [lrange $unclocked 0 4]"
    incr failures
}

puts "CLOCK CHECK $corner [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
