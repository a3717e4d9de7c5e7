r14: where the power of release 1.1 goes
========================================

Sign-off gives release 1.1 115.469 mW on the workload at TT (run r11): 83.469 mW from Liberty and 32 mW of fixed power that the locked limits add for the macros. We split that figure by kind of cell, by clock domain and by net, with a measurement of our own, scripts/power_breakdown.tcl, run by `make power-breakdown`. Every figure below comes from this run, r14, on r11's database (7_eco.odb of release 1.1) with the parasitics that sign-off extracted and the activity that it annotated in r11, unless another run is named. The script is not sign-off's power check and reads none of its scripts. It uses the same OpenSTA commands.

How we measured
---------------

The session reads the kit's standard cells of LVT, RVT and SLVT at one corner, as the flow reads a corner, and the macros' typical views, which stand in at every corner. It reads the database and the SPEF, takes the port drivers and loads of the functional SDC and nothing else from it, and sets the annotated activity on every pin: all 168,982 activity lines were read and each names a pin or port of the design. OpenSTA gives each instance its internal, switching and leakage power, and the fixed power of each macro is added by name from the limits' [power] table. The Liberty total, 83.469390 mW, agrees with the sum of sign-off's instance table of r11, 83.469391 mW. Sign-off's power_mw is 115.469 mW, and ours is 115.469390 mW.

The macro views needed one change. Sign-off reads run-time copies of the two macro views in which the clock-to-output arcs of the read data are combinational instead of rising_edge. Their power tables are the kit's, but the power is not the same: OpenSTA carries annotated activity only along arcs that it propagates through, and it does not propagate along a rising_edge arc of a cell that has no register of its own. With the kit's views unchanged, 10,692 pins keep no activity, the macros' read data outputs and every pin that only they reach, and the Liberty total comes to 81.043 mW, 2.9% low. The script therefore writes its own copies of the two views with those arcs combinational, for power only, and fails when any connected pin does not carry its annotated activity. The SS session times the kit's views unchanged.

The groups:

- Clock network: the buffers, inverters and clock gates reached from the four clock ports (577 tree buffers, 18 ICGx1 gates, no inverters), and the clock wires, that is the switching power of the 599 nets of signal type CLOCK. Every one of them is reached from a port, and no other net is.
- Register clock pins: the internal power of the flops and latches with every pin but the clock pin at zero toggles, each pin's duty kept so that the Liberty's when conditions weigh as before. The rest of the registers' internal and switching power is "register data and internal". The macros' clock pins are taken the same way, one clock pin at a time.
- Hold-fix cells: the cells named hold*, as the project's hold-fix check takes them: 2,480 HB2xp67, 10 HB1xp67 and 11 BUFx2 from repair_timing -hold. Three HB1xp67 cells named wire* come from the design repair's wire buffering and count as combinational.
- Combinational logic: every other standard cell, buffers of the placement and slew repairs and tie cells included.
- Leakage is a group of its own, by the threshold voltage in the cell name, with the macros' leakage under the macros.

Commands
--------

Tables 1 to 5 and the FF total come from one make run at 8 threads, which runs three sessions in turn, breakdown at TT and FF and downsizing at SS. It took 10 minutes 12 seconds (263 s at TT, 229 s at FF, 116 s at SS). R11 is the build folder of run r11 and SCRATCH a folder outside the checkout, which BUILD points at so that the unpacked Liberty does not land in the build folder of the run in progress::

    make power-breakdown BUILD=$SCRATCH/build \
        POWER_DB=$R11/garmisch_frm/7_eco.odb \
        POWER_SPEF=$R11/signoff/garmisch_frm-eco/parasitics/TT.spef \
        POWER_ACTIVITY=$R11/signoff/garmisch_frm-eco/activity/activity.tcl \
        POWER_DIR=$SCRATCH/r11 POWER_SIGNOFF_MW=115.469

