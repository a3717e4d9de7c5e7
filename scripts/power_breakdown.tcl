proc fail {message} {
    puts "FAIL $message"
    puts "POWER BREAKDOWN FAIL"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc required {name} {
    set value [setting $name]
    if {$value eq ""} {
        fail "$name is not set"
    }
    return $value
}

proc input_file {name} {
    set path [required $name]
    if {![file isfile $path] || ![file readable $path]} {
        fail "$name: no readable file at $path"
    }
    return $path
}

proc mw {watts} {
    if {abs($watts) < 5e-7} {
        set watts 0.0
    }
    return [format %.3f [expr {$watts * 1e3}]]
}

proc uw {watts} {
    return [format %.1f [expr {$watts * 1e6}]]
}

proc add {dict_name key value} {
    upvar $dict_name table
    dict set table $key [expr {([dict exists $table $key] ? [dict get $table $key] : 0.0) + $value}]
}

proc value {table key} {
    return [expr {[dict exists $table $key] ? [dict get $table $key] : 0.0}]
}

# Names in the activity file have no escapes and '.' where the network has '/'.
proc activity_key {name} {
    return [string map {\\ {} / .} $name]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# The RTL unit of a flat instance name: its first component.
proc rtl_unit {name} {
    set name [plain $name]
    set dot [string first . $name]
    if {$dot < 0} {
        return "(top)"
    }
    return [string range $name 0 [expr {$dot - 1}]]
}

# INPUTS
set step [required POWER_STEP]
if {$step ni {breakdown downsizing}} {
    fail "POWER_STEP is $step, not breakdown or downsizing"
}
set corner [required POWER_CORNER]
if {$corner ni {SS TT FF}} {
    fail "POWER_CORNER is $corner, not SS, TT or FF"
}
set database [input_file POWER_DB]
set spef [input_file POWER_SPEF]
set sdc [input_file POWER_SDC]
set out_dir [required POWER_OUT]
if {$step eq "breakdown"} {
    set activity_file [input_file POWER_ACTIVITY]
    set limits_file [input_file POWER_LIMITS]
} else {
    set table_file [input_file POWER_TABLE]
}
set hold_pattern [setting POWER_HOLD_PATTERN hold*]
set slack_threshold [setting POWER_SLACK_PS 100]
set signoff_mw [setting POWER_SIGNOFF_MW]
set keep_macro_arcs [expr {[setting POWER_KEEP_MACRO_ARCS 0] eq "1"}]
set platform [required FLOW_HOME]/platforms/asap7
set lib_dir [setting LIB_DIR]
file mkdir $out_dir
set started [clock seconds]

puts "power $step at $corner"
puts "  database  $database"
puts "  SPEF      $spef"
if {$step eq "breakdown"} {
    puts "  activity  $activity_file"
}

# LIBRARIES
# Each corner as the flow reads it: AO, INVBUF, OA, SIMPLE and SEQ of every
# threshold voltage, cell Liberty first so that the session takes its units
# (ps, fF), then the macros, whose typical view stands in at every corner.
proc cell_liberty {name} {
    global lib_dir platform
    if {$lib_dir ne ""} {
        set paths [list $lib_dir/$name.lib]
    } else {
        set paths [list $platform/lib/NLDM/$name.lib $platform/lib/NLDM/$name.lib.gz]
    }
    foreach path $paths {
        if {[file isfile $path]} {
            return $path
        }
    }
    fail "no Liberty $name in [join $paths { or }]"
}

source $platform/liberty_suppressions.tcl
suppress_message STA 1212
read_db $database
set block [ord::get_db_block]
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_nldm_211120 INVBUF_%s_nldm_220122 OA_%s_nldm_211120 SIMPLE_%s_nldm_211120 SEQ_%s_nldm_220123} {
        read_liberty [cell_liberty asap7sc7p5t_[format $group ${vt}_$corner]]
    }
}

# MACRO VIEWS
# OpenSTA carries annotated activity only along the arcs that it propagates
# through, and it does not propagate from a clock pin along a rising_edge arc
# of a cell that has no register of its own, as the macros' read data arcs
# are. Their outputs, and every pin that only they reach, keep no activity at
# all, whatever the annotation says. For power the session therefore reads a
# copy of each macro view in which those output arcs are combinational. Only
# timing_type changes: the power tables, pins and leakage are the kit's. The
# downsizing step times the kit's views unchanged.
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
set macro_masters [lsort -unique $macro_masters]
foreach master $macro_masters {
    set kit_view $platform/lib/NLDM/$master.lib
    if {![file isfile $kit_view]} {
        fail "no Liberty view of macro $master at $kit_view"
    }
    if {$step eq "downsizing" || $keep_macro_arcs} {
        read_liberty $kit_view
        continue
    }
    set stream [open $kit_view]
    set text [read $stream]
    close $stream
    set arcs [regsub -all {timing_type\s*:\s*(rising|falling)_edge\s*;} $text {timing_type : combinational;} text]
    file mkdir $out_dir/liberty
    set view $out_dir/liberty/$master.lib
    set stream [open $view w]
    puts -nonewline $stream $text
    close $stream
    puts "  macro view $master: $arcs clock-to-output arcs made combinational for power, in $view"
    read_liberty $view
}

# PARASITICS
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
if {$divider eq ""} {
    fail "$spef has no *DIVIDER line"
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
set scene [sta::cmd_scene]

# CELL KINDS
# From Liberty: registers have a register clock pin, flops a clock-to-output
# arc and latches an enable-to-output arc; a clock gate has a clock pin that is
# no register's; buffers and inverters as Liberty marks them.
set cell_kinds [dict create]
proc cell_kind {lib_cell} {
    global cell_kinds
    set name [get_name $lib_cell]
    if {[dict exists $cell_kinds $name]} {
        return [dict get $cell_kinds $name]
    }
    set clock_pins {}
    set register_clock 0
    foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
        if {[get_property $lib_pin direction] eq "input" && [get_property $lib_pin is_clock]} {
            lappend clock_pins [get_name $lib_pin]
            if {[get_property $lib_pin is_register_clock]} {
                set register_clock 1
            }
        }
    }
    set roles [lsort -unique [lmap arc_set [$lib_cell timing_arc_sets] {$arc_set role}]]
    set master [[ord::get_db] findMaster $name]
    if {$master ne "NULL" && [$master isBlock]} {
        set kind macro
    } elseif {$register_clock && "Latch En to Q" in $roles} {
        set kind latch
    } elseif {$register_clock} {
        set kind flop
    } elseif {[llength $clock_pins]} {
        set kind gate
    } elseif {[get_property $lib_cell is_buffer]} {
        set kind buffer
    } elseif {[get_property $lib_cell is_inverter]} {
        set kind inverter
    } else {
        set kind logic
    }
    set info [dict create kind $kind clock_pins $clock_pins area [get_property $lib_cell area]]
    dict set cell_kinds $name $info
    return $info
}

