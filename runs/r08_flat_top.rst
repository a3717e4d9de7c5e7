r08: flat timing of two instances
=================================

The processor places two instances of garmisch_frm, so we timed a top that holds both, u_line0 and u_line1, on release 1.0's database (r07's build) and compared it with the block alone and with the Liberty views. The check is `make flat-timing` of commit 57847e3, and the views were rebuilt with the fix of commit 5a49696. Every figure below comes from OpenSTA 3.1.0 on r07's final netlist, hand-off SPEF and hand-off SDC, one session per corner and mode at 2 threads.

The top
-------

Each instance takes the final netlist and the hand-off SPEF with `read_spef -path u_lineN`. Every block port has a top port of its own (u_line0's map_data on line0_map_data, and so on), so the two instances share nothing and the neighbours stay outside. The hand-off SDC of the mode is read once per instance with ports, pins and clocks renamed, so each instance has its own four clocks and the case analysis on test_mode and scan_en of the block's constraints. The budgets keep the block's reference registers (staging[1074] for clk_core and so on) inside each instance, so they count from the mean clock arrival at that instance's registers as in the block.

Each of the eight clock pins is driven by a BUFx12f_ASAP7_75t_SL, and each top clock port by a like buffer as its driving cell. The block's own trees end in BUFx12f_SL leaves and each clock pin feeds a BUFx12f_SL pin buffer, so a top tree built with the same settings would reach the pin from such a leaf. The BUFx24_SL is the root of a tree, far from the pin. Data inputs keep the BUFx2 of the constraints and outputs the 4 fF.

Port nets
---------

The first run read flat up to 10.9 ps worse than the block on scan_in hold at SS. The worst path showed the cause, at TT::

    alone   3.78  18.89   8.49  174.42 v scan_in[4] (in)
    flat    0.97   8.14   1.94  171.21 v line0_scan_in[4] (in)

OpenSTA takes a net's parasitics from the top net of a net that crosses the instance boundary, so the port nets of the SPEF read with -path lost their wires (4,354 drivers partially annotated). The inputs arrived early, and the outputs, which lost the same wire, came out up to 10.2 ps better on pt_out_data setup at SS. The check now writes each port net again into a top SPEF under its top net, and no driver is left partially annotated. Flat and alone then agree to 0.7 ps on scan_in[4] and to 0.00 ps on pt_out_data[249].

Results, func
-------------

Internal paths run between the block's own registers and macros. u_line0 and u_line1 gave the same figure to 0.01 ps everywhere, so the port tables give one flat figure. Slacks are in ps.

====== =========== =========== =========== ========== ========== ==========
Corner Setup line0 Setup line1 Setup alone Hold line0 Hold line1 Hold alone
====== =========== =========== =========== ========== ========== ==========
SS     141.77      141.77      141.77      21.78      21.78      21.78
TT     377.03      377.03      377.03      9.35       9.35       9.35
FF     431.07      431.07      430.90      1.00       1.00       1.00
====== =========== =========== =========== ========== ========== ==========

Worst port setup slack per group, flat / alone / r07's views / fixed views:

====== ================================= ===================================== ================================= ================================= =================================
Corner map\_                             apb\_                                 tx\_                              pt\_                              scan\_
====== ================================= ===================================== ================================= ================================= =================================
SS     198.59 / 198.54 / 201.14 / 201.14 1357.53 / 1357.53 / 1361.05 / 1361.05 342.91 / 342.91 / 345.28 / 345.28 254.38 / 254.38 / 257.20 / 257.20 210.30 / 210.30 / 212.54 / 212.54
TT     286.65 / 286.63 / 288.51 / 288.51 1548.57 / 1548.57 / 1551.14 / 1551.14 402.30 / 402.30 / 403.94 / 403.94 344.01 / 344.01 / 346.12 / 346.12 303.21 / 303.21 / 304.77 / 304.77
FF     337.44 / 337.43 / 338.90 / 338.90 1659.39 / 1659.39 / 1661.37 / 1661.37 435.62 / 435.62 / 436.89 / 436.89 393.03 / 393.03 / 394.71 / 394.71 355.29 / 355.29 / 356.46 / 356.46
====== ================================= ===================================== ================================= ================================= =================================

Worst port hold slack per group, flat / alone / r07's views / fixed views:

====== ============================= ============================== ============================= ============================= =============================
Corner map\_                         apb\_                          tx\_                          pt\_                          scan\_
====== ============================= ============================== ============================= ============================= =============================
SS     71.36 / 69.93 / 85.88 / 70.59 33.69 / 32.28 / -8.07 / 33.58  57.78 / 57.78 / 56.02 / 56.02 15.61 / 14.22 / 24.11 / 15.51 25.90 / 24.51 / 39.15 / 23.90
TT     39.16 / 38.51 / 51.32 / 37.87 20.12 / 19.47 / -24.11 / 20.04 27.47 / 27.47 / 26.31 / 26.31 12.11 / 11.50 / 18.88 / 12.03 18.25 / 17.62 / 28.01 / 16.13
FF     7.97 / 7.78 / 18.88 / 7.20    8.18 / 7.99 / -35.97 / 8.19    9.51 / 9.51 / 8.71 / 8.71     6.34 / 6.16 / 12.28 / 6.34    10.09 / 9.91 / 19.17 / 9.03
====== ============================= ============================== ============================= ============================= =============================

Results, shift
--------------

The views hold the functional mode only, so shift is timed flat and alone.

====== =========== =========== =========== ========== ========== ==========
Corner Setup line0 Setup line1 Setup alone Hold line0 Hold line1 Hold alone
====== =========== =========== =========== ========== ========== ==========
SS     732.25      732.25      732.25      21.78      21.78      21.78
TT     815.93      815.93      815.93      9.35       9.35       9.35
FF     859.43      859.43      859.43      1.00       1.00       1.00
====== =========== =========== =========== ========== ========== ==========

Worst port setup slack per group in shift, flat / alone:

====== =============== ================= ================= ================= ================= ================
Corner Setup map\_     Setup apb\_       Setup tx\_        Setup pt\_        Setup scan\_      Hold, all groups
====== =============== ================= ================= ================= ================= ================
SS     224.41 / 224.41 1357.53 / 1357.53 9127.91 / 9127.91 9254.38 / 9254.38 2360.97 / 2362.97 as in func
TT     307.57 / 307.57 1548.57 / 1548.57 9187.30 / 9187.30 9344.01 / 9344.01 3362.47 / 3365.42 as in func
FF     356.25 / 356.25 1659.39 / 1659.39 9220.62 / 9220.62 9393.03 / 9393.03 3913.53 / 3917.28 as in func
====== =============== ================= ================= ================= ================= ================

Flat against alone
------------------

Internal hold is the same in the flat top as alone. The worst path at FF, a scan step in clk_core, shows why::

    flat    ^ u_line0_clk_core_driver/Y                      8.67
            ^ u_line0/staging[3111]$_DFF_P_/CLK            147.31
            ^ u_line0/staging[3479]$_DFF_P_/CLK            183.37
              clock reconvergence pessimism                -19.78
                                                             1.00   slack (MET)
    alone   ^ clk_core (in)                                  4.05
            ^ staging[3111]$_DFF_P_/CLK                    143.38
            ^ staging[3479]$_DFF_P_/CLK                    179.62
              clock reconvergence pessimism                -19.96
                                                             1.00   slack (MET)

The driver adds 3.9 ps to the launch clock and 3.75 ps to the capture clock, and the slew at the pin buffer falls from 10.9 ps to 5.1 ps. CRPR removes the derate spread of the shared part, which now includes the driver, and gives 0.18 ps less. The slack stays at +1.003 ps.

The input groups' hold reads 0.2 ps (FF) to 1.4 ps (SS) better flat. A budget counts from the reference register, which takes no CRPR with the capture register, and the block's BUFx2 on the clock pin spreads early and late arrival more than the BUFx12f leaf does.

The one figure that reads worse flat is scan_en setup in shift, by 2.0 ps at SS, 3.0 ps at TT and 3.8 ps at FF. The path ends at an internal pin under `set_max_delay 10000 -from scan_en`, whose bound has no capture clock, so the whole of the driver's insertion against the BUFx2's counts there. It is the top's own insertion and not a fault of the block.

Views
-----

r07's views gave the flat top more than the model check's 2 ps in every group at func:

- The inputs read up to 19.4 ps optimistic on hold and 27.1 ps on setup at SS. write_timing_model leaves out set_timing_derate (the model is the same byte for byte with and without), and no tool derates a setup or hold constraint, so the block's derate share of its internal data and clock paths was missing from the input checks. A top derates only the delay arcs.
- apb_pready, apb_pslverr and apb_prdata read up to 152 ps pessimistic on hold, with negative slack in the top (-36.0 ps at FF). The min view moved every arc of a pin to the pin's earliest arrival, which for these pins comes from a combinational arc from an input at time zero, and so pulled the clock arc down as well.

Commit 5a49696 fixes both in flow/views.tcl and flow/views_min.tcl. The model from write_timing_model now goes to the objects folder, and a second session adds each input's derate share (up to 32.0 ps at SS, 22.4 ps at TT and 17.3 ps at FF) to its setup and hold constraints and gives each output arc of the min view its own earliest arrival. The model check applies the block's derates on both sides. On r07's views it now fails (largest difference 31.99 ps, setup at apb_pstrb[0], SS), and on the new views it passes with 1.25 ps at SS, 1.19 ps at TT and 1.08 ps at FF. The check on a setup view read as the hold view still fails as it must.

After the fix the group figures of the views follow the flat top within 0.1 ps on apb\_ hold, but differences of 2.2 to 3.5 ps remain on setup at SS (1.2 to 2.0 ps at FF) and up to 2.1 ps on scan\_ hold at TT. The views were written with an ideal edge at every pin, and write_timing_model gives scalar constraints and delay tables indexed by load alone, so the slew of the top's drivers at the pins cannot enter. With 6 ps on the clock pins and 15 ps on the data pins in the model check, the routed block moved by up to 5.86 ps at SS while the views stayed. We have not fixed this, because it needs the pin slews that the views are written for to be agreed with the top.

Checks
------

Each corner and mode took 1.8 to 2.3 minutes at 2 threads, most of it in the flat top's session, and the whole target took 12 minutes. It passed on r07's views and on the new ones. `make test-flat-timing` took 3 minutes and failed as it must on both bad inputs::

    FAIL u_line1 has no parasitics on 45709 of 46028 cells, its SPEF was not read
    FAIL internal hold slack of u_line1 is -24.392 ps

The second input derates the clock leaves of u_line1 late by 2.0.

Not run
-------

- No wire of the top was extracted, so coupling to the top's routes over or beside the block is not covered.
- The reference registers were not chosen again in the top. The budgets count from the registers of the hand-off SDC, which the views stage chose at SS.
- Shift mode was not timed on the views, which are written for func only.
- The rebuilt views were written into a build folder of this run from r07's database. The views of r07's hand-off folder are unchanged, and `make views` and sign-off were not run with the fix.
- An MY instance was not timed.