The make run exported LIB_DIR=$SCRATCH/build/asap7/lib and ran this session three times, with POWER_STEP and POWER_CORNER set to breakdown and TT, breakdown and FF, and downsizing and SS, and POWER_SIGNOFF_MW=115.469 at TT only. Its logs are breakdown_TT.log, breakdown_FF.log and downsizing_SS.log in POWER_DIR::

    env POWER_STEP=breakdown POWER_CORNER=TT \
        POWER_DB=$R11/garmisch_frm/7_eco.odb \
        POWER_SPEF=$R11/signoff/garmisch_frm-eco/parasitics/TT.spef \
        POWER_ACTIVITY=$R11/signoff/garmisch_frm-eco/activity/activity.tcl \
        POWER_SDC=constraints/garmisch_frm_func.sdc POWER_LIMITS=signoff/garmisch_frm.limits.toml \
        POWER_OUT=$SCRATCH/r11 POWER_TABLE=$SCRATCH/r11/instances_TT.tsv \
        POWER_SLACK_PS=100 POWER_HOLD_PATTERN='hold*' POWER_SIGNOFF_MW=115.469 \
        POWER_MACRO_ENABLES='fakeram_256x64:clk:ce_in fakeregfile_128x64:wclk:wen_in fakeregfile_128x64:rclk:ren_in' \
        timeout 3600 openroad -no_init -no_splash -exit -threads 8 scripts/power_breakdown.tcl

The 81.043 mW with the kit's macro views came from the TT session run by hand with POWER_KEEP_MACRO_ARCS=1, which failed as it must, with exit status 1::

    env POWER_STEP=breakdown POWER_CORNER=TT \
        POWER_DB=$R11/garmisch_frm/7_eco.odb \
        POWER_SPEF=$R11/signoff/garmisch_frm-eco/parasitics/TT.spef \
        POWER_ACTIVITY=$R11/signoff/garmisch_frm-eco/activity/activity.tcl \
        POWER_SDC=constraints/garmisch_frm_func.sdc POWER_LIMITS=signoff/garmisch_frm.limits.toml \
        POWER_OUT=$SCRATCH/cases/kit_views POWER_KEEP_MACRO_ARCS=1 \
        LIB_DIR=$SCRATCH/build/asap7/lib \
        openroad -no_init -no_splash -exit -threads 8 scripts/power_breakdown.tcl

    total TT with 10692 pins off their annotation: 81.043 mW
    FAIL 10692 pins do not carry the activity of $R11/signoff/garmisch_frm-eco/activity/activity.tcl: place4082/A place4082/Y place4081/A place4081/Y place4080/A
    POWER BREAKDOWN FAIL

Power by kind
-------------

Table 1, at TT with its share of the total, and at FF with the same activity and SPEF (breakdown_TT.log and breakdown_FF.log).

============================================== ========= ======= =========
Group                                          TT (mW)   Share   FF (mW)
============================================== ========= ======= =========
Clock network                                  5.367     4.6%    7.361
- tree buffers (577)                           2.629     2.3%    3.832
- clock gates (18)                             0.007     0.0%    0.009
- clock wires (599 CLOCK nets)                 2.731     2.4%    3.521
Register clock pins (10,314 flops, 18 latches) 6.422     5.6%    8.336
Register data and internal                     6.549     5.7%    8.592
Combinational logic (32,591 cells)             11.346    9.8%    14.514
Hold-fix cells (2,501)                         0.623     0.5%    0.790
Macros, Liberty (12)                           53.089    46.0%   53.121
- clock pins                                   49.992    43.3%   49.992
- other pins                                   1.550     1.3%    1.582
- leakage                                      1.547     1.3%    1.547
Leakage of standard cells                      0.074     0.1%    0.043
- LVT                                          0.033     0.0%    0.018
- RVT                                          0.003     0.0%    0.002
- SLVT                                         0.038     0.0%    0.023
Liberty total                                  83.469    72.3%   92.757
Fixed power, fakeregfile_128x64, 8 x 2.5 mW    20.000    17.3%   20.000
Fixed power, fakeram_256x64, 4 x 3.0 mW        12.000    10.4%   12.000
Total                                          115.469   100.0%  124.757
Sign-off power_mw (r11)                        115.469           \-
============================================== ========= ======= =========

