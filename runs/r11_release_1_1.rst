r11: release run for 1.1
========================

Release 1.1 is an ECO on the routed database of release 1.0. A clean clone of commit 6a5a99a with an empty build folder ran `make signoff` once at 8 threads. It ran on another machine of the same kind as r07, after the first release run (r09, at commit eb1a241) was cut off when its machine shut down. It rebuilt 1.0's database with 1.0's unchanged scripts, ran the ECO stages on it, wrote the views of the patched database and judged it with the ECO's configuration. It took 5 hours 15 minutes (wall clock, 518% CPU on average) and ended with exit status 0. r09, on the earlier machine, was in its flat timing 3 hours 6 minutes after its start, so the time varies between machines of this kind.

.. image:: r11_eco.png
   :width: 600

The build folders of r07 and r09 were lost with their machines, so this run's files could not be compared with theirs byte for byte. Every figure that the sign-off run wrote to runs/signoff.csv is the same as r09's, and the three new cells stand at the same places. For later comparison, the MD5 sums of this run's netlists and DEFs::

    02d3910ce8ac154464f48f27d3dce2d6  6_final.v
    b34aa4ac0a0b7272c14f3c19c43fe38d  6_final.def
    8ca7aaaedbf4d9373fa34a39e116ea33  7_eco.v
    a7fcce82ae06c7a61b164ccd713feeb0  7_eco.def

The patch
---------

The lane reset patch changes one line of frm_lane_map, so that the lane reset clears the lane selection as well. The patch-cones stage compared the two netlists at 12,867 endpoints and found the 512 selection registers changed::

    endpoints: 12867 compared, 512 changed, 18 only in the routed netlist
    new-only nets: 9526
    changed endpoints: 512 by one rewired input, 0 by a copied cone
    new cells: 2, rewired pins: 3
    PATCH: 2 cells added, 3 pins rewired, 0 cells removed:
    PATCH: 49 nets routed again

Every changed register is still driven by its 1.0 gate. The new enable, read_valid and not the lane reset, is one NOR2 and its complement one inverter. The rewired inputs are the roots of the three buffer trees that carried read_valid's complement to the 512 gates, so no 1.0 cell lost all its loads and none was removed. Each new cell starts at the centre of the placed cells on its nets and is legalized with every other cell locked. The inverter went to (114.26, 47.79) um, 7.6 um from the read_valid register. The NOR2 went to (78.57, 31.86) um, 46 um away, because the lane reset net that it reads has loads across the east half of the die. The 49 nets of the new cells, of the rewired pins and of the cells beside the new ones were routed again with no violation left, in 12 minutes of detailed routing at 8 threads. The lane reset now reaches the selection registers through the two new gates and the old buffer trees, and that path is the worst setup path of the block at +124.7 ps at SS::

    setup/func/SS | 0.12469 ns (at least 0), u_tx_reset.state_q[1]$_DFF_P_/QN to u_lane_map.selected[472]$_SDFF_PN0_/D

In r07 the worst was +141.8 ps, on clk_core.

The first try of the patch-cones stage, on r07's database before this run, matched nets by their simulated values alone. It took a NAND2 of the read pointer compare for the lane reset, because the two differ only when the compare is true, which no random pattern hit. The result looked right to the script and missed setup on clk_tx by 145.2 ps at SS, through the read pointer logic::

    ^ _57313_/Y (NAND2x1_ASAP7_75t_R)               812.7
    ^ patch_cell_0/Y (NOR2x1_ASAP7_75t_R)           903.7
    ^ u_lane_map.selected[472]$_SDFF_PN0_/D        1514.9
                                                   -145.2   slack (VIOLATED)

Nets are now matched by their values and their support (the set of registers, ports and macro outputs in their cone) together, and the lane reset net of 1.0 was found. On r07's database the patch then passed frozen, equiv and rtl in a trial sign-off run before r09, with the same edits as in this run.

The hold passes of the 1.0 flow then ran again with the same 1 ps margin, since flat timing of two instances (r08) gave the same internal hold as the block alone:

