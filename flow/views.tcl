source flow/config.tcl
source flow/backend.tcl

set corner $::env(VIEW_CORNER)
read_db $::env(VIEW_DB)
read_corners [list $corner]
read_spef -corner $corner $out/views/$design.spef
read_sdc $out/objects/${design}_func_model.sdc

# INPUT TRANSITIONS
# write_timing_model would count each input's driving cell into every arc, and
# with no driver it takes an ideal edge. Every input therefore takes the
# transition that its driver of the model SDC gives on the pin's own wire, and
# the model's checks and delays are taken at it.
set transitions $out/objects/${design}_${corner}_slews.sdc
set stream [open $transitions w]
foreach port [all_inputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach bound {min max} {
            set slew [get_property $port slew_${bound}_$edge]
            puts $stream [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" $edge $bound $slew $name]
        }
    }
}
close $stream

# OpenSTA has no command that removes a driving cell, and a driving cell
# outranks set_input_transition, so each input's cell is set to none through
# the command behind set_driving_cell. The check below fails if that stops
# working.
foreach port [all_inputs] {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
}
read_sdc $transitions
set stream [open $transitions]
foreach line [split [string trim [read $stream]] "\n"] {
    regexp {^set_input_transition -(\w+) -(\w+) (\S+) \[get_ports \{(.*)\}\]$} $line -> edge bound slew name
    set value [get_property [get_ports $name] slew_${bound}_$edge]
    if {abs($value - $slew) > 0.001} {
        puts "FAIL $name takes $value ps $edge $bound and not the $slew ps of $transitions"
        exit 1
    }
}
close $stream

# write_timing_model leaves out the derates of the SDC, so this model is
# finished into the setup and min views by views_min.tcl.
file mkdir $out/objects
write_timing_model -library_name ${design}_$corner -cell_name $design $out/objects/${design}_${corner}_model.lib