The macros draw 85.1 mW of the 115.5 mW, 49.99 mW of it at their clock pins and 32 mW as fixed power. The clock pins of the macros and registers and the clock network together take 61.8 mW, 53.5% of the total. The standard cells leak 0.074 mW at TT and 0.043 mW at FF, because the kit's FF view is characterized at 0 C and 0.77 V against 25 C and 0.7 V at TT. The macros' leakage, 1.547 mW, is the same at both corners, since they have a typical view only. At FF the total is 124.757 mW, 9.288 mW more than at TT. Nearly all of it is dynamic power of the standard cells: the macros' other pins add 0.032 mW, and the standard cells leak 0.031 mW less.

Power by clock domain
---------------------

Table 2, at TT in mW (breakdown_TT.log). Registers go by the clock at their clock pin, tree cells, gates and clock wires by the clock they carry, and macro clock pins by the clock at the pin. The macros' other pins go with the clock pin that their setup checks and output arcs relate to them. A combinational or hold-fix cell takes the clocks of the registers, clock gate enables and macro pins that its output reaches; a cell that reaches none takes the clocks of the registers and macro outputs that reach it, and several clocks share a cell evenly. That placed 30,262 combinational cells by what they reach and 2,314 by what reaches them, and the hold-fix cells 2,351 and 150. Fifteen combinational cells reach and are reached by no register, with 0.00002 mW between them. Unassigned are only the macros' leakage and their fixed power.

=========================== ========= ========= ========= ========= ========== =========
Group                       clk_apb   clk_core  clk_pt    clk_tx    unassigned total
=========================== ========= ========= ========= ========= ========== =========
Clock tree cells            0.032     1.675     0.389     0.533     0.000      2.629
Clock gates                 0.000     0.006     0.000     0.001     0.000      0.007
Clock wires                 0.011     1.774     0.420     0.526     0.000      2.731
Register clock pins         0.020     4.096     1.190     1.115     0.000      6.422
Register data and internal  0.001     4.667     1.016     0.865     0.000      6.549
Combinational               0.002     5.877     2.339     3.128     0.000      11.346
Hold-fix cells              0.000     0.581     0.006     0.036     0.000      0.623
Macro clock pins            0.000     32.280    0.000     17.712    0.000      49.992
Macro other pins            0.000     0.007     0.000     1.543     0.000      1.550
Leakage, standard cells     0.007     0.051     0.006     0.011     0.000      0.074
Leakage, macros             0.000     0.000     0.000     0.000     1.547      1.547
Fixed macro power           0.000     0.000     0.000     0.000     32.000     32.000
Total                       0.073     51.014    5.366     25.469    33.547     115.469
=========================== ========= ========= ========= ========= ========== =========

clk_core carries the write clocks of the eight register files and the clocks of the four RAMs (32.280 mW), clk_tx the register files' read clocks (17.712 mW) and the switching of their read data.

Clock gates and holding registers
---------------------------------

Table 3a, the 18 clock gates at TT (breakdown_TT.log): the registers behind each, through buffers and lower gates, the duty and toggle rate of its ENA pin on the workload, its own power and the clock-pin power of its registers. No macro clock pin is behind a gate.

=================================================== ======== ========= ======== ========== ======== ===========
Gate                                                Clock    Registers ENA duty ENA Mt/s   Gate uW  Reg. clock
                                                                                                    pins uW