# Threshold voltage from the name, as the project's VT check counts it.
proc vt_class {cell} {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> tag]} {
        return [dict get {L LVT R RVT SL SLVT} $tag]
    }
    return ""
}

# Every leaf instance with a Liberty cell, by its network name.
set instances [dict create]
foreach inst [sta::network_leaf_instances] {
    set lib_cell [$inst liberty_cell]
    if {$lib_cell eq "NULL"} continue
    dict set instances [plain [get_full_name $inst]] $inst
}
if {![dict size $instances]} {
    fail "no instance of $database has a Liberty cell"
}

# ODB VIEW
# The netlist is walked in the database: each instance's kind and each net's
# driver and loads. The two views escape names differently, so both are keyed
# by the name without escapes.
set odb_insts [dict create]
foreach inst [$block getInsts] {
    dict set odb_insts [plain [$inst getName]] $inst
}
dict for {name inst} $instances {
    if {![dict exists $odb_insts $name]} {
        fail "instance $name of the timing network is not in the database"
    }
}
set clock_typed [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_typed [plain [$net getName]] 1
    }
}
proc inst_info {name} {
    global instances
    return [cell_kind [[dict get $instances $name] liberty_cell]]
}

# CLOCK TREES
# From each input port whose net is of signal type CLOCK, through buffers,
# inverters and clock gates, to the register, latch and macro clock pins. A
# sink takes the clock of its port and the nearest clock gate above it.
set clock_roots {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend clock_roots [$bterm getName] $net
    }
}
if {![llength $clock_roots]} {
    fail "no input port of $database drives a net of signal type CLOCK"
}

set tree_clock [dict create]
set gate_clock [dict create]
set gate_parent [dict create]
set sink_clock [dict create]
set sink_gate [dict create]
set macro_pin_clock [dict create]
set clock_net_clock [dict create]
set other_clock_loads {}
foreach {clock root} $clock_roots {
    set pending [list [list $root ""]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net gate
        set net_name [plain [$net getName]]
        if {[dict exists $clock_net_clock $net_name] && $clock in [dict get $clock_net_clock $net_name]} continue
        dict lappend clock_net_clock $net_name $clock
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [plain [$inst getName]]
            if {![dict exists $instances $name]} continue
            set info [inst_info $name]
            set kind [dict get $info kind]
            set pin [[$iterm getMTerm] getName]
            set next_gate $gate
            if {$kind in {buffer inverter}} {
                dict lappend tree_clock $name $clock
            } elseif {$kind eq "gate" && $pin in [dict get $info clock_pins]} {
                dict lappend gate_clock $name $clock
                dict set gate_parent $name $gate
                set next_gate $name
            } elseif {$kind in {flop latch} && $pin in [dict get $info clock_pins]} {
                dict lappend sink_clock $name $clock
                dict set sink_gate $name $gate
                continue
            } elseif {$kind eq "macro" && $pin in [dict get $info clock_pins]} {
                dict lappend macro_pin_clock $name/$pin $clock
                dict set sink_gate $name/$pin $gate
                continue
            } else {
                lappend other_clock_loads $name/$pin
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] $next_gate]
                }
            }
        }
    }
}
foreach table {tree_clock gate_clock sink_clock macro_pin_clock clock_net_clock} {
    dict for {key clocks} [set $table] {
        dict set $table $key [lsort -unique $clocks]
    }
}
set clock_names [lsort [dict keys [dict create {*}$clock_roots]]]

set clock_nets_typed [dict size $clock_typed]
set typed_not_reached 0
foreach net_name [dict keys $clock_typed] {
    if {![dict exists $clock_net_clock $net_name]} {
        incr typed_not_reached
    }
}
set reached_not_typed 0
foreach net_name [dict keys $clock_net_clock] {
    if {![dict exists $clock_typed $net_name]} {
        incr reached_not_typed
    }
}

# CLASSES
# Each instance falls in one class: clock tree cell, clock gate, register,
# macro, hold-fix cell or combinational. Hold-fix cells are the buffers and
# delay cells that carry the hold repair's name.
set class [dict create]
set hold_named_other {}
set hb_unnamed {}
dict for {name inst} $instances {
    set info [inst_info $name]
    set kind [dict get $info kind]
    set cell [get_property $inst ref_name]
    if {[dict exists $tree_clock $name]} {
        set group tree
    } elseif {$kind eq "gate"} {
        set group gate
    } elseif {$kind in {flop latch}} {
        set group register
    } elseif {$kind eq "macro"} {
        set group macro
    } elseif {[string match $hold_pattern [plain $name]]} {
        if {[regexp {^(BUF|HB|INV)} $cell]} {
            set group hold
        } else {
            lappend hold_named_other "[plain $name] ($cell)"
            set group comb
        }
    } else {
        if {[string match HB* $cell]} {
            lappend hb_unnamed "[plain $name] ($cell)"
        }
        set group comb
    }
    dict set class $name $group
}

