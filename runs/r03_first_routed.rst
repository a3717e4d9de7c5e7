r03: first routed database and first whole sign-off run
=======================================================

The first pass of the current RTL (commit 6f0aa81) through clock trees, hold repair in both modes, global and detailed routing, fill and GDS, followed by a whole `signoff run` in func and shift at SS, TT and FF. The back-end scripts were those that r04 then changed, and they were not committed in that state, so this run cannot be rebuilt exactly: LVT clock buffers, hold repair with a 2 ps margin at the tree and at global route, fill right after detailed routing, and no ECO.

.. image:: r03_routed.png
   :width: 600

Detailed routing converged in 22 minutes at 8 threads, with 0 violations after the last iteration, and the router's checker in sign-off found none either. The verdict was SIGNOFF FAIL, with ir, slack, clocks and electrical failing, and record failing because runs/signoff.csv did not exist yet. Every other check passed, drc and lvs included::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.2096 % (at most 3), 29.5 mV at u_lane_buffer.g_ram[1].u_ram.u_ram
            fail drop/VSS: 4.8286 % (at most 3), 33.8 mV at clkbuf_3_3_0_clk_core_regs
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 43 pins over; worst u_tx_reset.stage_q[1]$_DFF_PN0_/SETN 10.7 ns (at most 0.32)
    FAIL  slack        38 of 42 items passed
            fail hold/func/FF: -0.007967 ns (at least 0), map_sof to u_frame_counter.word_sof$_SDFF_PP0_/D; 73 of 21477 endpoints miss
    FAIL  clocks       26 of 28 items passed
            fail slew/func/TT: 192.31 ps (at most 60), scan_lockup_7_1/CLK; 22 of 10326 pins over
    PASS  drc          3 of 3 items passed
            note: the deck ran on 51 of the die's 252 windows; --seed draws others

================================== ============================
Figure (sign-off, r03)             Value
================================== ============================
setup slack, func SS               +77.4 ps
hold slack, func FF                -8.0 ps, 73 endpoints
clock insertion, clk_core SS       436 ps (flow report, extracted)
skew, clk_core SS                  106 ps (flow report, extracted)
skew, clk_tx SS                    60 ps
hold-fix cells                     534.6 um2, 7.14% of standard-cell area
SLVT cells                         0%
placed cells                       50,092
power, workload                    115.0 mW
IR drop                            4.2% VDD, 4.8% VSS
mutants                            27 of 30, 16 of 20 in control
coverage                           99.2% lines, 98.6% branches
================================== ============================

Causes and the fixes that went into run r04:

- IR drop. The grid fed the cells through M5 straps every 5.4 um and M7 to M9 straps every 21.6 um. The flow's own analysis of the same placement gave 2.8% and fell to 1.4% with the M5 pitch at 2.7 um and the M7 to M9 pitch at 10.8 um, so the grid takes those pitches.
- Reset synchronizer slew. Synthesis left one TIEHI cell for the whole block, and it fed the D and SETN pins of all three reset synchronizers across the die. Placement now gives every tie load its own tie cell (repair_tie_fanout).
- Lockup latch clock slew. The stitch puts each lockup latch on the clock net of the flop before it, which is the unbuffered clock net at that point, and the tree builder left the latches on upper tree nets. The ECO stage moves each latch to the leaf net of the flop that launches into it.
- Hold after extraction. The estimate at global route missed 73 endpoints by at most 8 ps at FF. A scripted ECO on the routed database (flow/eco.tcl) repairs hold with extracted parasitics and reroutes only the touched nets.
- Insertion delay and skew. The clock buffers move from LVT to SLVT. At the tree stage, before routing, this took the clk_core insertion estimate at SS from 413 to 355 ps and its skew from 93 to 78 ps.

Not checked in this run: DRC outside the 51 windows that the deck drew, and the flow's own clock report against the project's clock check, which ran on the global-routed database only.