=================================================== ======== ========= ======== ========== ======== ===========
u_apb_regs.u_active_map_gate.u_icg                  clk_apb  64        0.0010   0.067      0.0      0.0
u_apb_regs.u_core_copy_gate.u_icg                   clk_apb  49        0.1674   33.343     0.1      1.0
u_apb_regs.u_core_link.g_rsp_gated.u_rsp_gate.u_icg clk_core 49        0.0167   33.309     0.4      1.0
u_apb_regs.u_table_rdata_gate.u_icg                 clk_apb  32        0.0710   14.194     0.1      0.3
u_apb_regs.u_tx_copy_gate.u_icg                     clk_apb  16        0.1674   33.343     0.1      0.3
u_apb_regs.u_tx_link.g_req_gated.u_dst_gate.u_icg   clk_tx   64        0.0208   33.343     0.3      1.4
u_apb_regs.u_tx_link.g_req_gated.u_src_gate.u_icg   clk_apb  66        0.1673   33.326     0.1      1.4
u_apb_regs.u_tx_link.g_rsp_gated.u_rsp_gate.u_icg   clk_tx   17        0.0202   33.309     0.3      0.3
u_lane_dist.g_group[0].g_slot[0].u_gate.u_icg       clk_core 513       0.1005   200.993    0.7      58.9
u_lane_dist.g_group[0].g_slot[1].u_gate.u_icg       clk_core 512       0.1005   200.977    0.7      58.9
u_lane_dist.g_group[1].g_slot[0].u_gate.u_icg       clk_core 513       0.1005   200.993    0.7      58.9
u_lane_dist.g_group[1].g_slot[1].u_gate.u_icg       clk_core 512       0.1005   200.960    0.7      58.9
u_lane_dist.g_group[2].g_slot[0].u_gate.u_icg       clk_core 513       0.1005   200.993    0.7      59.0
u_lane_dist.g_group[2].g_slot[1].u_gate.u_icg       clk_core 513       0.1005   200.993    0.7      59.1
u_lane_dist.g_group[3].g_slot[0].u_gate.u_icg       clk_core 512       0.1005   200.993    0.7      58.9
u_lane_dist.g_group[3].g_slot[1].u_gate.u_icg       clk_core 513       0.1005   200.993    0.7      58.9
u_oh_table.u_entries_gate.u_icg                     clk_core 256       0.0240   2.812      0.4      7.0
u_oh_table.u_host_gate.u_icg                        clk_core 96        0.0071   14.194     0.4      0.8
=================================================== ======== ========= ======== ========== ======== ===========

The gates hold 4,810 registers (4,802 flops and 8 lockup latches), whose clock pins draw 0.49 mW. The other 5,522 registers are clocked at every edge and draw 5.94 mW at their clock pins.

Table 3b, the flops outside every clock gate that hold their value by a feedback multiplexer, by RTL unit at TT (breakdown_TT.log). The structural test: the flop's own output reaches its D pin through at most three cells other than buffers and inverters, none of them XOR, XNOR, MAJ, FA or HA. It misses an enable folded into deeper logic, counts a state register whose next state depends on its own state without arithmetic, and leaves out accumulators and counters without an enable. Yosys names the registers that had an enable in the RTL ($_DFFE_, $_SDFFE_ and the like). Of the 596 flops outside the gates that carry such a name, 586 pass the test, and the column "named" counts them. The 10 named flops that fail it are drain_slot[0..3] of the top level, the two req_q of u_apb_regs, lane_phase[0] and mfas[0] of u_frame_counter and read_pointer[0] and [7] of u_lane_buffer, for which the test finds no path of at most three cells without XOR. The 41 flops found by the test without such a name carry Yosys's name of a register with a synchronous reset and no enable, and their own output reaches D without arithmetic, as in core_link_valid, tx_link_valid, and reading and write_pointer of u_lane_buffer. We did not check them one by one in the RTL. "Changing" is the mean share of clock cycles in which the flop's output changes. A gated flop must still be clocked in those cycles, so the clock-pin power times the share of the other cycles bounds what gating it could save.

================ ===== ===== ============= ========= ===========
Unit             Flops Named Clock pins uW Changing  Saving
                                                     at most uW
