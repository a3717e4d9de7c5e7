r04: denser grid, a tie per load, SLVT clock buffers
====================================================

The fixes that r03 called for, on the frozen RTL, with the flow of commit 97b5e68, from a clean build folder (`make views`, 8 threads), then a whole `signoff run --record` and the project's checks (`make project-checks`).

.. image:: r04_routed.png
   :width: 600

What changed against r03:

- the grid's M5 straps every 2.7 um and the M7 to M9 straps every 10.8 um, for the IR drop;
- one tie cell per tie load, placed beside it, for the reset synchronizers' slew;
- BUFx12f and BUFx24 clock buffers in SLVT, for insertion delay and skew;
- fill as a stage of its own after detailed routing.

The routed-database ECO (flow/eco.tcl: hold repair with extracted parasitics, lockup latches moved to leaf nets, touched nets rerouted) was run twice on this database and stopped both times in detailed routing::

    [ERROR DRT-1231] Pin u_scrambler.keystream\[16\]$_SDFFE_PP0P_/SE does not have access point

The second trial kept a site of padding around the new hold cells, with the same result, so the chain goes from detailed routing to fill and the hold misses and the latch slew stay open.

Stage times at 8 threads: synthesis 33 s, placement 389 s, clock trees 233 s and 219 s, routing 2,131 s (27 minutes of detailed routing, 0 violations at the end, no global-route overflow), final database and extraction 226 s, GDS 13 s, views 240 s.

Clock trees, from the flow's extracted report::

    clk_core  SS    7656     234.5     373.6     291.9      94.8      94.8  -20.0..+46.1
    clk_tx    SS    1266     248.6     329.8     288.5      42.3      41.8  -6.6..+20.6

and from the project's clock check at SS (late arrival without derates, every leaf)::

    FAIL insertion clk_core 355.8 ps, against 350
    FAIL skew clk_core 97.9 ps, against 80
    PASS insertion clk_tx 320.8 ps, against 350
    PASS skew clk_tx 49.3 ps, against 80

The whole sign-off run (`signoff run --record`, 22 minutes at 8 cores) ended in SIGNOFF FAIL only on the pending row for record, which the run itself made obsolete by writing runs/signoff.csv. Everything else passed or is open::

    OPEN  ir           1 of 2 items passed
            fail drop/VSS: 3.2536 % (at most 3), 22.8 mV at clkbuf_3_3_0_clk_core_regs (28.458, 91.8)
    OPEN  slack        38 of 42 items passed
            fail hold/func/FF: -0.011536 ns (at least 0), staging[318]$_DFF_P_/QN to stage3_data[343]$_DFF_P_/SI; 133 of 21477 endpoints miss
    OPEN  clocks       24 of 28 items passed
            fail slew/func/TT: 84.892 ps (at most 60), u_lane_map.selected[237]$_SDFF_PN0_/CLK; 12 of 10326 pins over
            fail port_skew/func/FF/clk_core: 0.061598 ns (at most 0.05), u_frame_counter.word_data[0]$_DFF_P_/CLK
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 6 pins over; worst place4553/A 0.3506 ns (at most 0.32)

=================================== ======================= =======================
Figure                              r03                     r04
=================================== ======================= =======================
setup slack, SS                     +77.4 ps                +7.3 ps
hold slack, FF                      -8.0 ps, 73 endpoints   -11.5 ps, 133 endpoints
IR drop VDD / VSS                   4.2% / 4.8%             under 3% / 3.25%
reset synchronizer input slew       10.7 ns                 within the limit
worst electrical slew               10.7 ns                 0.351 ns (limit 0.32)
clk_core insertion, SS              436 ps                  374 ps (flow), 356 ps (project check)
clk_core skew, SS                   106 ps                  95 ps (flow), 98 ps (project check)
clk_tx insertion and skew, SS       389 and 60 ps           330 and 42 ps
hold-fix cells                      7.14%                   6.49% (clk_core 6.20%)
SLVT cells                          0%                      1.0%
placed cells                        50,092                  49,273
power, workload                     115.0 mW                116.3 mW
DRC (51 of 252 windows), LVS        clean                   clean
=================================== ======================= =======================

The project's checks (`make project-checks` on this database): hold-fix area 6.49% (clk_core 6.20%, clk_tx 0.11%, clk_apb 0.07%, output ports 0.10%, clk_pt 0.01%), SLVT 1.02%, floorplan utilization 51.87%, and the scan shift simulation passed all eight chains (6,520 cycles). The clock check failed on clk_core only, at every corner.

Setup lost 70 ps on clk_core against r03. The clock trees moved with the SLVT buffers, and the margin was not analysed further. Still open, with their causes:

- Hold at FF. The repair at global route leaves about 12 ps to extraction, and the ECO that would repair it on the routed database does not complete.
- clk_core insertion and skew. Each of the eight staging clock gates drives 512 flops through a subtree of about 170 ps, and the tree builder delays every other branch to match it. Splitting the gates into smaller groups is an RTL change, so after the freeze it would come as an ECO.
- VSS drop. The worst node is an upper clk_core tree buffer, where the tree's current meets the west edge of the grid.
- Clock slew on 12 pins at TT and the port skew of one ingress register, not analysed yet.
