source flow/config.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/6_final.odb"}]
set share_limit 35.0

if {![file exists $database]} {
    puts "FAIL no database at $database"
    puts "VT CHECK FAIL"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# COUNT
# Well taps, fill and decap carry no logic and stay out of the count.
set counts [dict create L 0 R 0 SL 0]
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
        dict incr counts $tag
    } else {
        lappend others [$master getName]
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]

# REPORT
puts "$database: $cells standard cells"
foreach {tag name} {L LVT R RVT SL SLVT} {
    puts [format "%-5s %7d %6.2f%%" $name [dict get $counts $tag] [expr {$cells ? 100.0 * [dict get $counts $tag] / $cells : 0}]]
}

set failures 0
if {[llength $others]} {
    puts "FAIL [llength $others] cells of no known threshold: [lrange [lsort -unique $others] 0 4]"
    incr failures
}
if {!$cells} {
    puts "FAIL no standard cells in $database"
    puts "VT CHECK FAIL"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set passed [expr {$share <= $share_limit}]
incr failures [expr {!$passed}]
puts [format "%s SLVT %.2f%% of cells, against %.0f%%" [expr {$passed ? "PASS" : "FAIL"}] $share $share_limit]
puts "VT CHECK [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