================ ===== ===== ============= ========= ===========
(top)            155   155   182.9         3.2%      177.1
u_scrambler      128   128   146.2         40.2%     87.5
u_lane_buffer    79    50    87.3          14.1%     75.0
u_bip8           64    64    73.2          20.1%     58.5
u_apb_regs       167   165   64.8          1.1%      64.4
u_frame_counter  19    19    22.1          10.6%     19.8
u_lane_dist      13    5     15.6          7.4%      14.5
u_oh_table       2     0     2.5           1.4%      2.5
All              627   586   594.6                   499.2
================ ===== ===== ============= ========= ===========

Table 3c, the macros' clock pins against their enables at TT (breakdown_TT.log). The macros' Liberty charges 1.345 pJ at every edge of a clock pin, whatever ce_in, wen_in or ren_in are. "If gated" charges each clock pin only in the share of time its enable is high, which is the share of edges if the enable changes only between edges. The gate's own power is left out.

================== ===== ====== ===== ============= =========== ============ ==========
Master             Clock Enable Count Clock pins mW Enable duty If gated mW  Saving mW
================== ===== ====== ===== ============= =========== ============ ==========
fakeram_256x64     clk   ce_in  4     10.760        0.0276      0.297        10.463
fakeregfile_128x64 wclk  wen_in 8     21.520        0.8039      17.300       4.220
fakeregfile_128x64 rclk  ren_in 8     17.712        0.9749      17.267       0.445
All                                   49.992                    34.863       15.129
================== ===== ====== ===== ============= =========== ============ ==========

Busiest nets
------------

Table 4, the 20 nets with the most switching power at TT (breakdown_TT.log). All of them are clock nets of the trees. A driver with several outputs, such as a macro, would share its switching power among them by capacitance times toggle rate. The switching power of all driven nets is 14.419 mW, of which the 599 clock nets take 2.731 mW.

=============================== ====== ========= ======
Net                             uW     Mtoggle/s fF
=============================== ====== ========= ======
clknet_4_5__leaf_clk_core_regs  25.9   2000.0    52.79
clock_far_30_net7479            19.6   1646.1    48.69
clknet_2_0__leaf_clk_tx_regs    18.6   1646.1    46.15
clock_far_2_net7451             16.8   2000.0    34.37
clknet_4_4__leaf_clk_core_regs  16.4   2000.0    33.41
clknet_4_0__leaf_clk_core_regs  16.2   2000.0    33.03
clknet_4_1__leaf_clk_core_regs  15.9   2000.0    32.52
clknet_4_15__leaf_clk_core_regs 15.3   2000.0    31.30
clock_far_27_net7476            15.0   1646.1    37.25
clknet_2_2_0_clk_pt             14.4   2000.0    29.49
clknet_4_12__leaf_clk_core_regs 14.3   2000.0    29.20
clknet_2_0_0_clk_pt             13.5   2000.0    27.49
clknet_4_14__leaf_clk_core_regs 13.3   2000.0    27.10
clknet_2_1_0_clk_pt             13.2   2000.0    26.88
clock_pin_buffer_clk_tx_net     13.2   1646.1    32.61
clknet_2_3_0_clk_pt             12.9   2000.0    26.33
clknet_4_6__leaf_clk_core_regs  12.7   2000.0    25.99
clknet_leaf_38_clk_core_regs    12.6   2000.0    25.71
macro_clock_tap_2_net           12.4   2000.0    25.39
macro_clock_tap_17_net          12.4   2000.0    25.39
=============================== ====== ========= ======

Cells larger than their slack needs
-----------------------------------

Table 5, from the SS session (downsizing_SS.log): setup slack at SS in func mode with the full functional SDC, propagated clocks and its derates. The session reads the kit's macro views and reproduces r11's worst setup slack, +124.69 ps. A combinational cell (not a tree, register or hold-fix cell) is a candidate when its family, the name without the drive (x1, xp33, x1p5, x12f ...) at the same threshold voltage, has a weaker cell that is not larger and that the back-end may use, and the worst setup slack at its outputs is above 100 ps. The back-end's dont-use list bars the xp and x1p sizes. In ASAP7 a weaker XOR2 or XNOR2 is larger than the x2, so it is no downsizing. The power is the TT power of Table 1. "Own" is the cell's internal and leakage power, which bounds what downsizing saves of the cell itself; the switching power of its output net stays with the load. The rough saving scales the own power by the area given up.

