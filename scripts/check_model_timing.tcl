source flow/config.tcl
source flow/backend.tcl

set corner $::env(VIEW_CORNER)
set side $::env(MODEL_SIDE)
set table $::env(MODEL_TABLE)
set views $::env(VIEW_DIR)
set tolerance 2.0

proc fail {message} {
    puts "FAIL $message"
    puts "MODEL TIMING CHECK FAIL"
    exit 1
}

# DESIGN
# The routed block with its parasitics, or the abstract with the setup and
# hold views under a top that has the same ports.
if {$side eq "flat"} {
    read_db $::env(VIEW_DB)
    read_corners [list $corner]
    read_spef -corner $corner $views/$design.spef
} else {
    read_lef $tech_lef
    read_lef $views/$design.lef
    set lib_file [expr {[info exists ::env(VIEW_LIB)] ? $::env(VIEW_LIB) : "$views/${design}_$corner.lib"}]
    set min_lib_file [expr {[info exists ::env(VIEW_MIN_LIB)] ? $::env(VIEW_MIN_LIB) : "$views/${design}_${corner}_min.lib"}]
    read_liberty -max $lib_file
    read_liberty -min $min_lib_file
    if {[llength [get_lib_cells -quiet */$design]] == 0} {
        fail "neither $lib_file nor $min_lib_file holds a cell $design"
    }

    set stream [open $views/$design.v]
    set header [read $stream 20000]
    close $stream
    set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?\w+;} $header]
    set names {}
    set lines {}
    foreach {line direction range} $declarations {
        lappend lines $line
        lappend names [string trimright [lindex $line end] {;}]
    }
    file mkdir $out/objects
    set wrapper $out/objects/${design}_model_top.v
    set stream [open $wrapper w]
    puts $stream "module ${design}_model_top ([join $names {, }]);"
    puts $stream [join $lines "\n"]
    puts $stream "$design block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design ${design}_model_top
}

# PORTS
# Both sides take the clocks, loads and input transitions that the views
# were written with.
source flow/model_ports.tcl

# DERATES
# The block's derates on both sides, as a top applies them. On the views they
# reach the delay arcs, and the input checks already hold their share.
foreach command [block_derates $views/${design}_func.sdc] {
    if {$side eq "model" && [string match "*get_lib_cells*" $command]} {
        continue
    }
    eval $command
}

# PORT SLACKS
set ports [lsort [concat $model_inputs $model_outputs]]
set slacks [dict create]
foreach name $ports {
    set port [get_ports $name]
    set net [get_nets -quiet $name]
    if {$side eq "flat" && ($net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0)} {
        dict set slacks $name {unloaded unloaded}
        continue
    }
    dict set slacks $name [list [get_property $port slack_max] [get_property $port slack_min]]
}
set timed 0
dict for {name pair} $slacks {
    foreach value $pair {
        if {[string is double -strict $value] && abs($value) < 1e6} {
            incr timed
        }
    }
}
puts [format "%s %s: %d ports, %d finite slacks" $side $corner [llength $ports] $timed]
if {$timed == 0} {
    fail "no port is timed on the $side side at $corner"
}

set stream [open $table.$side w]
dict for {name pair} $slacks {
    puts $stream "$name [join $pair { }]"
}
close $stream
if {$side eq "flat"} {
    exit 0
}

# COMPARISON
# The model must give each port the setup and hold slack that the routed block
# gives at the same corner.
if {![file exists $table.flat]} {
    fail "no flat slack table at $table.flat"
}
set stream [open $table.flat]
set flat [dict create]
foreach line [split [string trim [read $stream]] "\n"] {
    dict set flat [lindex $line 0] [lrange $line 1 2]
}
close $stream
if {[dict size $flat] != [llength $ports]} {
    fail "the flat table has [dict size $flat] ports and the model [llength $ports]"
}

set worst {0 "" ""}
set faults 0
foreach name $ports {
    foreach check {setup hold} model_value [dict get $slacks $name] flat_value [dict get $flat $name] {
        set model_timed [expr {[string is double -strict $model_value] && abs($model_value) < 1e6}]
        set flat_timed [expr {[string is double -strict $flat_value] && abs($flat_value) < 1e6}]
        if {$model_timed != $flat_timed} {
            if {[incr faults] <= 10} {
                puts "FAIL $check at $name: model $model_value, routed block $flat_value"
            }
            continue
        }
        if {!$model_timed} {
            continue
        }
        set difference [expr {$model_value - $flat_value}]
        if {abs($difference) > abs([lindex $worst 0])} {
            set worst [list $difference $name $check]
        }
        if {abs($difference) > $tolerance} {
            if {[incr faults] <= 10} {
                puts [format "FAIL %s at %s: model %.1f ps, routed block %.1f ps" $check $name $model_value $flat_value]
            }
        }
    }
}
puts [format "largest difference %.2f ps (%s at %s), tolerance %.1f ps" {*}[lrange $worst 0 0] \
    [lindex $worst 2] [lindex $worst 1] $tolerance]
if {$faults} {
    fail "$faults port checks differ between the $corner model and the routed block"
}
puts "MODEL TIMING CHECK PASS"
