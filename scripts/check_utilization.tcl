source flow/config.tcl

set floorplan_file [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$out/3_floorplan.odb"}]
set final_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/6_final.odb"}]
set target 52.0
set tolerance 1.0

# Standard-cell and macro area over the core. Well taps, fill and decap are
# not counted, as in the sizing of the outline.
proc utilization {file} {
    if {![file exists $file]} {
        puts "FAIL no database at $file"
        puts "UTILIZATION CHECK FAIL"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set block [[$db getChip] getBlock]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
    set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    puts [format "%-40s %9.1f %9.1f %9.1f %6.2f%%" $file $cell_area $macro_area $core_area $percent]
    odb::dbDatabase_destroy $db
    return $percent
}

puts [format "%-40s %9s %9s %9s %7s" database "cells um2" "macro um2" "core um2" util]
set floorplan [utilization $floorplan_file]
set final [utilization $final_file]

set passed [expr {abs($floorplan - $target) <= $tolerance}]
puts [format "%s floorplan utilization %.2f%%, against %.0f%% within %.0f point" [expr {$passed ? "PASS" : "FAIL"}] $floorplan $target $tolerance]
puts [format "utilization %.2f%% in %s, %+.2f points from the floorplan" $final $final_file [expr {$final - $floorplan}]]
puts "UTILIZATION CHECK [expr {$passed ? "PASS" : "FAIL"}]"
exit [expr {$passed ? 0 : 1}]
