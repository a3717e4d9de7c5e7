# SLACK PER GROUP
file mkdir [file dirname $report_file]
set stream [open $report_file w]
puts $stream [format "%-14s %10s %12s %10s" group "WNS (ps)" "TNS (ps)" failing]
set groups [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach group {{gated clock} {path delay} asynchronous} {
    if {[sta::is_path_group_name $group]} {
        lappend groups $group
    }
}
foreach group $groups {
    set paths [find_timing_paths -path_group [list $group] -sort_by_slack -group_path_count 200000 -endpoint_path_count 1]
    set worst ""
    set total 0.0
    set failing 0
    foreach path $paths {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {$worst ne ""} {
        puts $stream [format "%-14s %10.1f %12.1f %10d" $group $worst $total $failing]
    }
}
close $stream

# WORST PATHS
utl::redirectFileAppendBegin $report_file
puts "\nworst slack"
report_worst_slack -max -digits 1
report_tns -digits 1
puts "\nworst paths"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
utl::redirectFileEnd

# CONSTRAINT CHECKS
# The count of unconstrained, unclocked or looping endpoints stops the caller.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_text [utl::redirectStringEnd]
set stream [open $report_file a]
puts $stream "\ncheck_setup\n$setup_text"
close $stream

set timing_failures [regexp -all -line {unconstrained endpoints|no clock|combinational loop|multiple clocks} $setup_text]

# GATED REGISTERS
# Registers behind clock gates must be timed here. A gate whose SE is held at 1
# passes no edge, and the shift paths between its registers then get no hold
# repair.
set unconstrained [dict create]
foreach line [split $setup_text "\n"] {
    if {[regexp {^\s+(\S+)/[^/\s]+$} $line -> name]} {
        dict set unconstrained [string map {\\ ""} $name] 1
    }
}
set gated 0
set untimed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        incr gated
        if {[dict exists $unconstrained [string map {\\ ""} [[$iterm getInst] getName]]]} {
            incr untimed
        }
    }
}
set stream [open $report_file a]
puts $stream "gated registers: $gated, untimed: $untimed"
close $stream
incr timing_failures $untimed

set stream [open $report_file]
puts [join [lrange [split [read $stream] "\n"] 0 11] "\n"]
close $stream
