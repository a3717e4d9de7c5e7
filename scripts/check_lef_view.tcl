source flow/config.tcl

set lef_file [expr {[info exists ::env(VIEW_LEF)] ? $::env(VIEW_LEF) : "$out/views/$design.lef"}]

proc fail {message} {
    puts "FAIL $message"
    puts "LEF VIEW CHECK FAIL"
    exit 1
}

if {![file exists $lef_file]} {
    fail "no abstract at $lef_file"
}
read_lef $tech_lef
read_lef $lef_file
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    fail "$lef_file has no macro $design"
}
set width [$master getWidth]
set height [$master getHeight]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "%s: %s, %.3f x %.3f um, %d pins" $lef_file $design \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [llength [$master getMTerms]]]

# PINS
# Signal pins sit on the die edge, on the two layers of that edge. The supply
# pins are the M9 straps over the core.
set edge_layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}
set edge_pins [dict create west 0 east 0 north 0 south 0]
set faults {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                if {$layer ne "M9"} {
                    lappend faults "supply pin $name has a shape on $layer"
                }
                continue
            }
            if {[$box xMin] == 0} {
                set edge west
            } elseif {[$box xMax] == $width} {
                set edge east
            } elseif {[$box yMin] == 0} {
                set edge south
            } elseif {[$box yMax] == $height} {
                set edge north
            } else {
                lappend faults "pin $name has a shape off the die edge on $layer"
                continue
            }
            if {$layer ni [dict get $edge_layers $edge]} {
                lappend faults "pin $name is on the $edge edge on $layer"
            }
        }
    }
    if {!$shapes} {
        lappend faults "pin $name has no shape"
    } elseif {!$supply} {
        dict incr edge_pins $edge
    }
}
# CLOCK PINS
# The integration notes place each clock pin at the middle of its edge.
set clock_offset_limit 2.0
foreach name {clk_core clk_tx clk_pt clk_apb} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend faults "no clock pin $name"
        continue
    }
    set box [$mterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[$box xMin] == 0 || [$box xMax] == $width} {
        set offset [expr {abs($y - $height / 2.0) / $dbu}]
    } else {
        set offset [expr {abs($x - $width / 2.0) / $dbu}]
    }
    puts [format "%-8s %.2f um from the middle of its edge" $name $offset]
    if {$offset > $clock_offset_limit} {
        lappend faults [format "clock pin %s is %.2f um from the middle of its edge" $name $offset]
    }
}

dict for {edge count} $edge_pins {
    puts [format "%-6s %-6s %4d pins" $edge [join [dict get $edge_layers $edge] ,] $count]
}

# OBSTRUCTIONS
set obstructed {}
foreach box [$master getObstructions] {
    lappend obstructed [[$box getTechLayer] getName]
}
set obstructed [lsort -unique $obstructed]
puts "obstructions on [join $obstructed {, }]"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $obstructed} {
        lappend faults "no obstruction on $layer"
    }
}

foreach fault [lrange $faults 0 19] {
    puts "FAIL $fault"
}
if {[llength $faults]} {
    fail "[llength $faults] faults in $lef_file"
}
puts "LEF VIEW CHECK PASS"