========================================== ===== ========= =========== ======== ======== =========
Cells                                      Count Area um2  Downsized   Power mW Own mW   Rough
                                                           um2                           saving mW
========================================== ===== ========= =========== ======== ======== =========
Buffers and inverters, slack > 100 ps      875   94.68     60.75       0.976    0.130    0.043
Logic gates, slack > 100 ps                0     0.00      0.00        0.000    0.000    0.000
All, slack > 200 ps                        866   93.63     60.10       0.946    0.127    0.042
All, slack > 300 ps                        805   85.82     55.65       0.778    0.103    0.032
All, slack > 400 ps                        639   65.41     43.55       0.519    0.072    0.021
No constrained output in func              822   235.03    59.92       0.001    0.001    0.001
Buffers and inverters, xp sizes allowed    5,850 511.36    302.33      2.907    0.285    0.044
Logic gates, xp sizes allowed              6,094 723.11    504.72      1.656    0.775    0.199
========================================== ===== ========= =========== ======== ======== =========

No oversized cell has a slack at or below 100 ps, since the worst slack is +124.69 ps. The 875 candidates are buffers of the placement and slew repairs: 310 BUFx3, 296 BUFx5, 99 BUFx6f and 20 BUFx4f of LVT and 8 BUFx3 of RVT to BUFx2, and 64 INVx3, 32 INVx2 and 8 INVx4 of RVT to INVx1. The 822 cells without a constrained output in func are the slew buffers of the scan enable and test-mode nets, constant in this mode and timed in shift mode. The last two rows count every cell with a weaker one in the kit, whatever its slack, if the back-end's xp and x1p bar were lifted. The ten candidates with the most power:

========== ================== ======== ======== ======
Instance   Cell               Slack ps Area um2 uW
========== ================== ======== ======== ======
place4745  BUFx6f_ASAP7_75t_L 152.2    0.146    13.1
place5187  BUFx6f_ASAP7_75t_L 523.4    0.146    12.9
place5208  BUFx6f_ASAP7_75t_L 362.9    0.146    12.1
place5216  BUFx6f_ASAP7_75t_L 365.2    0.146    12.0
place5217  BUFx5_ASAP7_75t_L  293.0    0.117    11.9
place5188  BUFx5_ASAP7_75t_L  152.2    0.117    11.8
place4759  BUFx6f_ASAP7_75t_L 251.6    0.146    11.4
place5207  BUFx5_ASAP7_75t_L  362.9    0.117    10.7
place5195  BUFx5_ASAP7_75t_L  360.3    0.117    10.6
place4163  BUFx5_ASAP7_75t_L  458.7    0.117    10.5
========== ================== ======== ======== ======

Each of them would become a BUFx2_ASAP7_75t_L.

What the breakdown predicts
---------------------------

Gating the macros' clock pins by their enables is the only measure here that moves the total by more than a milliwatt. On the workload it would save 15.129 mW of the 49.992 mW at the macros' clock pins: 10.463 mW at the four RAMs, whose ce_in is high 2.76% of the time, 4.220 mW at the register files' write clocks, whose wen_in is high 80.4% of the time, and 0.445 mW at their read clocks, whose ren_in is high 97.5% of the time. The total would come to about 100.3 mW, below release 1.2's goal of 103.9 mW, less the power of the gates and of the tree branches that they need. The figure rests on the macros' fake typical views, which charge a fixed 1.345 pJ per clock edge, and on the fixed power of the limits, which stays at 32 mW whatever the clocks do. A gated design needs a new simulation for its activity. Gating the read clocks alone is hardly worth a gate.

Gating the 627 flops outside the gates that hold by a feedback multiplexer could save at most 0.499 mW of their 0.595 mW at the clock pins, before the gates' own power, and the multiplexers that it would free are not counted. A third of that bound lies in the 155 flops of the top level, whose outputs change in 3.2% of the cycles.

