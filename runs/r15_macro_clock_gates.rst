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

Routed and signed off
---------------------

``make signoff THREADS=8``, started at commit 6674fee with the sign-off goals of commit 9329140 in place by the time of its sign-off run, went on from the tree to the routed, extracted and filled database, the views and the sign-off run. Global route overflowed nowhere, detailed routing ended with 0 violations, and the three hold passes of the ECO added 40, 1 and 0 cells. Every ECO route passed on its first attempt, and DRT-1231, which stopped the ECO routes of r05 to r07 and r11 on pins of untouched flops, did not occur. The retry in flow/eco_route.sh therefore stays as it is, with its cause still unproven.

The sign-off run met every check and all 28 other goals, and failed only on the pending row of the power goal, which had nothing left under it::

    PASS  power        6 of 6 items passed, 1064 s
    PASS  slack        42 of 42 items passed, 1076 s
    FAIL  goals        28 of 29 items passed, 0 s
            fail pending/power_mw: nothing fails under the pending row garmisch_frm:goals:power_mw: remove the row
    figures: ... power_mw=99.991 ... setup_slack_ns=0.14807 hold_slack_ns=0.001051 ...
    SIGNOFF FAIL garmisch_frm (not signed off): 27 passed; failed: goals

The row is removed, and run r16 repeats the sign-off on the same database. The project's checks, ``make flat-timing``, xcheck, the bench at depth 1 and both RTL equivalence targets passed.

========================================== ============================= =============================
Figure (sign-off and project checks)       r11 (1.1)                     r15 (1.2)
========================================== ============================= =============================
power_mw at TT, workload                   115.47                        99.99
power at FF, same activity                 124.76                        109.13
setup func / shift at SS (ps)              +124.7 / +224.4               +148.1 / +179.4
hold at SS / TT / FF (ps)                  +14.3 / +9.4 / +1.1           +10.9 / +9.1 / +1.05
skew at SS (ps), core / tx / pt / apb      68.2 / 62.4 / 27.7 / 12.9     64.0 / 54.6 / 27.8 / 11.8
insertion at SS (ps), core / tx / pt / apb 276.1 / 267.5 / 156.9 / 182.7 289.4 / 254.3 / 156.4 / 182.3
mean port-register arrival at SS (ps)      234.3 / 232.5 / 138.0 / 169.5 244.1 / 228.7 / 137.6 / 170.6
clock pin slew at TT (ps)                  48.0                          38.6
hold-fix cells                             2,501, 2.53%                  2,621, 2.65%
SLVT share                                 1.26%                         1.32%
static IR drop, VSS / VDD                  1.23% / 0.92%                 1.13% / 0.85%
placed standard cells, area                46,019, 7,193.6 um2           45,862, 7,207.9 um2
flat top internal hold SS / TT / FF (ps)   +21.8 / +9.4 / +1.1           +20.3 / +9.8 / +1.07
========================================== ============================= =============================

The views read within 1.84, 1.69 and 1.50 ps of the routed block at SS, TT and FF (1.25, 1.19 and 1.08 ps in r11), all on setup at pt_out_data[251], against the model check's 2 ps. The mean clk_core arrival at the port registers moved 9.8 ps later at SS, 7.2 at TT and 5.8 at FF, inside the goal's 10 ps but by only 0.2 ps at SS. The clock buffers that feed the far macro gates hang on clk_core's level-one nets and slow the registers below them, as the tree stage's comment on taps warns. The other clocks moved by 3.8 ps or less. By the power breakdown of this database (``make power-breakdown`` on the activity and parasitics of the sign-off run), the macro clock pins fell from 49.99 to 34.86 mW, as r14 predicted to the microwatt. Combinational power fell by 0.42 mW and the hold-fix cells by 0.04 mW, while the 38 clock gates rose from 0.007 to 0.054 mW. The 20 new gates take 0.05 mW, against 15.1 mW saved.

Two processes in one build folder
---------------------------------

A ``make final`` started on an earlier version of the tree stage (the SLVT gates without the far buffers) printed ``Error: cts.tcl, 370 invalid command name "_tns"`` in its log and was taken for stopped. It had in fact gone on, and it ran the rest of the flow in the same build folder while ``make signoff`` ran on the committed tree stage, from 21:53 to 00:06, both at 8 threads. Every stage writes its output and then its key, a hash of its inputs' content and command, so each file on disk comes from one whole stage of one of the two. The final database holds the 13 far clock buffers, which only the committed tree stage makes, so every stage from the tree on descends from it. After the run the keys of all 20 stages were computed again from the files on disk, and 19 matched. The key of eco_final_route had been written by the other process. That stage ran again in 5 s and wrote a database equal to the one on disk, so fill, final and gds stayed up to date (``make final``, every other stage up to date). The database is thus the committed flow's, but it was not built in one process from an empty folder. The release run owes that. The stray message did not come back in later runs of the tree stage, and its cause was not found.
