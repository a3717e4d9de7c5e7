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
# reference registers. The copy for the timing models leaves out the port
# drivers, which write_timing_model would count into every arc.
write_sdc -no_timestamp $out/views/${design}_$mode.sdc
set stream [open $out/views/${design}_$mode.sdc]
set lines [split [read $stream] "\n"]
close $stream
file mkdir $out/objects
set stream [open $out/objects/${design}_${mode}_model.sdc w]
puts $stream [join [lsearch -all -inline -not -glob $lines {set_driving_cell *}] "\n"]
close $stream

# ABSTRACT
if {$mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
}
