source flow/config.tcl
source flow/backend.tcl

read_db $::env(PATCH_IN)
read_corners $corners
source $platform/setRC.tcl
set block [ord::get_db_block]
set final $::env(PATCH_FINAL)

# FILL
set fillers {}
foreach vt $flow_vts {
    set tag [dict get $vt_tags $vt]
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose

# FINAL DATABASE
# As in the 1.0 flow, the database and DEF are written ahead of extraction,
# which drops the router's patches.
global_connect
set unconnected [unconnected_supplies $block]
if {$unconnected} {
    error "$unconnected supply pins are unconnected"
}
write_db $out/$final.odb
write_def $out/$final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $out/$final.v

# PARASITICS
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $out/views
write_spef $out/views/garmisch_frm.spef
foreach corner $corners {
    read_spef -corner $corner $out/views/garmisch_frm.spef
}
set ::clock_tree_built 1
read_sdc constraints/garmisch_frm_flow.sdc

# REPORTS
set report_file $out/reports/$final.txt
file delete $report_file
report_clock_tree $report_file
report_backend_slack $report_file "functional mode, flow constraints, extracted"
report_cell_figures $report_file 1
foreach net {VDD VSS} {
    check_power_grid -net $net
}
save_image -resolution 0.2 -display_option {Nets/Power false} $out/reports/$final.png