if {$step eq "breakdown"} {

# ACTIVITY
# Every line that sets an activity must be read, and every name must be a pin
# or port of the design. Other lines of the file (the code that applies the
# table in sign-off's own session) are counted and left.
proc read_activity {path} {
    set stream [open $path]
    set table [dict create]
    set number 0
    set other 0
    while {[gets $stream line] >= 0} {
        incr number
        if {![regexp {^\s*set\s+"?::so::activity\(} $line]} {
            incr other
            continue
        }
        if {![regexp {^set "::so::activity\((.+)\)" \{([^ {}]+) ([^ {}]+)\}\s*$} $line -> name rate duty]
            || ![string is double -strict $rate] || ![string is double -strict $duty]
            || $rate < 0 || $duty < 0 || $duty > 1} {
            fail "$path line $number: activity line not read: [string range $line 0 200]"
        }
        set name [subst -nocommands -novariables $name]
        if {[dict exists $table $name]} {
            fail "$path line $number: a second activity line for $name"
        }
        dict set table $name [list $rate $duty]
    }
    close $stream
    if {![dict size $table]} {
        fail "no activity line in $path"
    }
    return [list $table $other]
}

lassign [read_activity $activity_file] activity other_lines
set applied [dict create]
set leaf_pins [get_pins -hierarchical *]
foreach pin $leaf_pins {
    set key [activity_key [get_full_name $pin]]
    if {[dict exists $activity $key]} {
        sta::set_power_pin_activity $pin {*}[dict get $activity $key]
        dict set applied $key 1
    }
}
# An output port's line describes the same net as its driver's pin line, which
# sets the power. It is read as a check of the name only.
foreach port [get_ports *] {
    set key [activity_key [get_full_name $port]]
    if {![dict exists $activity $key]} continue
    if {[get_property $port direction] eq "input"} {
        sta::set_power_input_port_activity $port {*}[dict get $activity $key]
    }
    dict set applied $key 1
}
set unmatched {}
foreach key [dict keys $activity] {
    if {![dict exists $applied $key]} {
        lappend unmatched $key
    }
}
if {[llength $unmatched]} {
    fail "[llength $unmatched] activity lines name no pin or port of the design: [lrange $unmatched 0 4]"
}
puts "  activity: [dict size $activity] lines read and applied, $other_lines lines of other Tcl left"

# DRIVERS AND LOADS
# The SDC's port drivers and loads only. Its clocks would make every pin of
# the clock network take the clock's activity instead of the annotated one,
# and with the macro views above they would propagate through the macros.
set port_lines 0
set stream [open $sdc]
set number 0
while {[gets $stream line] >= 0} {
    incr number
    if {![regexp {^\s*(set_driving_cell|set_load)\s} $line]} continue
    if {[string index [string trimright $line] end] eq "\\"} {
        fail "$sdc line $number: a driver or load that continues on the next line"
    }
    uplevel #0 $line
    incr port_lines
}
close $stream
if {!$port_lines} {
    fail "$sdc sets no port driver or load"
}

# BASELINE
proc instance_power {inst} {
    global scene
    set figures [sta::instance_power $inst $scene]
    foreach figure $figures {
        if {![string is double -strict $figure] || $figure != $figure} {
            fail "power of [get_full_name $inst] is $figures"
        }
    }
    return $figures
}

# The total is the sum of the internal, switching and leakage parts. OpenSTA's
# own total of an instance is rounded to single precision; their sum is kept
# as a check.
set power [dict create]
set total 0.0
set sta_total 0.0
dict for {name inst} $instances {
    set figures [instance_power $inst]
    dict set power $name $figures
    lassign $figures internal switching leakage instance_total
    set total [expr {$total + $internal + $switching + $leakage}]
    set sta_total [expr {$sta_total + $instance_total}]
}
if {abs($total - $sta_total) > 1e-6 * $total} {
    fail [format "the parts add up to %.9e W, OpenSTA's instance totals to %.9e W" $total $sta_total]
}

# Every connected pin of a Liberty cell must have taken its annotated activity.
set unannotated {}
foreach pin $leaf_pins {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [$pin liberty_port] eq "NULL"} continue
    if {[lindex [get_property $pin activity] 2] ne "user"} {
        lappend unannotated [get_full_name $pin]
    }
}
if {[llength $unannotated]} {
    puts "  total $corner with [llength $unannotated] pins off their annotation: [mw $total] mW"
    fail "[llength $unannotated] pins do not carry the activity of $activity_file: [lrange $unannotated 0 4]"
}
if {!($total > 0.0)} {
    fail "the total power is [mw $total] mW"
}
puts "  power computed for [dict size $instances] instances in [expr {[clock seconds] - $started}] s"

# CLOCK PINS
# The power due to a clock pin alone: the session is computed again with every
# other pin of the registers and macros at zero toggles (duty kept, so that the
# Liberty's when conditions weigh as before). The clock pin's own internal power
# is what is left. For the macros each clock pin is taken alone, and then with
# the pins that its setup checks and output arcs relate to it (its side).
proc set_pins {inst keep} {
    global activity
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        lassign [dict get $activity [activity_key [get_full_name $pin]]] rate duty
        if {$keep ne "*" && [get_name [$pin liberty_port]] ni $keep} {
            set rate 0
        }
        sta::set_power_pin_activity $pin $rate $duty
    }
}

set macro_side [dict create]
foreach master $macro_masters {
    set lib_cell [get_lib_cells */$master]
    set clock_pins [dict get [cell_kind $lib_cell] clock_pins]
    foreach clock_pin $clock_pins {
        dict set macro_side $master $clock_pin $clock_pin
    }
    foreach arc_set [$lib_cell timing_arc_sets] {
        set from [get_name [$arc_set from]]
        if {$from ni $clock_pins} continue
        dict set macro_side $master [get_name [$arc_set to]] $from
    }
}

# Each change of activity makes OpenSTA propagate the whole design's again,
# so every pass sets all the pins it changes before it asks for any power.
set macro_names [dict keys [dict filter $class value macro]]
set macro_clock_pins {}
foreach name $macro_names {
    lappend macro_clock_pins {*}[dict get [inst_info $name] clock_pins]
}
set macro_pin_power [dict create]
set macro_side_power [dict create]
foreach clock_pin [lsort -unique $macro_clock_pins] {
    foreach pass {pin side} {
        set chosen {}
        foreach name $macro_names {
            set inst [dict get $instances $name]
            if {$clock_pin in [dict get [inst_info $name] clock_pins]} {
                lappend chosen $name
            }
            if {$pass eq "pin"} {
                set_pins $inst [list $clock_pin]
            } else {
                set_pins $inst [dict keys [dict filter [dict get $macro_side [get_property $inst ref_name]] value $clock_pin]]
            }
        }
        foreach name $chosen {
            lassign [instance_power [dict get $instances $name]] internal switching
            if {$pass eq "pin"} {
                dict set macro_pin_power $name/$clock_pin $internal
            } else {
                dict set macro_side_power $name/$clock_pin [expr {$internal + $switching}]
            }
        }
    }
}
foreach name $macro_names {
    set_pins [dict get $instances $name] *
}

set register_names [dict keys [dict filter $class value register]]
foreach name $register_names {
    set inst [dict get $instances $name]
    set clock_pins [dict get [inst_info $name] clock_pins]
    set_pins $inst $clock_pins
}
set clock_pin_power [dict create]
foreach name $register_names {
    dict set clock_pin_power $name [lindex [instance_power [dict get $instances $name]] 0]
}
puts "  clock pins taken alone in [expr {[clock seconds] - $started}] s"

# NET SWITCHING
# OpenSTA charges a net's switching power to its driver. A driver with several
# outputs shares its switching among them by capacitance times toggle rate.
set net_power [dict create]
set net_rate [dict create]
set net_cap [dict create]
set driven_nets [dict create]
dict for {name inst} $instances {
    set switching [lindex [dict get $power $name] 1]
    if {$switching == 0.0} continue
    set outputs {}
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] ne "output" || [$pin net] eq "NULL"} continue
        set rate [lindex [dict get $activity [activity_key [get_full_name $pin]]] 0]
        set net [$pin net]
        set cap [$net capacitance $scene max]
        lappend outputs [list [plain [get_full_name $net]] $rate $cap]
    }
    set weight_sum [tcl::mathop::+ 0.0 {*}[lmap output $outputs {expr {[lindex $output 1] * [lindex $output 2]}}]]
    foreach output $outputs {
        lassign $output net rate cap
        set share [expr {$weight_sum > 0 ? $rate * $cap / $weight_sum : 1.0 / [llength $outputs]}]
        dict set net_power $net [expr {$switching * $share}]
        dict set net_rate $net $rate
        dict set net_cap $net $cap
        dict lappend driven_nets $name $net
    }
}

