r15: macro clock gates, first implementation of release 1.2
=============================================================

The breakdown of run r14 put 50.0 mW of release 1.1's 115.5 mW at the macros' clock pins, which the macros' Liberty charges at every edge whatever the enables are. Commit 6674fee gates each macro clock pin by its macro's own enable in the SRAM and register-file wrappers. This run takes that RTL from synthesis through the whole flow on 1.1's floorplan, pins and scripts, and judges the measure first after the tree and its func and shift hold repair, as the plan asks.

The bench passed 12 of 12 runs and xcheck passed on the new RTL. ``signoff run --only mutants,coverage`` kept 27 of 30 mutants and 18 of 20 in control logic, with 1.1's five survivors (4, 26, 27, 96, 101), and coverage passed. ``make equiv-rtl-1-1`` proved the RTL equal to 1.1's on 12,911 points with every clock gate read as its enable, scan_en at 0 and test_mode free.

Trials at the tree
------------------

Each trial rebuilt the tree from the same placed database (5_place.odb, 562 s at 8 threads). Arrivals are at SS with placement parasitics, against the mean over each clock's registers.

======================================================== ======================= ============================ ============================
Trial                                                    Macro pins from mean    Skew with macros, SS         Outcome
======================================================== ======================= ============================ ============================
ICGx1 beside the pin and a tap buffer, gate on the net   clk_core +5.8..+69.5,   91.0 (clk_core), 96.9        over the 80 ps budget
one level above the nearest leaves' parent               clk_tx -12.8..+60.3     (clk_tx)
the same, gate on the ancestor net whose arrival fits    +17.8..+54.2 with most  not measured                 long wires from level-one
                                                         gates on level-one nets                              nets, stopped
SLVT ICGx5 in the tap's place, on the nearby net (40 um) clk_core -6.0..+50.4,   70.7, 82.3                   clk_tx over the budget
whose arrival fits                                       clk_tx -3.7..+46.5
the same, and a clock buffer beside an earlier net's     clk_core -5.3..+27.9,   56.2, 54.9                   taken
driver for each gate still over +15 ps                   clk_tx -1.5..+17.2
======================================================== ======================= ============================ ============================

An ICGx1 and the tap after it took 64 to 83 ps at SS, of which the gate 34 to 53 ps, against about 20 ps for the tap alone in 1.1. Beside four register files and table T3 the tree has only leaf nets within 40 um, so no nearby net was early enough for the gate. In the last trial 13 gates got a buffer of their own, most of them beside the driver of a level-one net. The estimate for those took the buffer at 15 ps and 0.25 ps per um of wire, and came out up to 26 ps early against the arrivals that followed, which all lie within the register spread.

After the tree and hold repair
------------------------------

From the reports of 6_1_cts and 6_2_cts_shift, against the same stages of r11:

============================================== ========================= ========================
Figure at SS, placement parasitics             r11 (1.1)                 r15 (1.2)
============================================== ========================= ========================
clk_core mean, register skew, macros from mean 232.1, 50.6, -15.5..+21.6 241.3, 56.2, -5.3..+27.9
clk_tx mean, register skew, macros from mean   230.1, 49.0, -16.5..+36.7 224.6, 54.9, -1.5..+17.2
Skew with macros, clk_core / clk_tx            50.6 / 69.1               56.2 / 54.9
Setup func, clk_core / clk_tx                  +179.4 / +314.4           +132.8 / +340.6
Hold at FF after both repairs, worst group     +1.7                      +4.3
Hold cells after both repairs                  2,288 (166.8 um2)         2,528 (184.3 um2)
Standard cells                                 45,737, 7,168.6 um2       45,705, 7,191.3 um2
============================================== ========================= ========================

The measure costs 240 hold cells more at this stage. At r14's mean of 0.25 uW per hold cell that is 0.06 mW against the predicted 15.1 mW. The shift repair added no cell in either run. The clk_core setup slack fell by 47 ps, and the register mean of clk_core moved 9 ps later, mostly from the buffers on its level-one nets. Both are judged again on the routed and extracted database below.
