# The clock leaves of the second instance take twice their delay on the late
# side only, so a hold check between two leaves loses a leaf's delay.
set_timing_derate -late 2.0 -cell_delay [get_cells {u_line1/clkbuf_leaf_*}]