# GROUPS
# Internal and switching power by class, leakage apart by threshold voltage.
# The switching power of nets of signal type CLOCK is the clock wires'.
set groups [dict create]
set counts [dict create]
set vt_leakage [dict create]
dict for {name figures} $power {
    lassign $figures internal switching leakage
    set group [dict get $class $name]
    set inst [dict get $instances $name]
    dict incr counts $group
    set wire 0.0
    foreach net [expr {[dict exists $driven_nets $name] ? [dict get $driven_nets $name] : {}}] {
        if {[dict exists $clock_typed $net]} {
            set wire [expr {$wire + [dict get $net_power $net]}]
        }
    }
    add groups wires $wire
    set switching [expr {$switching - $wire}]
    switch $group {
        tree     { add groups tree [expr {$internal + $switching}] }
        gate     { add groups gates [expr {$internal + $switching}] }
        register {
            set clock_part [dict get $clock_pin_power $name]
            add groups register_clock $clock_part
            add groups register_data [expr {$internal - $clock_part + $switching}]
        }
        macro {
            set clock_part 0.0
            foreach clock_pin [dict get [inst_info $name] clock_pins] {
                set clock_part [expr {$clock_part + [dict get $macro_pin_power $name/$clock_pin]}]
            }
            add groups macro_clock $clock_part
            add groups macro_other [expr {$internal - $clock_part + $switching}]
            add groups macro_leakage $leakage
            continue
        }
        hold     { add groups hold [expr {$internal + $switching}] }
        default  { add groups comb [expr {$internal + $switching}] }
    }
    set vt [vt_class [get_property $inst ref_name]]
    if {$vt eq ""} {
        if {$leakage != 0.0} {
            fail "[plain $name] ([get_property $inst ref_name]) leaks [uw $leakage] uW and has no threshold voltage"
        }
        continue
    }
    add vt_leakage $vt $leakage
}

# FIXED MACRO POWER
# The limits' [power] table: macro_mw.NAME = milliwatts per instance, added on
# top of the Liberty view. Every macro of the design must have one.
set adders [dict create]
set in_power 0
set stream [open $limits_file]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*\[(.*)\]\s*$} $line -> section]} {
        set in_power [expr {$section eq "power"}]
        continue
    }
    if {$in_power && [regexp {^\s*macro_mw\.([A-Za-z0-9_]+)\s*=\s*([0-9.eE+-]+)\s*(#.*)?$} $line -> master milliwatts]} {
        if {![string is double -strict $milliwatts]} {
            fail "$limits_file: macro_mw.$master = $milliwatts is no number"
        }
        dict set adders $master $milliwatts
    }
}
close $stream
set macro_counts [dict create]
foreach name $macro_names {
    dict incr macro_counts [get_property [dict get $instances $name] ref_name]
}
set adder_total 0.0
dict for {master count} $macro_counts {
    if {![dict exists $adders $master]} {
        fail "$limits_file has no \[power\] macro_mw.$master"
    }
    set adder_total [expr {$adder_total + $count * [dict get $adders $master] * 1e-3}]
}

# TABLE 1: BY KIND
set clock_network [expr {[value $groups tree] + [value $groups gates] + [value $groups wires]}]
set macro_liberty [expr {[value $groups macro_clock] + [value $groups macro_other] + [value $groups macro_leakage]}]
set cell_leakage [tcl::mathop::+ 0.0 {*}[dict values $vt_leakage]]
set group_sum [expr {$clock_network + [value $groups register_clock] + [value $groups register_data] \
    + [value $groups comb] + [value $groups hold] + $macro_liberty + $cell_leakage}]
if {abs($group_sum - $total) > 1e-9 * $total} {
    fail [format "the groups add up to %.9e W, the instances to %.9e W" $group_sum $total]
}
set grand_total [expr {$total + $adder_total}]

proc row {label watts {note ""}} {
    global grand_total
    puts [format "%-50s %9s %6.1f%%  %s" $label [mw $watts] [expr {100.0 * $watts / $grand_total}] $note]
}

puts ""
puts "TABLE 1: power by kind at $corner (mW, share of the total with fixed macro power)"
row "clock network" $clock_network
row "  tree buffers and inverters ([value $counts tree])" [value $groups tree]
row "  clock gates ([value $counts gate])" [value $groups gates]
row "  clock wires (switching of CLOCK nets)" [value $groups wires]
set latches [llength [lmap name $register_names {expr {[dict get [inst_info $name] kind] eq "latch" ? $name : [continue]}}]]
row "register clock pins ([value $counts register], $latches of them latches)" [value $groups register_clock]
row "register data and internal" [value $groups register_data]
row "combinational logic ([value $counts comb])" [value $groups comb]
row "hold-fix cells ([value $counts hold], $hold_pattern)" [value $groups hold]
row "macros, Liberty ([value $counts macro])" $macro_liberty
row "  clock pins" [value $groups macro_clock]
row "  other pins" [value $groups macro_other]
row "  leakage" [value $groups macro_leakage]
row "leakage of standard cells" $cell_leakage
foreach vt {LVT RVT SLVT} {
    row "  $vt" [value $vt_leakage $vt]
}
row "Liberty total" $total
dict for {master count} $macro_counts {
    row "fixed macro power, $master" [expr {$count * [dict get $adders $master] * 1e-3}] \
        "$count x [dict get $adders $master] mW, limits \[power\]"
}
row "total" $grand_total
if {$signoff_mw ne ""} {
    set difference [expr {100.0 * ($grand_total * 1e3 - $signoff_mw) / $signoff_mw}]
    puts [format "sign-off power_mw %.3f mW, this total %.6f mW, difference %+.4f%%" $signoff_mw [expr {$grand_total * 1e3}] $difference]
    if {abs($difference) > 0.1} {
        fail "the total differs from sign-off's power_mw by more than 0.1%"
    }
}
puts "clock nets: $clock_nets_typed of signal type CLOCK, $typed_not_reached of them not reached from a clock port,\
    $reached_not_typed reached but of another type; [llength $other_clock_loads] other loads on clock nets\
    [lrange $other_clock_loads 0 4]"
puts "hold-fix cells: [llength $hold_named_other] named $hold_pattern but not buffers, counted as combinational\
    [lrange $hold_named_other 0 4]; [llength $hb_unnamed] HB cells not so named, counted as combinational [lrange $hb_unnamed 0 4]"

# TABLE 2: BY CLOCK DOMAIN
# Registers by the clock at their clock pin, tree cells, gates and clock wires
# by the clock they carry, macro pins by the clock pin they relate to.
# Combinational and hold-fix cells take the clocks of the registers, clock
# gate enables and macro pins that their output reaches (capture); a cell that
# reaches none takes the clocks of the registers and macro outputs that reach
# it (launch). Several clocks share a cell evenly. The rest is not assigned.
set capture_memo [dict create]
set launch_memo [dict create]
proc endpoint_clocks {inst_name pin} {
    global class sink_clock gate_clock macro_side macro_pin_clock instances
    switch [dict get $class $inst_name] {
        register {
            if {$pin in [dict get [inst_info $inst_name] clock_pins]} { return {} }
            return [expr {[dict exists $sink_clock $inst_name] ? [dict get $sink_clock $inst_name] : {}}]
        }
        gate {
            return [expr {[dict exists $gate_clock $inst_name] ? [dict get $gate_clock $inst_name] : {}}]
        }
        macro {
            set master [get_property [dict get $instances $inst_name] ref_name]
            if {![dict exists $macro_side $master $pin]} { return {} }
            set clock_pin [dict get $macro_side $master $pin]
            set key $inst_name/$clock_pin
            return [expr {[dict exists $macro_pin_clock $key] ? [dict get $macro_pin_clock $key] : {}}]
        }
    }
    return {}
}

proc capture {net} {
    global capture_memo class
    set key [$net getName]
    if {[dict exists $capture_memo $key]} {
        return [dict get $capture_memo $key]
    }
    dict set capture_memo $key {}
    set clocks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [plain [[$iterm getInst] getName]]
        if {![dict exists $class $name]} continue
        if {[dict get $class $name] in {comb hold}} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend clocks {*}[capture [$output getNet]]
                }
            }
        } else {
            lappend clocks {*}[endpoint_clocks $name [[$iterm getMTerm] getName]]
        }
    }
    set clocks [lsort -unique $clocks]
    dict set capture_memo $key $clocks
    return $clocks
}

