# CLOCKS
# Every clock shifts at 100 MHz from its own pin with one waveform, so chain
# steps between trees are timed as synchronous paths.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_tx -period 10000 [get_ports clk_tx]
create_clock -name clk_pt -period 10000 [get_ports clk_pt]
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
# Shift mode holds the test bypasses on at the port, and the scan enable on
# at each scan flop's SE pin. The clock gates' SE pins stay free, because a
# gate whose SE is held at 1 passes no edge in the timer and every flop
# behind it would lose its clock. A netlist from before the scan swap has no
# SE pin, so there the port is held instead.
set_case_analysis 1 [get_ports test_mode]
set scan_enable_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
if {[llength $scan_enable_pins]} {
    set_case_analysis 1 $scan_enable_pins
} else {
    set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN PORTS (clk_core)
# The tester drives and strobes the chains with the core clock's waveform and
# leaves each side 4 ns of the 10 ns period.
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 4000 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*] scan_en}]
# scan_en holds still through a shift burst and reaches the clock gates of
# all four trees. Its paths are bounded by one shift period from the port,
# which takes precedence over the functional bounds between clocks below.
set_max_delay 10000 -from [get_ports scan_en]
set_output_delay {*}$core_outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The functional budgets stay as in functional mode.
set_input_delay {*}$core_outside -max 400 [get_ports {map_data[*] map_valid map_sof}]
set_input_delay {*}$core_outside -min 0 [get_ports {map_data[*] map_valid map_sof}]
set_output_delay {*}$core_outside -max 450 [get_ports map_ready]
set_output_delay {*}$core_outside -min 0 [get_ports map_ready]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set apb_outside [at_mean_arrival clk_apb]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

set tx_outside [at_mean_arrival clk_tx]
set_output_delay {*}$tx_outside -max 670 [get_ports {tx_data[*]}]
set_output_delay {*}$tx_outside -min -30 [get_ports {tx_data[*]}]

set pt_outside [at_mean_arrival clk_pt]
set_input_delay {*}$pt_outside -max 450 [get_ports {pt_in_data[*]}]
set_input_delay {*}$pt_outside -min 20 [get_ports {pt_in_data[*]}]
set_output_delay {*}$pt_outside -max 450 [get_ports {pt_out_data[*]}]
set_output_delay {*}$pt_outside -min 0 [get_ports {pt_out_data[*]}]

# CROSSINGS
# The functional crossings keep their bounds of one capturing period. Only
# paths into a flop's D input lose their hold check, because shift captures SI.
# Chain steps between clocks pass lockup latches and stay timed for hold.
foreach {launch capture bound} {
    clk_core clk_tx 1000
    clk_tx clk_core 1000
    clk_apb clk_core 1000
    clk_core clk_apb 10000
    clk_apb clk_tx 1215
    clk_tx clk_apb 10000
} {
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_pins -of_objects [all_registers -clock $capture -cells] -filter "name == D"]
}

# RESETS
# The reset pins are asynchronous. With test_mode high they drive the logic
# and the ready gates straight through the synchronizers' bypass, so each
# path is bounded by one period of its own clock and has no hold check.
set_max_delay 1000 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 1215 -from [get_ports rst_tx_n]
set_false_path -hold -from [get_ports rst_tx_n]
set_max_delay 10000 -from [get_ports rst_apb_n]
set_false_path -hold -from [get_ports rst_apb_n]
