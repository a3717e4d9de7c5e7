# CLOCKS
# Every clock starts at its port at time zero, so with a zero output delay an
# output's hold slack is its earliest arrival. The clocks are kept apart, so
# each port meets only the clocks of its own registers, and the periods cancel
# in any comparison.
set model_clocks {clk_core clk_tx clk_pt clk_apb}
foreach name $model_clocks {
    create_clock -name $name -period 1000 [get_ports $name]
}
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous {*}[concat {*}[lmap name $model_clocks {list -group $name}]]

# PORTS
# Load, case analysis and the resets' hold exception as in the functional
# constraints.
set model_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_name $port}] "^([join $model_clocks |])$"]
set model_outputs [lmap port [all_outputs] {get_name $port}]
foreach name $model_clocks {
    set_input_delay 0 -clock $name -add_delay [get_ports $model_inputs]
    set_output_delay 0 -clock $name -add_delay [get_ports $model_outputs]
}
set model_load 4
set_load $model_load [get_ports $model_outputs]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {rst_core_n rst_tx_n rst_apb_n}]

# DERATES
# The set_timing_derate commands of the block's hand-off SDC.
proc block_derates {sdc_file} {
    set stream [open $sdc_file]
    set commands [lsearch -all -inline -glob [split [read $stream] "\n"] {set_timing_derate *}]
    close $stream
    return $commands
}

# INPUT TRANSITIONS
# Every input takes the transition that the model stage wrote the views at.
set transitions $out/objects/${design}_$::env(VIEW_CORNER)_slews.sdc
if {![file readable $transitions]} {
    puts "FAIL no input transitions at $transitions"
    exit 1
}
read_sdc $transitions
