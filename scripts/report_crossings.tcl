source flow/config.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/6_final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {![file exists $database]} {
    error "no database at $database"
}
if {$spef eq "" || ![file exists $spef]} {
    error "no SPEF at '$spef'"
}

read_db $database
read_libraries $corner
set ::clock_tree_built 1
read_sdc constraints/garmisch_frm_$mode.sdc
read_spef $spef
puts "crossings, mode $mode, corner $corner, $database, parasitics from $spef"

# WORST PATH PER CROSSING
foreach {launch capture} {
    clk_core clk_tx
    clk_tx clk_core
    clk_apb clk_core
    clk_core clk_apb
    clk_apb clk_tx
    clk_tx clk_apb
} {
    puts "\n$launch to $capture"
    report_checks -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] -format end -digits 1
}

# GRAY WRITE POINTERS
# Synthesis names the four 8-bit group pointer registers after the input of
# the clk_tx synchronizer that they drive, bits 2 to 33.
set pointer_flops [get_cells -quiet {u_lane_buffer.u_sync_to_tx.d*}]
if {[llength $pointer_flops] != 32} {
    error "found [llength $pointer_flops] Gray write pointer flops, expected 32"
}
puts "\nGray write pointers, every bit to clk_tx"
report_checks -path_delay max -from $pointer_flops -to [get_clocks clk_tx] -group_path_count 32 -endpoint_path_count 1 \
    -format end -digits 1
puts "\nWorst Gray write pointer path"
report_checks -path_delay max -from $pointer_flops -to [get_clocks clk_tx] -fields {slew cap fanout} -digits 1