- func: one hold buffer (HB2xp67) on the scan-in of staging[3479], whose slack in the flow's constraints had fallen just under the 1 ps margin. Its four nets were routed again in 12 minutes of detailed routing, with no violation left.
- shift and final: no change, so their routing stages passed the database on.

Frozen
------

The frozen check compared 7_eco with 6_final and kept every item that the configuration names::

    PASS  frozen       6 of 6 items passed

============== ======
Figure         Value
============== ======
cells_added    3
cells_removed  0
cells_resized  0
cells_moved    0
nets_rerouted  51
============== ======

The three cells are the NOR2, the inverter and the hold buffer. No name had to be listed under except.

Verdict
-------

The sign-off run of the ECO's configuration took 36 minutes at 8 jobs (12 minutes in r09 on the earlier machine)::

    PASS  frozen       6 of 6 items passed, 270 s
    PASS  equiv        6 of 6 items passed, 522 s
    PASS  rtl          6 of 6 items passed, 1634 s
    PASS  mutants      2 of 2 items passed, 1741 s
    PASS  clocks       28 of 28 items passed, 2168 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS garmisch_frm-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

runs/signoff.csv as this run wrote it is the file committed with this record.

The project's checks followed and passed, with every figure as in r07 but for one more hold cell (clock trees, hold-fix area 2.53%, SLVT 1.26%, utilization, 8 chains flushed through the routed netlist), then the flat timing of the two-instance top, the four-state check and the 12 bench runs at depth 1 on the patched copy, each of which passed::

    PROJECT CHECKS PASS
    FLOORPLAN CHECK PASS
    FLAT TIMING PASS
    2781 words taken, 0 unknown control outputs seen
    XCHECK PASS
    underflow            BENCH PASS   wall 504 ms

`signoff run --release` on the same checkout and database, with its own output folder, gave::

    PASS  frozen       6 of 6 items passed, 263 s
    PASS  drc          3 of 3 items passed, 2316 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS garmisch_frm-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 41 minutes at 6 jobs, beside the project's checks of `make signoff`. Its record check found every figure of runs/signoff.csv again.

The mutant check drew the same 30 and 20 mutants from the patched RTL as from 1.0's and caught 27 of 30 and 18 of 20 in control logic, with the survivors of 1.0 (4, 26, 27, 96 and 101). Coverage stayed at 99.2% of lines and 98.6% of branches.

Before and after
----------------

