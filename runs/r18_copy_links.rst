r18: copy links and the Gray pointer bound, laid out again
==========================================================

Design-review findings F1 and F2 changed the RTL and the constraints of release 1.2 (commit 8e56c01). The copy links of the register file no longer load a request that their destination saw in reset, and clk_core to clk_tx is bounded at 1,000 ps in both modes. The change adds two flops and a few gates, all in frm_apb_regs, and tightens a bound that had several hundred ps of slack, so we laid the block out again from synthesis rather than by an ECO. No ECO script or metal change was written for it.

Before the layout, the bench with its new parts core_control and map_apply_reset passed 12 of 12 runs at both depths, xcheck passed, and ``make test-copy-reset-bench`` failed on links that reload, as it must. ``signoff run --only lock,design,bench,mutants,coverage`` caught 27 of 30 mutants and 18 of 20 in control logic, with the survivors of 1.2 under new numbers (4, 26, 29, 97, 102). ``make equiv-rtl-1-1`` proved the RTL equal to 1.1's on 12,840 points, with the destination registers of the two copy links left out (71 gold and 74 gate register bits). Without that exclusion it failed on exactly those next states and the three new stale_q flops.

The run
-------

A clean clone of commit 8e56c01 with an empty build folder ran ``make views THREADS=8`` in 2 hours 59 minutes, beside the release run of 1.2 (r17) in a folder of its own. Once the bench, the checks and the documents had landed, the clone was brought to commit 0ec9a6b, which changed no input of a flow stage, and ``make signoff THREADS=8`` found every stage up to date and ran the sign-off run and the project's checks on that database. ``signoff run --release`` followed on the same checkout with its own output folder.

Global routing ended without overflow and detailed routing with 0 violations. The tree's hold repair inserted 2,475 cells, the shift repair 8 and the ECO's func pass 29. The func ECO route stopped twice on DRT-1231 (a pin without access point on the SI pins of two register-file data flops, which the ECO had not touched), and its third attempt, with 400 nets cleared around such pins, routed clean. The retry in flow/eco_route.sh did its job here. The cause is still unproven.

