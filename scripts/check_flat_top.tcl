set design $::env(DESIGN)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set side $::env(FLAT_SIDE)
set table $::env(FLAT_TABLE)
set views $::env(FLAT_VIEWS)
set lines {line0 line1}
set clocks {clk_core clk_tx clk_pt clk_apb}
set port_groups {map_ apb_ tx_ pt_ scan_}
set tolerance 2.0

proc fail {message} {
    global corner mode side
    puts "FAIL $message"
    puts "FLAT TOP CHECK $side $corner $mode FAIL"
    exit 1
}

proc need_file {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

proc read_table {path} {
    need_file $path
    set stream [open $path]
    set figures [dict create]
    foreach line [split [string trim [read $stream]] "\n"] {
        if {$line eq ""} {
            continue
        }
        if {[llength $line] < 2} {
            fail "unparsed line in $path: $line"
        }
        dict set figures [lrange $line 0 end-1] [lindex $line end]
    }
    close $stream
    return $figures
}

proc timed {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

# SUMMARY
# The three sessions of a corner and mode each leave a table of figures.
# Every figure must be there, and no internal slack of the flat top may be
# negative. The views hold the functional mode only.
proc figure {figures key} {
    expr {[dict exists $figures $key] ? [dict get $figures $key] : "missing"}
}

proc shown {value} {
    if {[timed $value]} {
        return [format %.2f $value]
    }
    return $value
}

if {$side eq "summary"} {
    set alone [read_table $table.alone]
    set pair [read_table $table.pair]
    set model [read_table $table.views]
    set rows [list {internal setup} {internal hold}]
    foreach group $port_groups {
        lappend rows [list port setup $group] [list port hold $group]
    }
    set faults {}
    set stream [open $::env(FLAT_SUMMARY) w]
    puts $stream "Flat top of two $design at $corner in $mode mode, views from $views. Slacks in ps."
    puts $stream ""
    puts $stream [format "%-14s %9s %9s %9s %9s %9s %10s %10s" figure line0 line1 alone "views 0" "views 1" \
        flat-alone views-flat]
    foreach row $rows {
        lassign $row kind check group
        set label [expr {$kind eq "internal" ? "internal $check" : "$group $check"}]
        set flat [lmap line $lines {figure $pair [list $kind $check $line {*}$group]}]
        set block [figure $alone [list $kind $check block {*}$group]]
        set viewed [lmap line $lines {
            expr {$kind eq "internal" || $mode ne "func" ? "-" : [figure $model [list $kind $check $line {*}$group]]}
        }]
        foreach value [concat $flat [list $block] $viewed] {
            if {$value ne "-" && ![timed $value]} {
                lappend faults "no figure for $label ($value)"
            }
        }
        set difference -
        if {[timed $block] && [timed [lindex $flat 0]] && [timed [lindex $flat 1]]} {
            set difference [format %+.2f [expr {min([lindex $flat 0], [lindex $flat 1]) - $block}]]
        }
        set model_difference -
        if {$kind eq "port" && $mode eq "func"} {
            set largest 0.0
            foreach flat_value $flat model_value $viewed {
                if {[timed $flat_value] && [timed $model_value] && abs($model_value - $flat_value) > abs($largest)} {
                    set largest [expr {$model_value - $flat_value}]
                }
            }
            set model_difference [format %+.2f $largest]
            if {abs($largest) > $tolerance} {
                append model_difference *
            }
        }
        if {$kind eq "internal"} {
            foreach line $lines value $flat {
                if {[timed $value] && $value < 0} {
                    lappend faults "internal $check slack of u_$line is $value ps"
                }
            }
        }
        puts $stream [format "%-14s %9s %9s %9s %9s %9s %10s %10s" $label {*}[lmap value $flat {shown $value}] \
            [shown $block] {*}[lmap value $viewed {shown $value}] $difference $model_difference]
    }
    puts $stream ""
    puts $stream "* views and flat top differ by more than the model check's $tolerance ps"
    foreach line $lines {
        foreach clock $clocks {
            set register [figure $pair [list reference $line $clock]]
            set behind [figure $pair [list pin $line $clock]]
            if {$register eq "missing" || $behind eq "missing"} {
                lappend faults "no reference register for $clock in u_$line"
                continue
            }
            puts $stream [format "u_%s %-8s reference %s, %s ps (early/late) behind the pin" $line $clock $register $behind]
        }
    }
    foreach fault $faults {
        puts $stream "FAIL $fault"
    }
    puts $stream "FLAT TOP CHECK $corner $mode [expr {[llength $faults] ? "FAIL" : "PASS"}]"
    close $stream
    set stream [open $::env(FLAT_SUMMARY)]
    puts -nonewline [read $stream]
    close $stream
    exit [expr {[llength $faults] > 0}]
}

# The Liberty views are written from the functional constraints only.
if {$side eq "views" && $mode ne "func"} {
    close [open $table.views w]
    puts "the views hold the functional mode only, so $mode is timed flat"
    puts "FLAT TOP CHECK $side $corner $mode DONE"
    exit 0
}

# LIBRARIES
set lib_dir $::env(LIB_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_msg 1140 1212
foreach vt [concat $::env(ASAP7_VT) $::env(REPAIR_VT)] {
    foreach group {AO_%s_nldm_211120 INVBUF_%s_nldm_220122 OA_%s_nldm_211120 SIMPLE_%s_nldm_211120 SEQ_%s_nldm_220123} {
        set path $lib_dir/asap7sc7p5t_[format $group ${vt}_$corner].lib
        need_file $path
        read_liberty $path
    }
}
set macro_names {fakeram_256x64 fakeregfile_128x64}
foreach name $macro_names {
    read_liberty $platform/lib/NLDM/$name.lib
}

# DESIGN
set netlist $::env(FLAT_NETLIST)
set spef $::env(FLAT_SPEF)
set top_netlist $::env(FLAT_TOP)
if {$side eq "views"} {
    set setup_view $views/${design}_$corner.lib
    set hold_view $views/${design}_${corner}_min.lib
    need_file $setup_view
    need_file $hold_view
    read_liberty -max $setup_view
    read_liberty -min $hold_view
    if {[llength [get_lib_cells -quiet */$design]] == 0} {
        fail "neither $setup_view nor $hold_view holds a cell $design"
    }
    need_file $top_netlist
    read_verilog $top_netlist
    if {[catch {link_design ${design}_pair}] || ![llength [get_cells -quiet *]]} {
        fail "cannot link ${design}_pair on the views"
    }
} else {
    need_file $netlist
    read_verilog $netlist
    set top $design
    if {$side eq "pair"} {
        need_file $top_netlist
        read_verilog $top_netlist
        set top ${design}_pair
    }
    if {[catch {link_design $top}] || ![llength [get_cells -quiet *]]} {
        fail "cannot link $top"
    }
}

# PARASITICS
# Every instance takes the block's SPEF, and the port nets come again from
# the top's SPEF under their top nets. The top adds no wire of its own.
proc unannotated {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        fail "unparsed parasitic annotation report"
    }
    set partial [string first "partially unannotated" $text]
    if {$partial < 0} {
        fail "unparsed parasitic annotation report"
    }
    set drivers {}
    foreach line [split [string range $text 0 $partial] "\n"] {
        if {[regexp {^ (\S+)$} $line -> name]} {
            lappend drivers $name
        }
    }
    regexp {Found (\d+) partially} $text -> partial
    puts "$partial drivers partially without parasitics"
    return $drivers
}

if {$side eq "alone"} {
    need_file $spef
    read_spef $spef
    set missing [llength [unannotated]]
    puts "$design: $missing drivers without parasitics"
    set instances [list block ""]
} elseif {$side eq "pair"} {
    # FLAT_SKIP_SPEF leaves one instance without its SPEF, for the check's
    # own test.
    need_file $spef
    foreach line $lines {
        if {![info exists ::env(FLAT_SKIP_SPEF)] || $::env(FLAT_SKIP_SPEF) ne "u_$line"} {
            read_spef -path u_$line $spef
        }
    }
    set top_spef $::env(FLAT_TOP_SPEF)
    need_file $top_spef
    sta::redirect_string_begin
    read_spef $top_spef
    set text [sta::redirect_string_end]
    set unmatched [regexp -all -line {not found} $text]
    if {$unmatched} {
        puts -nonewline $text
        fail "$unmatched nodes of $top_spef match nothing"
    }
    set drivers [unannotated]
    foreach line $lines {
        set total [llength [get_cells u_$line/*]]
        set missing [llength [lsearch -all -glob $drivers "u_$line/*"]]
        puts "u_$line: $missing of $total cells drive a net without parasitics"
        if {$missing > 0.01 * $total} {
            fail "u_$line has no parasitics on $missing of $total cells, its SPEF was not read"
        }
    }
    set instances [concat {*}[lmap line $lines {list $line u_$line/}]]
} else {
    set instances [concat {*}[lmap line $lines {list $line u_$line/}]]
}

# CONSTRAINTS
# The hand-off SDC of the mode is read once per instance, with every port,
# pin and clock renamed to that instance. The budgets keep the block's
# reference registers, so they count from the mean clock arrival at that
# instance's registers as in the block. On the views the registers are gone,
# so each budget counts from the clock pin of the block instead, moved by the
# reference register's arrival behind that pin in the flat top.
set block_sdc $views/${design}_$mode.sdc
need_file $block_sdc
set stream [open $block_sdc]
set commands {}
set command ""
foreach text [split [read $stream] "\n"] {
    if {$command eq "" && [regexp {^\s*(#|$)} $text]} {
        continue
    }
    if {[string index $text end] eq "\\"} {
        append command [string range $text 0 end-1] " "
        continue
    }
    lappend commands [string trim "$command$text"]
    set command ""
}
close $stream

proc rename_objects {command kind prefix} {
    set pattern [string map [list KIND $kind] {\[KIND \{([^\}]*)\}\]}]
    set result ""
    set start 0
    foreach {whole inside} [regexp -all -inline -indices $pattern $command] {
        set names [string range $command {*}$inside]
        append result [string range $command $start [expr {[lindex $whole 0] - 1}]]
        append result "\[$kind {[join [lmap name $names {string cat $prefix $name}] { }]}\]"
        set start [expr {[lindex $whole 1] + 1}]
    }
    return "$result[string range $command $start end]"
}

if {$side eq "views"} {
    set offsets [read_table $table.pair]
}
set top_sdc $table.$side.sdc
set stream [open $top_sdc w]
set kept 0
foreach command $commands {
    if {[string match "current_design *" $command]} {
        continue
    }
    if {![regexp {get_ports|get_pins|get_clocks|create_clock|set_clock_uncertainty} $command]} {
        puts $stream $command
        incr kept
        continue
    }
    if {$side eq "alone"} {
        puts $stream $command
        incr kept
        continue
    }
    if {[regexp [string map [list CLOCKS [join $clocks |]] {^set_driving_cell .*\[get_ports \{(CLOCKS)\}\]$}] $command]} {
        continue
    }
    foreach {line path} $instances {
        set text $command
        if {$side eq "views" && [regexp {^set_(input|output)_delay (\S+) .*-(min|max) .*-reference_pin \[get_pins \{[^\}]*\}\]} \
                $text -> direction delay bound]} {
            regexp {get_clocks \{(\w+)\}} $text -> clock
            set key [list offset $line $clock $bound]
            if {![dict exists $offsets $key]} {
                fail "no $bound offset of $clock in u_$line from the flat top"
            }
            set offset [dict get $offsets $key]
            set delay [format %.4f [expr {$direction eq "input" ? $delay + $offset : $delay - $offset}]]
            regsub {^(set_\w+_delay )\S+} $text "\\1$delay" text
            regsub {\-reference_pin \[get_pins \{[^\}]*\}\]} $text "-reference_pin \[get_pins {$clock}\]" text
        } elseif {$side eq "views" && [string match {*get_pins*} $text]} {
            continue
        }
        regsub {^create_clock -name (\S+)} $text "create_clock -name ${line}_\\1" text
        regsub "^(set_clock_uncertainty .*) (\\w+)$" $text "\\1 ${line}_\\2" text
        set text [rename_objects $text get_ports ${line}_]
        set text [rename_objects $text get_clocks ${line}_]
        set text [rename_objects $text get_pins u_$line/]
        puts $stream $text
        incr kept
    }
}

# Every clock port of the top drives one clock driver, which stands for the
# leaf of the top's tree. A like buffer drives the port, so the driver sees a
# tree's input slew and not an ideal edge.
set clock_driver $::env(FLAT_DRIVER)
if {$side ne "alone"} {
    foreach line $lines {
        foreach clock $clocks {
            puts $stream "set_driving_cell -lib_cell $clock_driver -pin Y \[get_ports {${line}_$clock}\]"
        }
    }
}
close $stream
puts "$top_sdc: $kept commands from $block_sdc"

sta::redirect_string_begin
set status [catch {read_sdc $top_sdc} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$status} {
    fail "reading $top_sdc: $message"
}
set unmatched [regexp -all -line {not found|no valid objects|Error} $text]
if {$unmatched} {
    fail "$unmatched constraints of $top_sdc match nothing"
}
if {$side eq "pair" && [info exists ::env(FLAT_EXTRA_SDC)]} {
    read_sdc $::env(FLAT_EXTRA_SDC)
}

# FIGURES
set figures [open $table.$side w]
sta::worst_slack_cmd max

# CLOCK REFERENCES
# In the flat top, each reference register's arrival behind its clock pin,
# early for the min budgets and late for the max budgets, as OpenSTA counts a
# reference pin.
source /opt/signoff/sdc.tcl
proc rise_arrival {pin clock bound} {
    set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise $bound]
    dict for {key time} $found {
        if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
            return [expr {1e12 * $time}]
        }
    }
    fail "no $bound arrival of $clock at [get_full_name $pin]"
}

if {$side eq "pair"} {
    set references [dict create]
    foreach command $commands {
        if {[regexp {get_clocks \{(\w+)\}.*-reference_pin \[get_pins \{([^\}]*)\}\]} $command -> clock pin]} {
            dict set references $clock $pin
        }
    }
    foreach line $lines {
        foreach clock $clocks {
            if {![dict exists $references $clock]} {
                fail "$block_sdc has no reference register for $clock"
            }
            set register [get_pins u_$line/[dict get $references $clock]]
            set driver [get_pins u_${line}_${clock}_driver/Y]
            foreach bound {min max} {
                set offset [expr {[rise_arrival $register ${line}_$clock $bound] - [rise_arrival $driver ${line}_$clock $bound]}]
                puts $figures [format "offset %s %s %s %.4f" $line $clock $bound $offset]
            }
            puts $figures "reference $line $clock [dict get $references $clock]"
            puts $figures [format "pin $line $clock %.2f/%.2f" \
                [expr {[rise_arrival $register ${line}_$clock min] - [rise_arrival $driver ${line}_$clock min]}] \
                [expr {[rise_arrival $register ${line}_$clock max] - [rise_arrival $driver ${line}_$clock max]}]]
        }
    }
}

# INTERNAL PATHS
# From the block's own registers and macros to its own registers and macros,
# so that no port budget enters.
set reports $table.$side.rpt
file delete $reports
if {$side ne "views"} {
    foreach {line path} $instances {
        set registers [get_cells [lmap cell [all_registers] {
            expr {[string match "$path*" [get_full_name $cell]] ? [get_full_name $cell] : [continue]}
        }]]
        if {![llength $registers]} {
            fail "no registers in [expr {$path eq "" ? $design : $path}]"
        }
        foreach check {setup hold} bound {max min} {
            set paths [find_timing_paths -from $registers -to $registers -path_delay $bound -group_path_count 1 \
                -sort_by_slack]
            if {![llength $paths]} {
                fail "no internal $check path in $line"
            }
            set worst [lindex $paths 0]
            set slack [get_property $worst slack]
            puts $figures [format "internal %s %s %.4f" $check $line $slack]
            puts [format "%s internal %s %.2f ps from %s to %s" $line $check $slack \
                [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
            sta::redirect_file_append_begin $reports
            report_checks -path_delay $bound -from [get_property $worst startpoint] -to [get_property $worst endpoint] \
                -format full_clock_expanded -fields {slew cap} -digits 2
            sta::redirect_file_end
        }
    }
}

# PORTS
# The worst setup and hold slack over each group's ports, inputs and
# outputs together. A port held by case analysis has no slack to give.
# A port that reaches no pin inside the block (apb_pprot) is left out,
# because OpenSTA can give its slack a stale value from another vertex.
proc loaded {name} {
    set net [get_nets -quiet $name]
    expr {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 0}
}

set held [dict create]
foreach command $commands {
    if {[regexp {^set_case_analysis \S+ \[get_ports \{(\S+)\}\]$} $command -> name]} {
        dict set held $name 1
    }
}
foreach {line path} $instances {
    set prefix [expr {$path eq "" ? "" : "${line}_"}]
    foreach group $port_groups {
        set ports {}
        foreach port [get_ports -quiet $prefix$group*] {
            set name [string range [get_full_name $port] [string length $prefix] end]
            if {[dict exists $held $name] || ($side ne "views" && ![loaded $path$name])} {
                continue
            }
            lappend ports $port
        }
        if {![llength $ports]} {
            fail "no port $prefix$group*"
        }
        foreach check {setup hold} property {slack_max slack_min} {
            set worst ""
            set worst_port ""
            foreach port $ports {
                set value [get_property $port $property]
                if {[timed $value] && ($worst eq "" || $value < $worst)} {
                    set worst $value
                    set worst_port [get_full_name $port]
                }
            }
            if {$worst eq ""} {
                set worst untimed
            }
            puts $figures "port $check $line $group $worst"
            puts "$line $group $check $worst at $worst_port"
        }
    }
}
close $figures
puts "FLAT TOP CHECK $side $corner $mode DONE"
