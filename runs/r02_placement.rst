r02: first placement at the target clocks
=========================================

The first run of the whole flow through placement (`make place`, 8 threads) on the full RTL at depth 2: scan swap, floorplan, power grid, timing-driven global placement, scan stitch, pass-through bands, repair and detailed placement.

.. image:: r02_placement.png
   :width: 600

Timing at SS with ideal clocks, scan flops and clock gates in, from `reports/5_place_timing.txt`::

    group            WNS (ps)     TNS (ps)    failing
    clk_apb             595.8          0.0          0
    clk_core            169.0          0.0          0
    clk_pt              194.2          0.0          0
    clk_tx              310.5          0.0          0
    path delay          855.1          0.0          0

================================ ============
Figure                           r02
================================ ============
placed standard cells            39,321
taps and end caps                3,582
utilization after placement      49.0% (global placement)
scan chains                      8 of 1,287 to 1,288 flops, 18 lockup latches
registers behind clock gates     4,999, all timed
global-route estimate overflow   0, 587,318 um of wire
================================ ============

Every clock is within 5% of its period, and none fails, so no setup repair was needed and no SLVT cell was used. An earlier placement on RTL with a 32-bit frame count in one cycle had clk_core at +44.7 ps on that counter. The count was split into two 16-bit halves with a registered carry before this run.

The floorplan check (`make check-floorplan`) passed every item: utilization 51.7%, aspect 1.250, T0 and T2 in R0 and T1 and T3 in MY on their edges, the regfiles in R0 and MY pairs, four per edge, and pin channels of 16.2 um or more at every macro pin edge. `make test-floorplan-check` showed the check failing on a copy with T1 flipped.

The early sign-off run on this database (`signoff run --early`) gave SIGNOFF PARTIAL with lock, placement, sdc, constrained and exceptions passing.

Not run here: hold (no clock tree yet), the fast and typical corners, and routing. The overflow figure is an estimate by global routing outside the flow.