Slacks are in ps, from the sign-off runs of r07 and r11 and, for the flat top, from `make flat-timing` in r08 (on r07's database) and in r11. Hold is the same in func and shift. The hold-fix cells come from the project's check-hold-area.

========================================== ================================= ===================
Figure                                     r07 (1.0)                         r11 (1.1)
========================================== ================================= ===================
setup func, SS                             +141.8 (clk_core)                 +124.7 (clk_tx)
setup shift, SS                            +224.4                            +224.4
hold SS / TT / FF, both modes              +14.2 / +9.4 / +1.0               +14.3 / +9.4 / +1.1
hold-fix cells, clk_core                   2,243, 2.27%                      2,244, 2.27%
hold-fix cells, clk_tx                     208, 0.21%                        208, 0.21%
hold-fix cells, clk_pt                     29, 0.03%                         29, 0.03%
hold-fix cells, clk_apb                    20, 0.02%                         20, 0.02%
hold-fix cells, all                        2,500, 2.53%                      2,501, 2.53%
standard cells                             46,016                            46,019
power on the workload, TT                  115.5 mW                          115.5 mW
static IR drop, worst rail                 1.23%                             1.23%
mutants, all and control                   27/30, 17/20                      27/30, 18/20
flat top, internal setup func SS / TT / FF +141.77 / +377.03 / +431.07 (r08) +124.69 / +388.73 / +431.07
flat top, internal hold SS / TT / FF       +21.78 / +9.35 / +1.00 (r08)      +21.78 / +9.35 / +1.12
========================================== ================================= ===================

The control mutants of r07 count 17 of 20 because mutant 105 was caught only after 1.0, by a bench change.

Flat top
--------

`make flat-timing` timed the top with two instances of 7_eco, u_line0 and u_line1, at SS, TT and FF in both modes, in about 3 minutes a corner and mode. Both instances gave the same figures to 0.01 ps. Internal slacks between the block's own registers and macros, in ps, and the largest difference between the views and flat timing over the port groups' worst setup and hold slacks in func:

====== ========== ========= =========== ========== ===================
Corner Setup func Hold func Setup shift Hold shift Views - flat, worst
====== ========== ========= =========== ========== ===================
SS     +124.69    +21.78    +732.25     +21.78     +1.54 (scan\_ hold)
TT     +388.73    +9.35     +815.93     +9.35      +1.66 (scan\_ hold)
FF     +431.07    +1.12     +859.43     +1.12      +1.56 (scan\_ hold)
====== ========== ========= =========== ========== ===================

Internal setup and hold equal the block alone, but for FF setup in func, where the flat top reads 0.17 ps better. Port slacks flat are within 1.44 ps of the block alone, the flat top being the better side, but for scan_en setup in shift, 3.75 ps worse flat at FF, as in r08 (the bound of ``set_max_delay`` from scan_en has no capture clock and counts the top driver's insertion in full). Against r08 on 1.0's database, internal setup in func moved from +141.77 to +124.69 ps at SS, on the new lane reset path, and from +377.03 to +388.73 ps at TT, and internal hold at FF from +1.00 to +1.12 ps. Every views-minus-flat figure is within the model check's 2 ps, the largest +1.66 ps on scan\_ hold at TT, as in r10. The SS func table, in part::

    figure             line0     line1     alone   views 0   views 1 flat-alone views-flat
    internal setup    124.69    124.69    124.69         -         -      +0.00          -
    internal hold      21.78     21.78     21.78         -         -      +0.00          -
    map_ setup        198.77    198.77    198.72    199.27    199.27      +0.05      +0.49
    map_ hold          71.18     71.18     69.74     71.84     71.84      +1.44      +0.66
    pt_ hold           15.64     15.64     14.26     16.25     16.25      +1.38      +0.62
    scan_ hold         25.71     25.71     24.32     27.25     27.25      +1.39      +1.54
    FLAT TOP CHECK SS func PASS

Views
-----

`make views` wrote the views of 7_eco and read every one back, 22 read-backs, all passing. This is the first run of the whole views stage with the input transitions of r10: each view is written at the transitions that a BUFx12f at each clock pin and a BUFx2 at each data pin give on the 1.1 database, 7.37 to 8.15 ps at the clock pins and 7.09 to 45.32 ps at the data pins (median 15.70 ps) at SS, and 4.77 to 5.10 ps and 3.52 to 21.04 ps (median 7.51 ps) at FF, within 0.05 ps of r10's on 1.0's database. The model check of each corner's pair of views against the routed block gave, at SS, TT and FF::

    largest difference 1.25 ps (setup at pt_out_data[246]), tolerance 2.0 ps
    largest difference 1.19 ps (setup at pt_out_data[244]), tolerance 2.0 ps
    largest difference 1.08 ps (setup at pt_out_data[244]), tolerance 2.0 ps

Not run
-------

- DRC ran on the 51 of the die's 252 windows that signoff drew.
- The macros have typical views only, so the timing of macro paths, the power and the IR drop are estimates, and glitch power is left out.
- The flat top extracts no wire of the top, so coupling to top routes over or beside the block is not covered, and an instance in MY orientation was not timed. Shift mode is timed flat and alone only, because the views hold the functional mode.
- The views were timed against the flat top with a BUFx12f at each clock pin and a BUFx2 at each data pin only. scan\_ hold reads up to 1.66 ps optimistic on them (r10).
- The netlists and DEFs could not be compared byte for byte with r07's or r09's, whose build folders were lost with their machines.
- `make ci` was not run from this clone. CI ran separately, from a clean clone of the same commit with an empty home folder, and passed in 15 minutes.