proc launch {net} {
    global launch_memo class sink_clock macro_side macro_pin_clock instances
    set key [$net getName]
    if {[dict exists $launch_memo $key]} {
        return [dict get $launch_memo $key]
    }
    dict set launch_memo $key {}
    set clocks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [plain [$inst getName]]
        if {![dict exists $class $name]} continue
        switch [dict get $class $name] {
            comb - hold {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend clocks {*}[launch [$input getNet]]
                    }
                }
            }
            register {
                if {[dict exists $sink_clock $name]} { lappend clocks {*}[dict get $sink_clock $name] }
            }
            macro {
                lappend clocks {*}[endpoint_clocks $name [[$iterm getMTerm] getName]]
            }
        }
    }
    set clocks [lsort -unique $clocks]
    dict set launch_memo $key $clocks
    return $clocks
}

proc cell_clocks {name} {
    set inst [dict get $::odb_insts $name]
    set clocks {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend clocks {*}[capture [$iterm getNet]]
        }
    }
    set rule capture
    if {![llength $clocks]} {
        set rule launch
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend clocks {*}[launch [$iterm getNet]]
            }
        }
    }
    if {![llength $clocks]} {
        set rule none
    }
    return [list [lsort -unique $clocks] $rule]
}

set domain [dict create]
set rule_counts [dict create]
proc charge {row clocks watts} {
    global domain
    if {![llength $clocks]} {
        add domain $row,none $watts
        return
    }
    foreach clock $clocks {
        add domain $row,$clock [expr {$watts / [llength $clocks]}]
    }
}

# A net of signal type CLOCK goes to the clock wires, with the clocks that
# reach it, whatever drives it, as in Table 1.
interp recursionlimit {} 20000
set cell_domains [dict create]
dict for {name figures} $power {
    lassign $figures internal switching leakage
    set group [dict get $class $name]
    foreach net [expr {[dict exists $driven_nets $name] ? [dict get $driven_nets $name] : {}}] {
        if {[dict exists $clock_typed $net]} {
            set net_clocks [expr {[dict exists $clock_net_clock $net] ? [dict get $clock_net_clock $net] : {}}]
            charge wires $net_clocks [dict get $net_power $net]
            set switching [expr {$switching - [dict get $net_power $net]}]
        }
    }
    switch $group {
        tree {
            set clocks [dict get $tree_clock $name]
            charge tree $clocks [expr {$internal + $switching}]
        }
        gate {
            set clocks [expr {[dict exists $gate_clock $name] ? [dict get $gate_clock $name] : {}}]
            charge gates $clocks [expr {$internal + $switching}]
        }
        register {
            set clocks [expr {[dict exists $sink_clock $name] ? [dict get $sink_clock $name] : {}}]
            set clock_part [dict get $clock_pin_power $name]
            charge register_clock $clocks $clock_part
            charge register_data $clocks [expr {$internal - $clock_part + $switching}]
        }
        macro {
            set assigned 0.0
            foreach clock_pin [dict get [inst_info $name] clock_pins] {
                set clocks [expr {[dict exists $macro_pin_clock $name/$clock_pin] ? [dict get $macro_pin_clock $name/$clock_pin] : {}}]
                set pin_part [dict get $macro_pin_power $name/$clock_pin]
                set side_part [dict get $macro_side_power $name/$clock_pin]
                charge macro_clock $clocks $pin_part
                charge macro_other $clocks [expr {$side_part - $pin_part}]
                set assigned [expr {$assigned + $side_part}]
            }
            charge macro_other {} [expr {$internal + $switching - $assigned}]
            charge macro_leakage {} $leakage
            set clocks {}
        }
        default {
            lassign [cell_clocks $name] clocks rule
            dict incr rule_counts $group,$rule
            charge $group $clocks [expr {$internal + $switching}]
        }
    }
    if {$group ne "macro"} {
        charge leakage $clocks $leakage
    }
    dict set cell_domains $name $clocks
}
dict for {master count} $macro_counts {
    charge adders {} [expr {$count * [dict get $adders $master] * 1e-3}]
}

