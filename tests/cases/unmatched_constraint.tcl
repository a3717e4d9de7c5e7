source flow/config.tcl

read_db $out/5_place.odb
read_libraries SS

# Flow constraints plus one line that names a port the block does not have.
set bad $out/tests/unmatched_constraint.sdc
file mkdir [file dirname $bad]
set stream [open $bad w]
puts $stream "source [file normalize constraints/garmisch_frm_flow.sdc]"
puts $stream {set_false_path -hold -to [get_ports map_spare_out]}
close $stream

read_constraints $bad