Downsizing saves little. The 875 buffers and inverters with slack to spare draw 0.976 mW, of which 0.130 mW in the cells themselves, and scaling by area gives about 0.04 mW. No logic gate is above the weakest size that the back-end may use. With the xp and x1p sizes allowed, every cell that has a weaker one in the kit draws 1.060 mW in itself (0.285 mW in buffers and inverters, 0.775 mW in logic gates), which bounds the saving, and scaling by area gives about 0.24 mW. Each change would also have to keep the slew limits, hold and the shift-mode timing.

The 2,501 hold-fix cells draw 0.623 mW at TT (0.790 mW at FF) and almost nothing in leakage. Removing all of them would save 0.5% of the total, so a leaner hold repair does not pay for its risk at FF, where the hold slack is +1.1 ps.

Figures that rest on the macros' typical-only fake views are estimates: the macros' Liberty power (53.089 mW at TT, 53.121 mW at FF) with its clock-pin and other-pin parts, the macro rows of Table 2 and so most of clk_core's and clk_tx's totals, all of Table 3c, the macros' share of the FF total, and every total that adds them. The fixed macro power is the limits' figure, not a measurement.

Bad inputs
----------

The script fails rather than print a figure that it cannot compute. With a missing activity file it stopped before reading anything, with exit status 1::

    env POWER_STEP=breakdown POWER_CORNER=TT \
        POWER_DB=$R11/garmisch_frm/7_eco.odb \
        POWER_SPEF=$R11/signoff/garmisch_frm-eco/parasitics/TT.spef \
        POWER_ACTIVITY=$SCRATCH/cases/no_such_activity.tcl \
        POWER_SDC=constraints/garmisch_frm_func.sdc POWER_LIMITS=signoff/garmisch_frm.limits.toml \
        POWER_OUT=$SCRATCH/cases/missing LIB_DIR=$SCRATCH/build/asap7/lib \
        openroad -no_init -no_splash -exit -threads 8 scripts/power_breakdown.tcl

    FAIL POWER_ACTIVITY: no readable file at $SCRATCH/cases/no_such_activity.tcl
    POWER BREAKDOWN FAIL

The same command with POWER_ACTIVITY=$SCRATCH/cases/activity_cut_line.tcl and POWER_OUT=$SCRATCH/cases/cut_line, a copy of the activity file in which the line of u_oh_table.u_table0.u_ram.ce_in lost its duty, failed with exit status 1 as well::

    FAIL $SCRATCH/cases/activity_cut_line.tcl line 164878: activity line not read: set "::so::activity(u_oh_table.u_table0.u_ram.ce_in)" {9.33996e+06}
    POWER BREAKDOWN FAIL

The kit's macro views failed as shown under Commands. `make power-breakdown BUILD=$SCRATCH/build POWER_DB=$R11/garmisch_frm/7_eco.odb`, with the other inputs at their defaults in the scratch build folder, where no sign-off run left parasitics or activity, ran all three sessions. Each failed on the missing SPEF, and make ended with exit status 2::

    FAIL POWER_SPEF: no readable file at $SCRATCH/build/signoff/garmisch_frm/parasitics/TT.spef
    POWER BREAKDOWN FAIL
    POWER BREAKDOWN FAIL: breakdown/TT breakdown/FF downsizing/SS

Not run
-------

- Sign-off was not run. The total was set beside r11's power_mw and the sum of r11's instance table.
- No measure was tried on the design. The savings above are estimates from r11's activity, and a changed design needs its own simulation.
- Power was not computed at SS. The SS session only times. The FF session uses TT's SPEF, which holds the same parasitics as sign-off's FF.spef.
- The downsizing candidates were timed in func mode at SS only, without hold, slew or the shift mode.
- `make power-breakdown` ran with its inputs given on the command line. Its default inputs, those of a mainline `make signoff`, were only shown missing.
- Glitch power is left out, as in sign-off.
