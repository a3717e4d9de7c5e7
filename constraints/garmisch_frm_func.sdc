# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
# clk_tx is timed at 1.215 ns (823.0 MHz), which covers the 822.3 MHz lane
# clock and the line rate of 956 words in 1,162 core cycles.
create_clock -name clk_tx -period 1215 [get_ports clk_tx]
create_clock -name clk_pt -period 1000 [get_ports clk_pt]
create_clock -name clk_apb -period 10000 [get_ports clk_apb]

set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_pt clk_apb}]
set_clock_uncertainty -setup 25 [get_clocks clk_tx]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Both macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# TEST PINS
# Scan shift and test bypasses are off in functional mode. The flow's repair
# session sets scan_free to leave them free, so that registers behind clock
# gates are still timed there.
if {![info exists ::scan_free] || !$::scan_free} {
    set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# DRIVERS AND LOADS
# Every input, clocks included, is driven by a kit buffer, and every output
# sees 4 fF, a short wire into a neighbour's register.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# MAPPER INTERFACE (clk_core)
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 400 [get_ports {map_data[*] map_valid map_sof}]
set_input_delay {*}$core_outside -min 0 [get_ports {map_data[*] map_valid map_sof}]
set_output_delay {*}$core_outside -max 450 [get_ports map_ready]
set_output_delay {*}$core_outside -min 0 [get_ports map_ready]

# APB INTERFACE (clk_apb)
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set apb_outside [at_mean_arrival clk_apb]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# LANE OUTPUTS (clk_tx)
set tx_outside [at_mean_arrival clk_tx]
set_output_delay {*}$tx_outside -max 670 [get_ports {tx_data[*]}]
set_output_delay {*}$tx_outside -min -30 [get_ports {tx_data[*]}]

# PASS-THROUGH (clk_pt)
set pt_outside [at_mean_arrival clk_pt]
set_input_delay {*}$pt_outside -max 450 [get_ports {pt_in_data[*]}]
set_input_delay {*}$pt_outside -min 20 [get_ports {pt_in_data[*]}]
set_output_delay {*}$pt_outside -max 450 [get_ports {pt_out_data[*]}]
set_output_delay {*}$pt_outside -min 0 [get_ports {pt_out_data[*]}]

# SCAN PORTS
# The chain ports carry no functional data. They get the shift mode's budget
# against clk_core, so that the stitched chain ends stay timed here too.
set_input_delay {*}$core_outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# CROSSINGS
# Every path from one of these clocks to another ends in a two-flop
# synchronizer or in a register loaded under a four-phase handshake, so it
# needs a bound but no hold check. The bound is one period of the capturing
# clock, measured without clock latency. clk_core to clk_tx takes the launching
# period instead, because a group write pointer steps every clk_core cycle and
# its Gray code is safe only while one step at most is in flight. clk_pt
# crosses to no other clock.
foreach {launch capture bound} {
    clk_core clk_tx 1000
    clk_tx clk_core 1000
    clk_apb clk_core 1000
    clk_core clk_apb 10000
    clk_apb clk_tx 1215
    clk_tx clk_apb 10000
} {
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
source [file join [file dirname [info script]] garmisch_frm_lockups.sdc]

# RESETS
# The reset pins are asynchronous. They reach only the synchronizers' clear
# pins and, through the first stage, the assertion synchronizer's input, so
# each path is bounded by one period of its own clock and has no hold check.
set_max_delay 1000 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 1215 -from [get_ports rst_tx_n]
set_false_path -hold -from [get_ports rst_tx_n]
set_max_delay 10000 -from [get_ports rst_apb_n]
set_false_path -hold -from [get_ports rst_apb_n]