puts ""
puts "TABLE 2: power by clock domain at $corner (mW)"
set header [format "%-28s" group]
foreach clock [concat $clock_names none total] {
    append header [format " %9s" [expr {$clock eq "none" ? "unassigned" : $clock}]]
}
puts $header
set column_sums [dict create]
foreach {row label} {tree "clock tree cells" gates "clock gates" wires "clock wires" register_clock "register clock pins"
                     register_data "register data, internal" comb "combinational" hold "hold-fix cells"
                     macro_clock "macro clock pins" macro_other "macro other pins" leakage "leakage, standard cells"
                     macro_leakage "leakage, macros" adders "fixed macro power"} {
    set line [format "%-28s" $label]
    set row_sum 0.0
    foreach clock [concat $clock_names none] {
        set watts [value $domain $row,$clock]
        set row_sum [expr {$row_sum + $watts}]
        add column_sums $clock $watts
        append line [format " %9s" [mw $watts]]
    }
    puts "$line [format %9s [mw $row_sum]]"
}
set line [format "%-28s" total]
foreach clock [concat $clock_names none] {
    append line [format " %9s" [mw [value $column_sums $clock]]]
}
set domain_total [tcl::mathop::+ 0.0 {*}[dict values $column_sums]]
puts "$line [format %9s [mw $domain_total]]"
if {abs($domain_total - $grand_total) > 1e-9 * $grand_total} {
    fail "the domains add up to [mw $domain_total] mW, the total is [mw $grand_total] mW"
}
set rules {}
foreach group {comb hold} {
    foreach rule {capture launch none} {
        lappend rules "$group by $rule [expr {[dict exists $rule_counts $group,$rule] ? [dict get $rule_counts $group,$rule] : 0}]"
    }
}
set unclocked 0
foreach name $register_names {
    if {![dict exists $sink_clock $name]} {
        incr unclocked
    }
}
puts "cells: [join $rules {, }]; registers without a clock from a port: $unclocked"

# TABLE 3: CLOCK GATES
# The registers behind each gate, through buffers, inverters and lower gates,
# its enable's duty on the workload, and the clock-pin power of its registers.
set gated [dict create]
dict for {sink gate} $sink_gate {
    while {$gate ne ""} {
        dict lappend gated $gate $sink
        set gate [dict get $gate_parent $gate]
    }
}
puts ""
puts "TABLE 3a: clock gates at $corner"
puts [format "%-52s %-8s %5s %6s %8s %10s %10s %10s" gate clock regs macros "ENA duty" "ENA Mt/s" "gate uW" "reg clk uW"]
foreach name [lsort [dict keys $gate_clock]] {
    set registers 0
    set macro_pins 0
    set register_clock 0.0
    foreach sink [expr {[dict exists $gated $name] ? [dict get $gated $name] : {}}] {
        if {[dict exists $clock_pin_power $sink]} {
            incr registers
            set register_clock [expr {$register_clock + [dict get $clock_pin_power $sink]}]
        } else {
            incr macro_pins
        }
    }
    set enable [activity_key $name].ENA
    if {![dict exists $activity $enable]} {
        fail "no activity for the enable of clock gate [plain $name]"
    }
    lassign [dict get $activity $enable] rate duty
    lassign [dict get $power $name] internal switching leakage gate_total
    puts [format "%-52s %-8s %5d %6d %8s %10s %10s %10s" [plain $name] [join [dict get $gate_clock $name] ,] \
        $registers $macro_pins [format %.4f $duty] [format %.3f [expr {$rate / 1e6}]] [uw $gate_total] [uw $register_clock]]
}

# FEEDBACK HOLDS
# A flop outside every clock gate whose own output reaches its D pin through
# at most three cells other than buffers and inverters, none of them XOR,
# XNOR, MAJ, FA or HA: a multiplexer that keeps the flop's value while its
# select is off. The test misses an enable folded into deeper logic, counts a
# state register whose next state depends on its own state without arithmetic,
# and leaves out accumulators and counters. Yosys names the registers that had
# an enable in the RTL ($_DFFE_, $_SDFFE_ ...); the count is set beside it.
proc feedback_hold {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [[$iterm getNet] getName]
        }
    }
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL" || ![llength $outputs]} {
        return 0
    }
    set pending [list [list [$data getNet] 0]]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net depth
        if {[$net getName] in $outputs} {
            return 1
        }
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        set source_name [plain [$source getName]]
        if {![dict exists $::class $source_name] || [dict get $::class $source_name] ni {comb hold}} continue
        set cell [[$source getMaster] getName]
        if {[regexp {^(XOR|XNOR|MAJ|FA|HA)} $cell]} continue
        set kind [dict get [inst_info $source_name] kind]
        set next [expr {$kind in {buffer inverter} ? $depth : $depth + 1}]
        if {$next > 3} continue
        foreach input [$source getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend pending [list [$input getNet] $next]
            }
        }
    }
    return 0
}

set hold_units [dict create]
set named_only {}
set structural_only {}
set feedback_count 0
set named_count 0
set both_count 0
set gated_registers 0
foreach name $register_names {
    if {[dict get [inst_info $name] kind] ne "flop"} continue
    if {[dict exists $sink_gate $name] && [dict get $sink_gate $name] ne ""} {
        incr gated_registers
        continue
    }
    set named [regexp {\$_(S?DFF|DFFSR|ALDFF|SDFFC)E_} [plain $name]]
    set structural [feedback_hold [dict get $odb_insts $name]]
    incr named_count $named
    if {$named && !$structural} {
        lappend named_only $name
    } elseif {$structural && !$named} {
        lappend structural_only $name
    }
    if {!$structural} continue
    incr feedback_count
    incr both_count $named
    set unit [rtl_unit $name]
    set clock_part [dict get $clock_pin_power $name]
    set inst [dict get $instances $name]
    set clock_rate 0.0
    set output_rate 0.0
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin net] eq "NULL" || [$pin is_pwr_gnd]} continue
        set port [get_name [$pin liberty_port]]
        set rate [lindex [dict get $activity [activity_key [get_full_name $pin]]] 0]
        if {$port in [dict get [inst_info $name] clock_pins]} {
            set clock_rate $rate
        } elseif {[get_property $pin direction] eq "output"} {
            set output_rate [expr {max($output_rate, $rate)}]
        }
    }
    # The flop must be clocked at least in the cycles where its output changes.
    set changing [expr {$clock_rate > 0 ? min(1.0, $output_rate / ($clock_rate / 2.0)) : 1.0}]
    dict incr hold_units $unit,count
    dict incr hold_units $unit,named $named
    add hold_units $unit,clock $clock_part
    add hold_units $unit,bound [expr {$clock_part * (1.0 - $changing)}]
    add hold_units $unit,changing $changing
}
puts ""
puts "TABLE 3b: flops outside clock gates that hold by a feedback multiplexer, by RTL unit, at $corner"
puts [format "%-26s %6s %7s %12s %10s %14s" unit flops "enable" "clock pin uW" "changing" "saving <= uW"]
set units [lsort -unique [lmap key [dict keys $hold_units] {lindex [split $key ,] 0}]]
set sum_clock 0.0
set sum_bound 0.0
foreach unit [lsort -command {apply {{a b} {
    expr {[value $::hold_units $b,clock] > [value $::hold_units $a,clock] ? 1 : -1}}}} $units] {
    set count [dict get $hold_units $unit,count]
    puts [format "%-26s %6d %7d %12s %9.1f%% %14s" $unit $count [dict get $hold_units $unit,named] \
        [uw [value $hold_units $unit,clock]] [expr {100.0 * [value $hold_units $unit,changing] / $count}] \
        [uw [value $hold_units $unit,bound]]]
    set sum_clock [expr {$sum_clock + [value $hold_units $unit,clock]}]
    set sum_bound [expr {$sum_bound + [value $hold_units $unit,bound]}]
}
puts [format "%-26s %6d %7d %12s %10s %14s" all $feedback_count $both_count [uw $sum_clock] "" [uw $sum_bound]]
puts "flops behind clock gates: $gated_registers; flops outside them named with an enable by Yosys: $named_count,\
    of which $both_count pass the structural test; 'enable' counts the flops of each unit that are both;\
    'changing' is the mean share of clock cycles in which the output changes"
