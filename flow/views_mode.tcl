source flow/config.tcl
source flow/backend.tcl

set mode $::env(VIEW_MODE)
read_db $::env(VIEW_DB)
read_corners SS
read_spef -corner SS $out/views/$design.spef
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc

# CONSTRAINTS
# The hand-off copy has the port budgets resolved against this layout's
# reference registers. In the copy for the timing models each clock pin is
# driven by the trees' leaf buffer instead, as a top's tree would drive it,
# and the data pins keep the buffer of the constraints. The model stage turns
# these drivers into input transitions.
write_sdc -no_timestamp $out/views/${design}_$mode.sdc
set stream [open $out/views/${design}_$mode.sdc]
set lines [split [read $stream] "\n"]
close $stream
set clock_ports [concat {*}[lmap clock [all_clocks] {lmap source [get_property $clock sources] {get_full_name $source}}]]
set model_lines {}
foreach line $lines {
    if {[regexp {^set_driving_cell .*\[get_ports \{(\w+)\}\]$} $line -> name] && $name in $clock_ports} {
        set line "set_driving_cell -lib_cell $clock_buffer -pin {Y} \[get_ports {$name}\]"
    }
    lappend model_lines $line
}
file mkdir $out/objects
set stream [open $out/objects/${design}_${mode}_model.sdc w]
puts $stream [join $model_lines "\n"]
close $stream

# ABSTRACT
if {$mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
}
