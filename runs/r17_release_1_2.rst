r17: release run of 1.2
=======================

Release 1.2 had its SIGNOFF PASS on a development build (r15 and r16), whose build folder a second flow process had shared. This run is the release run: a clean clone of commit ea1735f into a new folder, with an empty build folder under /var/cache, ``make signoff THREADS=8``, and then ``signoff run --release`` on the same checkout and database with its own output folder.

Every flow stage ran in the one process, from synthesis to the views, and ``make signoff`` ended with status 0 after 3 hours 30 minutes, the sign-off run and the project's checks included. A second flow process (run r18, on other RTL) ran beside it in a folder of its own for most of that time, so the run time is not that of an idle machine. DRT-1231 did not occur: the first attempt of each ECO route passed.

The sign-off run gave::

    PASS  slack        42 of 42 items passed, 1102 s
    PASS  power        6 of 6 items passed, 1161 s
    PASS  goals        28 of 28 items passed, 0 s
    figures: bench_frame_cycles=1162 synth_cells=40528 die_area_um2=23557 core_area_um2=22241 cell_area_um2=7207.9 wire_length_um=5.3456e+05 power_mw=99.991 period_ns=1 setup_slack_ns=0.14807 hold_slack_ns=0.001051 timed_endpoints=45627 exceptions=22 excepted_endpoints=5082 max_delays_ns=12.215
    SIGNOFF PASS garmisch_frm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every figure equals r15's, and the runs/signoff.csv that the run wrote is byte for byte the committed one, so the committed scripts rebuild a database with r15's figures on an empty folder. The databases themselves were not compared, because r15's build folder was on a machine that has since been replaced. The lock was not compared in this run, because the clone's folder had no specification lock beside it. For the release run the lock was put beside the clone, ``signoff lock`` passed, and ``--release`` compared it again.

The project's checks, the floorplan check, ``make flat-timing``, xcheck, the 12 bench runs at depth 1, ``make equiv-rtl-1-1`` and ``make test-equiv-rtl`` passed::

    PROJECT CHECKS PASS
    FLOORPLAN CHECK PASS
    FLAT TIMING PASS
    XCHECK PASS
    EQUIV PASS

``signoff run --release`` on the same checkout and database, with its own output folder and the lock beside the clone, took 47 minutes at 6 jobs beside the project's checks and gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        28 of 28 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS garmisch_frm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check found every figure of runs/signoff.csv again. The mutant check caught 27 of 30 and 18 of 20 in control logic, with the survivors 4, 26, 27, 96 and 101.

With the crossing bound of the next change (clk_core to clk_tx at 1,000 ps), ``make report-crossings`` on this database gives its worst Gray write pointer path 109.7 ps of arrival against 971.1 ps required at SS, +861.4 ps, in both modes. The release's own constraints bound those paths at 1,215 ps.

Release 1.2 is therefore commit ea1735f, with the figures of r15. Open in it, besides what 1.1 left open: the saving rests on the macros' typical-only fake views, the clk_core mean arrival at the port registers is 9.8 ps later than 1.1's at SS (0.2 ps inside its goal), and the views read within 1.84 ps of the routed block, against 2 ps. The copy-link fault and the Gray pointer bound of design-review findings F1 and F2 are in this release, and are fixed after it (run r18).
