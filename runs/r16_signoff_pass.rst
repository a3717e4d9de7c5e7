r16: sign-off of release 1.2's database after the stale pending row
===================================================================

Run r15's sign-off met every check and goal of release 1.2 and failed only on the pending row of the power goal, which had nothing left under it. With signoff/pending emptied, ``make signoff THREADS=8`` ran again on r15's build folder at commit d998017. Every flow stage was up to date, so the database is r15's. The stage keys had been checked before (see r15), and eco_final_route's, which the second process had written, was renewed with an equal database.

::

    PASS  goals        28 of 28 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_frame_cycles=1162 synth_cells=40528 die_area_um2=23557 core_area_um2=22241 cell_area_um2=7207.9 wire_length_um=5.3456e+05 power_mw=99.991 period_ns=1 setup_slack_ns=0.14807 hold_slack_ns=0.001051 timed_endpoints=45627 exceptions=22 excepted_endpoints=5082 max_delays_ns=12.215
    SIGNOFF PASS garmisch_frm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

All 105 figures of the report equal r15's except the RTL simulation time, and runs/signoff.csv did not change. After it the project's checks, the floorplan check, ``make flat-timing``, xcheck, the 12 bench runs at depth 1, ``make equiv-rtl-1-1`` and ``make test-equiv-rtl`` passed, and ``make signoff`` ended with status 0 after 61 minutes.

This is the first SIGNOFF PASS of release 1.2's design. It is not the release run: the database was not built by one ``make signoff`` from an empty build folder, and ``signoff run --release`` was not run.
