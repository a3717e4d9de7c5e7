r10: input transitions of the views
===================================

The Liberty views of garmisch_frm are written by write_timing_model, one session per corner, and then finished into a setup view and a min view. We rebuilt them with the fix of commit 4ab18cd from release 1.0's routed database (r07's build), with 1.0's hand-off SPEF and netlist, and timed them with `make flat-timing` against the flat top of r08. Every figure below comes from this run unless another run is named.

Cause
-----

The model SDC left out the port drivers, because write_timing_model would count a driving cell's delay into every arc. Every pin of the model therefore saw an ideal edge. The model's setup and hold checks are scalars and its delay tables are indexed by load alone, so the transition that a top gives at the pins cannot enter the views afterwards. In the flat top of r08 each clock pin is driven by a BUFx12f_ASAP7_75t_SL and each data pin by the BUFx2_ASAP7_75t_R of the constraints, and the views read up to 3.52 ps optimistic on port setup at SS and up to 2.12 ps pessimistic on scan\_ hold at TT (r08).

Fix
---

- flow/views_mode.tcl keeps the driving cells in the model SDC and gives the clock pins the trees' leaf buffer, BUFx12f_ASAP7_75t_SL, in place of the BUFx2. The hand-off SDC is unchanged.
- flow/views.tcl takes each input's transition under its driver, on the pin's own wire from the hand-off SPEF, rise and fall, early and late. It writes them to the objects folder as set_input_transition commands, sets every driving cell to none and reads the transitions back before write_timing_model. The model's checks and delay tables are then taken at the transitions that the top's drivers give. OpenSTA has no command that removes a driving cell, so the script calls the command behind set_driving_cell with no cell and fails if any input does not take its transition afterwards.
- flow/model_ports.tcl reads the same transitions, so the derate share and the earliest arrivals of views_min.tcl and both sides of the model check are taken at them too. The check fails if the file is missing.

The Makefile recipes are unchanged. The model stage keys on the model SDC, which now holds the drivers.

The transitions at the pins, with the drivers above:

====== ============ ============ ===================
Corner Clock pins   Data pins    Data pins, median
====== ============ ============ ===================
SS     7.4-8.2 ps   7.1-45.3 ps  15.7 ps
TT     5.5-5.9 ps   4.7-29.3 ps  10.3 ps
FF     4.8-5.1 ps   3.5-21.0 ps  7.5 ps
====== ============ ============ ===================

We also took the late transitions at the pins of u_line0 in the flat top at SS and FF. They agree with the views stage's to 0.29 ps on the clock pins and 1.10 ps on the data pins (map_data[288] rise at SS, 17.01 ps flat and 18.10 ps in the views stage).

Results
-------

Views minus flat top, worst port slack per group in func, in ps. The flat figures are the same as in r08. Before is r08's views, after is this run's.

====== ======== ============= ============= ============= ============= =============
Corner Check    map\_         apb\_         tx\_          pt\_          scan\_
====== ======== ============= ============= ============= ============= =============
SS     setup    +2.55 / +0.49 +3.52 / +0.21 +2.37 / +0.28 +2.81 / +0.78 +2.24 / +0.21
SS     hold     -0.78 / +0.66 -0.11 / +0.63 -1.77 / +0.03 -0.10 / +0.62 -2.00 / +1.54
TT     setup    +1.85 / +0.48 +2.57 / +0.21 +1.64 / +0.30 +2.11 / +0.77 +1.56 / +0.23
TT     hold     -1.29 / +0.55 -0.09 / +0.42 -1.15 / +0.00 -0.09 / +0.41 -2.12 / +1.66
FF     setup    +1.46 / +0.54 +1.98 / +0.24 +1.27 / +0.38 +1.67 / +0.76 +1.17 / +0.26
FF     hold     -0.77 / +0.43 +0.01 / +0.32 -0.80 / -0.02 -0.01 / +0.31 -1.06 / +1.56
====== ======== ============= ============= ============= ============= =============

Every group is now within the model check's 2 ps. The largest difference left is on scan\_ hold, at scan_in[4] in every corner::

    line0 scan_ hold 18.250484 at line0_scan_in[4]     (flat, TT)
    line0 scan_ hold 19.911211 at line0_scan_in[4]     (views, TT)

The views now read this hold 1.5 to 1.7 ps optimistic where r08's read it 1.1 to 2.1 ps pessimistic. The rest lies in the way OpenSTA carries a transition over the pin's wire. On the block with the transition set at the pin, the wire to the first buffer takes 1.37 ps and the slew there is 23.45 ps at TT. Behind the BUFx2 of the flat top the same wire takes 0.00 ps with 19.63 ps of slew, and the driver's own delay grows by 0.70 ps instead (8.49 ps against 7.79 ps into the view's lumped pin capacitance). The data path of the view is thus 2.23 ps longer than in the flat top, and the driver takes back 0.70 ps of it. Ports with a long wire ahead of their first cell read hold this much optimistic on the views.

The model check passes with the largest difference 1.25 ps at SS, 1.19 ps at TT and 1.08 ps at FF, all on pt_out_data setup, as before the fix. With the SS setup view read as the hold view it still fails as it must::

    FAIL hold at apb_prdata[0]: model 409.5 ps, routed block 191.9 ps

The derate shares of the input checks came to 32.3 ps at SS, 22.5 ps at TT and 17.0 ps at FF, within 0.3 ps of r08's. Each corner took 130 to 140 s for both views stages at 4 threads, and flat timing passed in 12 minutes, shift mode included, with the same flat figures as r08.

Not run
-------

- `make views` was not run. The three views stages were run by hand with the Makefile's variables on 1.0's database, in the order of the recipe. Of the checks at the end of the recipe, check-view-libs, check-view-netlist and check-view-model passed, and the LEF and GDS read-backs were not run.
- `make test-flat-timing` passed on the new views and still fails as it must on both bad inputs. Sign-off was not run.
- The transitions assume the drivers named above. A top with other drivers was not timed against these views.
- The views of 1.0's hand-off folder are unchanged.
