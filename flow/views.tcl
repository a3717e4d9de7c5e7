source flow/config.tcl
source flow/backend.tcl

set corner $::env(VIEW_CORNER)
read_db $::env(VIEW_DB)
read_corners [list $corner]
read_spef -corner $corner $out/views/$design.spef
read_sdc $out/objects/${design}_func_model.sdc

# write_timing_model leaves out the derates of the SDC, so this model is
# finished into the setup and min views by views_min.tcl.
file mkdir $out/objects
write_timing_model -library_name ${design}_$corner -cell_name $design $out/objects/${design}_${corner}_model.lib