puts "named with an enable but not found by the test ([llength $named_only]): [lrange $named_only 0 9]"
puts "found by the test but not named with an enable ([llength $structural_only]): [lrange $structural_only 0 9]"

# TABLE 3c: MACRO ENABLES
# The macros' Liberty charges every edge at a clock pin, whatever their
# enables. For each MASTER:CLOCK_PIN:ENABLE_PIN of POWER_MACRO_ENABLES the
# clock pin's power is set beside the duty of its enable on the workload: a
# clock gated by that enable would be charged in that share of the cycles, if
# the enable changes only between edges. The gate's own power is left out. A
# pin that a clock gate already drives is counted as it is, with no saving.
set macro_enables [setting POWER_MACRO_ENABLES]
if {$macro_enables ne ""} {
    puts ""
    puts "TABLE 3c: macro clock pins against their enables at $corner"
    puts [format "%-22s %-6s %-8s %5s %6s %13s %11s %12s %10s" master clock enable count gated "clock pin mW" "duty, mean" \
        "if gated mW" "saving mW"]
    set all_power 0.0
    set all_gated 0.0
    foreach spec $macro_enables {
        lassign [split $spec :] master clock_pin enable
        if {[llength [split $spec :]] != 3 || [llength [get_lib_pins -quiet */$master/$clock_pin]] != 1
            || [llength [get_lib_pins -quiet */$master/$enable]] != 1} {
            fail "POWER_MACRO_ENABLES: $spec is not MASTER:CLOCK_PIN:ENABLE_PIN of a macro view"
        }
        set count 0
        set behind_gate 0
        set pin_power 0.0
        set gated_power 0.0
        set duty_sum 0.0
        foreach name $macro_names {
            if {[get_property [dict get $instances $name] ref_name] ne $master} continue
            set key [activity_key $name].$enable
            if {![dict exists $activity $key]} {
                fail "no activity for $name/$enable"
            }
            set duty [lindex [dict get $activity $key] 1]
            set watts [dict get $macro_pin_power $name/$clock_pin]
            set share $duty
            if {[dict exists $sink_gate $name/$clock_pin] && [dict get $sink_gate $name/$clock_pin] ne ""} {
                incr behind_gate
                set share 1.0
            }
            incr count
            set pin_power [expr {$pin_power + $watts}]
            set gated_power [expr {$gated_power + $watts * $share}]
            set duty_sum [expr {$duty_sum + $duty}]
        }
        if {!$count} {
            fail "POWER_MACRO_ENABLES: no instance of $master"
        }
        puts [format "%-22s %-6s %-8s %5d %6d %13s %11.4f %12s %10s" $master $clock_pin $enable $count $behind_gate [mw $pin_power] \
            [expr {$duty_sum / $count}] [mw $gated_power] [mw [expr {$pin_power - $gated_power}]]]
        set all_power [expr {$all_power + $pin_power}]
        set all_gated [expr {$all_gated + $gated_power}]
    }
    puts [format "%-22s %-6s %-8s %5s %6s %13s %11s %12s %10s" all "" "" "" "" [mw $all_power] "" [mw $all_gated] \
        [mw [expr {$all_power - $all_gated}]]]
}

# TABLE 4: NETS
puts ""
puts "TABLE 4: the 20 nets with the most switching power at $corner"
puts [format "%-64s %9s %11s %9s %8s" net uW "Mtoggle/s" fF clock]
set ranked [lsort -real -decreasing -stride 2 -index 1 [dict get $net_power]]
foreach {net watts} [lrange $ranked 0 39] {
    puts [format "%-64s %9s %11.1f %9.2f %8s" [plain $net] [uw $watts] [expr {[dict get $net_rate $net] / 1e6}] \
        [expr {[dict get $net_cap $net] * 1e15}] [expr {[dict exists $clock_typed $net] ? "CLOCK" : ""}]]
}
set switching_sum [tcl::mathop::+ 0.0 {*}[dict values $net_power]]
puts "switching power of all nets with a driver: [mw $switching_sum] mW"

