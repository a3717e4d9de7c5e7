# FUNCTIONAL MODE
# The flow repairs on the functional constraints with test_mode and scan_en
# left free. A clock gate whose SE is held at 1 passes no edge in the timer,
# so case analysis here would leave the shift paths behind the gates untimed.
set ::scan_free 1
source [file join [file dirname [info script]] garmisch_frm_func.sdc]

# TEST PINS
# Both pins are static through a shift or capture burst and change only
# between bursts, half a test clock period apart.
set_input_delay 0 -clock clk_core [get_ports {scan_en test_mode}]
set_max_delay 5000 -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]
