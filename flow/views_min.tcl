source flow/config.tcl
source flow/backend.tcl

set corner $::env(VIEW_CORNER)
read_db $::env(VIEW_DB)
read_corners [list $corner]
read_spef -corner $corner $out/views/$design.spef
source flow/model_ports.tcl

# MODEL
set stream [open $out/objects/${design}_${corner}_model.lib]
set lines [split [read $stream] "\n"]
close $stream
set related [dict create]
set pin ""
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> from] && $pin in $model_outputs} {
        dict lappend related $pin $from
    }
}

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

# An output with arcs from several pins, such as apb_prdata from clk_apb and
# from apb_paddr, gets each arc's own earliest arrival. The pin's earliest
# alone would pull the clock arc down to a combinational path from an input
# at time zero, which put the clock arc of apb_pready 100 ps early at FF
# in r08.
set earliest_arc [dict create]
set clock_pins [dict create]
foreach name $model_clocks {
    dict set clock_pins $name [all_registers -clock $name -clock_pins]
}
dict for {name sources} $related {
    if {[llength $sources] < 2} {
        continue
    }
    foreach from $sources {
        set start [expr {$from in $model_clocks ? [dict get $clock_pins $from] : [get_ports $from]}]
        foreach edge {rise fall} {
            set paths [find_timing_paths -from $start -${edge}_to [get_ports $name] -path_delay min -group_path_count 1]
            set values [lmap path $paths {get_property $path slack}]
            if {[llength $values]} {
                dict set earliest_arc $name $from $edge [tcl::mathfunc::min {*}$values]
            }
        }
    }
}
puts "[dict size $earliest_arc] outputs with several arcs have an earliest arrival per arc"

# DERATE SHARE
# write_timing_model leaves out the derates of the SDC. A top applies its own
# derates to the view's delay arcs, but no tool derates a setup or hold
# constraint, so each input's check arcs take the share that the block's
# derates give its internal data and clock paths. Without it r07's views gave
# the inputs up to 32 ps more slack than the derated block at SS (r08).
proc input_slacks {} {
    global model_inputs
    set slacks [dict create]
    foreach name $model_inputs {
        foreach check {setup hold} side {max min} {
            foreach edge {rise fall} {
                set value [get_property [get_ports $name] slack_${side}_$edge]
                if {[string is double -strict $value] && abs($value) < 1e6} {
                    dict set slacks $name $check $edge $value
                }
            }
        }
    }
    return $slacks
}

set underated [input_slacks]
set derates [block_derates $out/views/${design}_func.sdc]
if {![llength $derates]} {
    puts "FAIL no set_timing_derate in $out/views/${design}_func.sdc"
    exit 1
}
foreach command $derates {
    eval $command
}
set derated [input_slacks]
set share [dict create]
set largest 0.0
dict for {name checks} $underated {
    dict for {check edges} $checks {
        dict for {edge value} $edges {
            if {[dict exists $derated $name $check $edge]} {
                set amount [expr {$value - [dict get $derated $name $check $edge]}]
                dict set share $name $check $edge $amount
                set largest [expr {max($largest, $amount)}]
            }
        }
    }
}
puts [format "%d inputs take a derate share of up to %.1f ps at %s" [dict size $share] $largest $corner]

# VIEWS
# The setup view is the model with the derate share in the input checks. The
# min view also moves each output arc down so that at the functional load it
# gives its earliest arrival, because write_timing_model keeps only the
# latest. The load slope stays as written. The view's output capacitance is
# added to any load at the top, so it is added here too.
proc table_value {index values load} {
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc finish_view {lines min} {
    global earliest earliest_arc share model_load
    set pin ""
    set pin_load 0
    set from ""
    set output 0
    set check ""
    set edge ""
    set index {}
    set counts [dict create moved 0 checks 0 largest 0.0]
    set result {}
    foreach line $lines {
        if {[regexp {^library\s*\((\S+)\)} $line -> name] && $min} {
            set line "library (${name}_min) \{"
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set output 0
            set pin_load 0
            set check ""
        } elseif {[regexp {^\s*direction\s*:\s*output;} $line]} {
            set output 1
        } elseif {[regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+);} $line -> pin_load]} {
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> from]} {
            set check ""
        } elseif {[regexp {^\s*timing_type\s*:\s*(setup|hold)_(rising|falling);} $line -> check]} {
        } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
            set index {}
        } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
        } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> text]} {
            set index [split [string map {" " ""} $text] ,]
        } elseif {$edge ne "" && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head text tail]} {
            if {!$output && $check ne "" && [dict exists $share $pin $check $edge]} {
                set amount [dict get $share $pin $check $edge]
                set values [split [string map {" " ""} $text] ,]
                set line "$head[join [lmap value $values {format %.5f [expr {$value + $amount}]}] ,]$tail"
                dict incr counts checks
            } elseif {$min && $output && $check eq "" && [dict exists $earliest $pin $edge]} {
                set values [split [string map {" " ""} $text] ,]
                if {[llength $index] < 2 || [llength $index] != [llength $values]} {
                    puts "FAIL $pin cell_$edge has no load table"
                    exit 1
                }
                set target [dict get $earliest $pin $edge]
                if {[dict exists $earliest_arc $pin $from $edge]} {
                    set target [dict get $earliest_arc $pin $from $edge]
                }
                set shift [expr {[table_value $index $values [expr {$model_load + $pin_load}]] - $target}]
                if {$shift > 0} {
                    set values [lmap value $values {format %.5f [expr {$value - $shift}]}]
                    set line "$head[join $values ,]$tail"
                    dict set counts largest [expr {max([dict get $counts largest], $shift)}]
                }
                dict incr counts moved
            }
            set edge ""
        }
        lappend result $line
    }
    return [list $result $counts]
}

foreach {view min} [list $out/views/${design}_$corner.lib 0 $out/views/${design}_${corner}_min.lib 1] {
    lassign [finish_view $lines $min] result counts
    if {![dict get $counts checks]} {
        puts "FAIL no input check of the $corner view took the derate share"
        exit 1
    }
    if {$min && ![dict get $counts moved]} {
        puts "FAIL no output arc of the $corner view was moved"
        exit 1
    }
    set stream [open $view w]
    puts -nonewline $stream [join $result "\n"]
    close $stream
    puts [format "%s: %d input checks with the derate share, %d output arcs moved by up to %.1f ps" [file tail $view] \
        [dict get $counts checks] [dict get $counts moved] [dict get $counts largest]]
}
