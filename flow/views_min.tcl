source flow/config.tcl
source flow/backend.tcl

set corner $::env(VIEW_CORNER)
read_db $::env(VIEW_DB)
read_corners [list $corner]
read_spef -corner $corner $out/views/$design.spef
source flow/model_ports.tcl

# EARLIEST ARRIVALS
set earliest [dict create]
foreach name $model_outputs {
    foreach edge {rise fall} {
        set value [get_property [get_ports $name] slack_min_$edge]
        if {[string is double -strict $value] && abs($value) < 1e6} {
            dict set earliest $name $edge $value
        }
    }
}
puts "[dict size $earliest] of [llength $model_outputs] outputs have an earliest arrival at $corner"

# MIN VIEW
# write_timing_model keeps only the latest arrival of each output arc, which
# would give the top hold slack that the block does not have. Each output arc
# of the min view is moved down so that at the functional load it gives its
# pin's earliest arrival. The load slope stays as written. The view's output
# capacitance is added to any load at the top, so it is added here too.
proc table_value {index values load} {
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set stream [open $out/views/${design}_$corner.lib]
set lines [split [read $stream] "\n"]
close $stream
set pin ""
set pin_load 0
set output 0
set edge ""
set index {}
set moved 0
set largest 0.0
set result {}
foreach line $lines {
    if {[regexp {^library\s*\((\S+)\)} $line -> name]} {
        set line "library (${name}_min) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set output 0
        set pin_load 0
    } elseif {[regexp {^\s*direction\s*:\s*output;} $line]} {
        set output 1
    } elseif {[regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+);} $line -> pin_load]} {
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
        set index {}
    } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> text]} {
        set index [split [string map {" " ""} $text] ,]
    } elseif {$edge ne "" && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head text tail]} {
        if {$output && [dict exists $earliest $pin $edge]} {
            set values [split [string map {" " ""} $text] ,]
            if {[llength $index] < 2 || [llength $index] != [llength $values]} {
                puts "FAIL $pin cell_$edge has no load table"
                exit 1
            }
            set shift [expr {[table_value $index $values [expr {$model_load + $pin_load}]] - [dict get $earliest $pin $edge]}]
            if {$shift > 0} {
                set values [lmap value $values {format %.5f [expr {$value - $shift}]}]
                set line "$head[join $values ,]$tail"
                set largest [expr {max($largest, $shift)}]
            }
            incr moved
        }
        set edge ""
    }
    lappend result $line
}
if {!$moved} {
    puts "FAIL no output arc of the $corner view was moved"
    exit 1
}
set stream [open $out/views/${design}_${corner}_min.lib w]
puts -nonewline $stream [join $result "\n"]
close $stream
puts [format "%d output arcs at %s, moved by up to %.1f ps" $moved $corner $largest]
