source flow/config.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/6_final.odb"}]
set hold_pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : "hold*"}]
set share_limit 8.0

proc fail {message} {
    puts "FAIL $message"
    puts "HOLD AREA CHECK FAIL"
    exit 1
}

if {![file exists $database]} {
    fail "no database at $database"
}
read_db $database
read_libraries TT
read_sdc constraints/garmisch_frm_func.sdc
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# AREAS
set cell_area 0.0
set cell_count 0
set hold_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match $hold_pattern [$inst getName]]} {
        if {![regexp {^(BUF|HB|INV)} [$master getName]]} {
            fail "[$inst getName] matches $hold_pattern but is a [$master getName]"
        }
        lappend hold_cells [list $inst $area]
    }
}
if {![llength $hold_cells]} {
    fail "no cell is named $hold_pattern, so the hold repair cells cannot be found in $database"
}

# DOMAINS
# A hold cell belongs to the clock of the hold or removal checks at the
# endpoints it feeds, through the rest of its chain and any logic after it.
# A cell that feeds endpoints of several clocks is shared out evenly.
proc endpoint_clocks {pin} {
    if {[get_property $pin is_port]} {
        set clocks {}
        foreach path_end [find_timing_paths -path_delay min -to $pin] {
            lappend clocks [get_name [$path_end target_clk]]
        }
        return $clocks
    }
    set clocks {}
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[regexp {hold|removal} [$edge role]]} {
            foreach clock [get_property [$edge from_pin] clocks] {
                lappend clocks [get_name $clock]
            }
        }
    }
    $edges finish
    return $clocks
}

set domain_area [dict create]
set domain_count [dict create]
set unresolved {}
foreach entry $hold_cells {
    lassign $entry inst area
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    set clocks {}
    foreach endpoint [get_fanout -from $output -endpoints_only -flat] {
        lappend clocks {*}[endpoint_clocks $endpoint]
    }
    set clocks [lsort -unique $clocks]
    if {![llength $clocks]} {
        lappend unresolved [$inst getName]
        continue
    }
    foreach clock $clocks {
        dict incr domain_count $clock
        dict set domain_area $clock [expr {([dict exists $domain_area $clock] ? [dict get $domain_area $clock] : 0.0) + $area / [llength $clocks]}]
    }
}

# REPORT
set hold_area [tcl::mathop::+ 0.0 {*}[lmap entry $hold_cells {lindex $entry 1}]]
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%s: %d standard cells, %.1f um2" $database $cell_count $cell_area]
puts [format "hold cells (%s): %d, %.1f um2\n" $hold_pattern [llength $hold_cells] $hold_area]
puts [format "%-9s %6s %9s %7s" domain cells "area um2" share]
foreach clock [lsort [dict keys $domain_area]] {
    puts [format "%-9s %6d %9.1f %6.2f%%" $clock [dict get $domain_count $clock] [dict get $domain_area $clock] \
        [expr {100.0 * [dict get $domain_area $clock] / $cell_area}]]
}
puts [format "%-9s %6d %9.1f %6.2f%%\n" all [llength $hold_cells] $hold_area $share]

set failures 0
if {[llength $unresolved]} {
    puts "FAIL [llength $unresolved] hold cells reach no clocked endpoint: [lrange $unresolved 0 4]"
    incr failures
}
set passed [expr {$share <= $share_limit}]
incr failures [expr {!$passed}]
puts [format "%s hold-fix area %.2f%% of standard-cell area, against %.0f%%" [expr {$passed ? "PASS" : "FAIL"}] $share $share_limit]
puts "HOLD AREA CHECK [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
