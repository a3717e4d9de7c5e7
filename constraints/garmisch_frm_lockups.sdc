# SCAN CHAIN CROSSINGS
# A chain passes from one clock's flops to another's through a lockup latch.
# In functional mode these steps are asynchronous, so each one is bounded by a
# core period and has no hold check. The latches exist once the chains are
# stitched after global placement.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
    set_max_delay 1000 -ignore_clock_latency -through $lockup_outputs
    set_false_path -hold -through $lockup_outputs
}
