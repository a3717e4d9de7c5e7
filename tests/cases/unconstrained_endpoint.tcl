source flow/config.tcl

read_db $out/5_place.odb
read_libraries SS
source $platform/setRC.tcl

# Flow constraints without the output budget of pt_out_data. The flow SDC
# sources the functional one, and that the lockup constraints, from their
# own folder, so all three are copied.
set folder $out/tests/unconstrained_endpoint
file mkdir $folder
file copy -force constraints/garmisch_frm_flow.sdc $folder/garmisch_frm_flow.sdc
file copy -force constraints/garmisch_frm_lockups.sdc $folder/garmisch_frm_lockups.sdc
set stream [open constraints/garmisch_frm_func.sdc]
set kept {}
foreach line [split [read $stream] "\n"] {
    if {![string match "*set_output_delay*pt_out_data*" $line]} {
        lappend kept $line
    }
}
close $stream
set stream [open $folder/garmisch_frm_func.sdc w]
puts $stream [join $kept "\n"]
close $stream
set bad $folder/garmisch_frm_flow.sdc

read_constraints $bad
estimate_parasitics -placement
set report_file $folder/timing.txt
source flow/timing_report.tcl
if {$timing_failures} {
    error "unconstrained endpoints or unclocked registers, see $report_file"
}