# INSTANCE TABLE
set table_path $out_dir/instances_$corner.tsv
set stream [open $table_path w]
puts $stream "instance\tcell\tclass\tclocks\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w"
dict for {name figures} $power {
    lassign $figures internal switching leakage
    puts $stream [join [list [plain $name] [get_property [dict get $instances $name] ref_name] [dict get $class $name] \
        [join [dict get $cell_domains $name] ,] $internal $switching $leakage [value $clock_pin_power $name]] \t]
}
close $stream
puts ""
puts "instance table: $table_path"
puts [format "POWER %s total %s mW: Liberty %.6f mW, fixed macro power %s mW, leakage %s mW" $corner [mw $grand_total] \
    [expr {$total * 1e3}] [mw $adder_total] [mw [expr {$cell_leakage + [value $groups macro_leakage]}]]]

} else {

# DOWNSIZING
# Setup slack at the slow corner with the mode's full SDC, propagated clocks
# and its derates, as the flow times it. A combinational cell (not a tree,
# register or hold-fix cell) whose drive strength is above the weakest member
# of its family that the back-end may use, at the same threshold voltage, is
# a candidate when the worst setup slack at its outputs is above the threshold.
# The family is the name without its drive (x1, xp33, x1p5, x12f ...). The
# cell it would become is the weakest member of the family whose area is not
# larger than its own: in ASAP7 a weaker XOR2 or XNOR2 is larger, and is no
# downsizing.
# Its power is that of the breakdown table (TT in sign-off's terms). A cell
# with no constrained output in this mode (held constant by the mode's case
# analysis, such as the scan enable's buffers) is counted apart, since its
# timing is the other mode's.
source flow/backend.tcl
set ::clock_tree_built 1
read_sdc $sdc
report_worst_slack -max -digits 2

proc family {cell} {
    if {[regexp {^(.+?)(x[0-9]+p[0-9]+|xp[0-9]+|x[0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} $cell -> base drive fast vt]} {
        return [list $base $vt]
    }
    return {}
}
proc drive {cell} {
    regexp {(x[0-9]+p[0-9]+|xp[0-9]+|x[0-9]+)f?_ASAP7_75t_(L|R|SL)$} $cell -> token
    return [string map {xp 0. p . x {}} $token]
}
proc target {table key cell area} {
    set best {}
    if {![dict exists $table $key]} {
        return {}
    }
    foreach {name member_area} [dict get $table $key] {
        if {[drive $name] >= [drive $cell] || $member_area > $area + 1e-9} continue
        if {![llength $best] || [drive $name] < [drive [lindex $best 0]]
            || ([drive $name] == [drive [lindex $best 0]] && $member_area < [lindex $best 1])} {
            set best [list $name $member_area]
        }
    }
    return $best
}
set members_allowed [dict create]
set members_kit [dict create]
foreach lib_cell [get_lib_cells */*] {
    set name [get_name $lib_cell]
    set members [family $name]
    if {![llength $members]} continue
    set area [get_property $lib_cell area]
    dict lappend members_kit $members $name $area
    set barred 0
    foreach pattern $backend_dont_use {
        if {[string match $pattern $name]} {
            set barred 1
        }
    }
    if {!$barred} {
        dict lappend members_allowed $members $name $area
    }
}

set table_power [dict create]
set stream [open $table_file]
gets $stream header
while {[gets $stream line] >= 0} {
    lassign [split $line \t] name cell group clocks internal switching leakage
    dict set table_power $name [list $cell $group $internal $switching $leakage]
}
close $stream
if {![dict size $table_power]} {
    fail "no instance in $table_file"
}

# One entry per combinational cell with a smaller cell in its family: name,
# cell, smaller cell, slack, area, smaller area, power, rough saving, kind,
# internal and leakage power (what the cell itself draws beyond its load).
set allowed_entries {}
set kit_entries {}
dict for {name inst} $instances {
    if {[dict get $class $name] ne "comb"} continue
    set cell [get_property $inst ref_name]
    set members [family $cell]
    if {![llength $members]} continue
    set area [dict get [inst_info $name] area]
    if {![dict exists $table_power $name]} {
        fail "$name is not in $table_file"
    }
    lassign [dict get $table_power $name] table_cell group internal switching leakage
    if {$table_cell ne $cell} {
        fail "$name is $cell in $database and $table_cell in $table_file"
    }
    set slack INF
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] ne "output" || [$pin net] eq "NULL"} continue
        set pin_slack [get_property $pin slack_max]
        if {[string is double -strict $pin_slack] && abs($pin_slack) < 1e20 && ($slack eq "INF" || $pin_slack < $slack)} {
            set slack $pin_slack
        }
    }
    set kind [expr {[dict get [inst_info $name] kind] in {buffer inverter} ? "buffer" : "logic"}]
    foreach {table entries} {members_allowed allowed_entries members_kit kit_entries} {
        set smaller [target [set $table] $members $cell $area]
        if {![llength $smaller]} continue
        lassign $smaller small_cell small_area
        # Rough: internal and leakage power scale with the cell's size.
        set saving [expr {($internal + $leakage) * (1.0 - $small_area / $area)}]
        lappend $entries [list $name $cell $small_cell $slack $area $small_area \
            [expr {$internal + $switching + $leakage}] $saving $kind [expr {$internal + $leakage}]]
    }
}

proc sums {entries} {
    set area 0.0
    set area_small 0.0
    set watts 0.0
    set saving 0.0
    set own 0.0
    foreach entry $entries {
        lassign $entry name cell small_cell slack cell_area small_area cell_watts cell_saving kind cell_own
        set area [expr {$area + $cell_area}]
        set area_small [expr {$area_small + $small_area}]
        set watts [expr {$watts + $cell_watts}]
        set saving [expr {$saving + $cell_saving}]
        set own [expr {$own + $cell_own}]
    }
    return [format "%6d cells %8.2f um2 (%8.2f um2 downsized) %7s mW, internal and leakage %6s mW, rough saving %6s mW" \
        [llength $entries] $area $area_small [mw $watts] [mw $own] [mw $saving]]
}
proc above {entries threshold} {
    return [lmap entry $entries {expr {[lindex $entry 3] ne "INF" && [lindex $entry 3] > $threshold ? $entry : [continue]}}]
}

set candidates [above $allowed_entries $slack_threshold]
puts ""
puts "TABLE 5: combinational cells with a weaker and not larger cell of their family that the back-end may use"
puts "(its dont-use list bars [join $backend_dont_use { }]), setup slack at $corner"
foreach kind {buffer logic} label {"buffers and inverters" "logic gates"} {
    puts [format "  %-42s %s" "$label, slack > $slack_threshold ps" [sums [lsearch -all -inline -index 8 $candidates $kind]]]
}
puts [format "  %-42s %s" "all, slack > $slack_threshold ps" [sums $candidates]]
foreach threshold {200 300 400} {
    puts [format "  %-42s %s" "all, slack > $threshold ps" [sums [above $allowed_entries $threshold]]]
}
set kept [lmap entry $allowed_entries {expr {[lindex $entry 3] ne "INF" && [lindex $entry 3] <= $slack_threshold ? $entry : [continue]}}]
set unconstrained [lsearch -all -inline -index 3 $allowed_entries INF]
puts [format "  %-42s %s" "all, slack <= $slack_threshold ps" [sums $kept]]
puts [format "  %-42s %s" "all, no constrained output in this mode" [sums $unconstrained]]
puts "With a weaker and not larger cell in the kit, xp and x1p sizes included, whatever the slack:"
foreach kind {buffer logic} label {"buffers and inverters" "logic gates"} {
    puts [format "  %-42s %s" $label [sums [lsearch -all -inline -index 8 $kit_entries $kind]]]
}
set families [dict create]
foreach entry $candidates {
    dict incr families "[lindex $entry 1] to [lindex $entry 2]"
}
puts "Candidates by change, the 8 most frequent:"
foreach {change count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $families] 0 15] {
    puts [format "  %-50s %5d" $change $count]
}
puts "The 10 candidates with the most power:"
puts [format "  %-36s %-22s %-22s %9s %7s %8s" instance cell "downsized to" "slack ps" um2 uW]
foreach entry [lrange [lsort -real -decreasing -index 6 $candidates] 0 9] {
    lassign $entry name cell small_cell slack area small_area watts
    puts [format "  %-36s %-22s %-22s %9.1f %7.3f %8s" $name $cell $small_cell $slack $area [uw $watts]]
}
puts "POWER downsizing at $corner: [llength $candidates] candidates above $slack_threshold ps"
}

puts "session took [expr {[clock seconds] - $started}] s"
puts "POWER BREAKDOWN DONE"
exit 0