::

    PASS  slack        42 of 42 items passed, 1148 s
    PASS  power        6 of 6 items passed, 1528 s
    PASS  goals        28 of 28 items passed, 0 s
    figures: bench_frame_cycles=1162 synth_cells=40508 die_area_um2=23557 core_area_um2=22241 cell_area_um2=7011.7 wire_length_um=5.3627e+05 power_mw=100.26 period_ns=1 setup_slack_ns=0.15027 hold_slack_ns=0.001109 timed_endpoints=45553 exceptions=22 excepted_endpoints=5008 max_delays_ns=12.215
    SIGNOFF PASS garmisch_frm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` then ran the project's checks (clock trees, shift clocks with 10,322 chain members clocked, hold-fix area 2.70%, SLVT 1.32%, utilization 54.26% routed, 8 of 8 chains flushed), the floorplan check, ``make flat-timing`` at every corner and mode, xcheck, the 12 bench runs at depth 1, ``make equiv-rtl-1-1`` (EQUIV PASS, 12,840 points), ``make test-equiv-rtl`` and ``make report-crossings``, and ended with status 0 after 1 hour 12 minutes. In the flat top of two instances the internal hold was +22.33, +9.79 and +1.10 ps at SS, TT and FF, within 0.01 ps of the block alone, and the views read within 1.38, 1.33 and 1.21 ps of the routed block.

``signoff run --release`` on the same checkout and database, with its own output folder and the lock beside the clone, took 36 minutes at 6 jobs beside the project's checks and gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        28 of 28 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS garmisch_frm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This makes the database release 1.3. runs/signoff.csv as this run's sign-off wrote it is the file committed with this record.

The Gray pointer bound
----------------------

``make report-crossings`` on the final database with the hand-off SPEF, at SS. The run's own report listed only 30 of the 32 pointer bits, because the script asked for 30 paths a group. The script was set to 32 and run again on the same database, which gave the same worst paths and all 32 bits met in both modes::

    clk_core to clk_tx: u_lane_map.selected[379]$_SDFF_PN0_/SI   984.1  215.5  768.6 (MET)
    clk_tx to clk_core: staging[1467]$_DFF_P_/SI                 985.4  235.7  749.7 (MET)
    clk_apb to clk_tx:  tx_lane_map[40]$_SDFF_PP0_/D            1171.8  261.7  910.1 (MET)
    Gray write pointers, every bit to clk_tx
    u_lane_buffer.u_sync_to_tx.stage_q[33]$_DFF_P_/D             967.3  131.9  835.4 (MET)
    ...
    u_lane_buffer.u_sync_to_tx.stage_q[23]$_DFF_P_/D             975.5   96.0  879.5 (MET)

    Startpoint: u_lane_buffer.u_sync_to_tx.d[33]$_SDFFE_PP0P_ (clk_core)
    Endpoint: u_lane_buffer.u_sync_to_tx.stage_q[33]$_DFF_P_ (clk_tx)
                         82.6   82.6 v u_lane_buffer.u_sync_to_tx.d[33]$_SDFFE_PP0P_/QN
                         48.1  130.6 ^ _36548_/Y (INVx1_ASAP7_75t_R)
                          1.3  131.9 ^ u_lane_buffer.u_sync_to_tx.stage_q[33]$_DFF_P_/D
                1000.0 1000.0   max_delay
                 -32.7  967.3   library setup time
                        835.4   slack (MET)

The worst pointer bit arrives 131.9 ps after its clk_core edge, so at most one step of a pointer is ever in flight, with 835 ps to spare. Shift mode gives the same paths. On release 1.2's database (r17) the same report with the new bound gives +861.4 ps on the worst pointer bit.

Before and after
----------------

Figures at SS unless named, from the sign-off runs of r17 (release 1.2, the same database as r15) and r18, and from the project's checks.

============================================ =========================== ===========================
Figure                                       r17 (1.2)                   r18
============================================ =========================== ===========================
power on the workload, TT                    99.99 mW                    100.26 mW
setup func / shift                           +148.1 / +179.4 ps          +150.3 / +244.6 ps
hold SS / TT / FF                            +10.9 / +9.1 / +1.05 ps     +13.6 / +9.3 / +1.11 ps
worst hold path at FF                        u_oh_table.merge_q[41] to   g_ram[2] wdata[24] to its
                                             table T3                    register-file pin
skew core / tx / pt / apb                    64.0 / 54.6 / 27.8 / 11.8   58.8 / 44.9 / 28.9 / 12.8
insertion core / tx / pt / apb               289.4 / 254.3 / 156.4 /     273.4 / 251.9 / 153.0 /
                                             182.3                       184.6
mean port-register arrival against r11       +9.8 / -3.8 / -0.3 / +1.1   +1.1 / -1.1 / -4.0 / +1.6
clock pin slew, TT                           38.6 ps                     50.2 ps
hold-fix cells                               2,621, 2.65%                2,600, 2.70%
SLVT                                         1.32%                       1.32%
static IR drop, VSS                          1.13%                       1.14%
standard cells, area                         45,862, 7,207.9 um2         45,394, 7,011.7 um2
synthesized cells                            40,528                      40,508
views against the routed block, SS/TT/FF     1.84 / 1.69 / 1.50 ps       1.38 / 1.33 / 1.21 ps
DRC, LVS                                     clean (51 of 252 windows)   clean (51 of 252 windows)
============================================ =========================== ===========================

The two new flops cannot explain the 468 fewer cells and 196 um2 less area. Placement and the tree came out differently from the same scripts, and the tree's hold repair needed 53 cells fewer. The clk_core mean arrival, 9.8 ps after 1.1's in r15 and 0.2 ps inside its goal, is now 1.1 ps after it, and clk_pt moved most, 4.0 ps earlier at SS. The clock pin slew at TT rose from 38.6 to 50.2 ps, against 60. We did not trace that rise to a net.

Sign-off's gate simulation ran the 12 bench runs, the new parts included, on the synthesized and the final netlists from four initial states each. The bound of 1,000 ps is met with room, so nothing in the placement holds the pointer paths short, and a later layout is held to the bound only by sign-off's setup check.
