Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C) with 5% OCV and the specification's uncertainty. Before the clock tree the clocks are ideal. Area is standard-cell area without taps.

===== ======================== ========= ========== ========== ======== ========= ===== ============ ========================
Run   Stage reached            Commit    WNS (ps)   TNS (ps)   Hold     Overflow  DRC   Area (um2)   Record
===== ======================== ========= ========== ========== ======== ========= ===== ============ ========================
r01   synthesis, both depths   8d306e9   \-         \-         \-       \-        \-    6,449        `r01 <r01_first_synthesis.rst>`_
r02   placement                8d306e9   +169       0          not run  0 (est.)  \-    6,449        `r02 <r02_placement.rst>`_
r03   routed, whole sign-off   6f0aa81   +77        0          -8.0     0         0     7,490        `r03 <r03_first_routed.rst>`_
r04   routed, whole sign-off   97b5e68   +7         0          -11.5    0         0     7,246        `r04 <r04_fixes.rst>`_
r05   routed, whole sign-off   dd9cc62   +91        0          +3.9     0         0     7,485        `r05 <r05_eco.rst>`_
r06   clean `make signoff`     8aa8dac   +142       0          +1.0     0         0     7,193        `r06 <r06_closing.rst>`_
r07   release, `make signoff`  8a66778   +142       0          +1.0     0         0     7,193        `r07 <r07_release.rst>`_
r08   flat top, 1.0 database   57847e3   +142       0          +1.0     \-        \-    7,193        `r08 <r08_flat_top.rst>`_
r09   release 1.1, cut off     eb1a241   +125       0          +1.1     0         0     7,194        `r09 <r09_release_try.rst>`_
r10   views, 1.0 database      4ab18cd   +142       0          +1.0     \-        \-    7,193        `r10 <r10_view_slews.rst>`_
r11   release 1.1, ECO         6a5a99a   +125       0          +1.1     0         0     7,194        `r11 <r11_release_1_1.rst>`_
r12   CI, placement            6dadb00   \-         \-         \-       \-        \-    \-           `r12 <r12_ci_scan_chain.rst>`_
r13   sign-off, r11's build    49b810e   +125       0          +1.1     0         0     7,194        `r13 <r13_checks_rerun.rst>`_
r14   power breakdown, r11     ae2846f   +125       0          +1.1     \-        \-    7,194        `r14 <r14_power_breakdown.rst>`_
r15   1.2, whole sign-off      9329140   +148       0          +1.05    0         0     7,208        `r15 <r15_macro_clock_gates.rst>`_
r16   1.2, sign-off again      d998017   +148       0          +1.05    0         0     7,208        `r16 <r16_signoff_pass.rst>`_
r17   release 1.2, clean       ea1735f   +148       0          +1.05    0         0     7,208        `r17 <r17_release_1_2.rst>`_
r18   1.3, whole sign-off      8e56c01   +150       0          +1.11    0         0     7,012        `r18 <r18_copy_links.rst>`_
===== ======================== ========= ========== ========== ======== ========= ===== ============ ========================

WNS is the worst group in func: clk_core up to r08 and in r10, clk_tx in r09 and r11, where the lane reset path of the ECO is the worst. r06 is the closing run, SIGNOFF PASS from a clean checkout. r07 is the release run of 1.0, which rebuilt r06's routed netlist and DEF byte for byte. r08 timed a top with two instances of r07's database flat and changed no layout. r09 was the first release run of 1.1, cut off when its machine shut down after its sign-off run had passed. r10 wrote the views at the transitions of the top's drivers on r07's database and changed no layout. r11 is the release run of 1.1, whose ECO patched r07's database as rebuilt from a clean checkout. r12 is a CI failure of the floorplan check on 6dadb00, fixed in the check. It changed no layout. r13 ran `make signoff` again on a copy of r11's build folder after that fix and rebuilt 7_eco byte for byte. r14 measured where the power of r11's database goes on the workload and changed no layout. r15 is the first implementation of release 1.2 from synthesis, with the macro clock gates, on a build folder that a second flow process shared for two hours (see its record). Its sign-off failed only on a pending row with nothing under it. r16 ran sign-off again on r15's database without that row and gave SIGNOFF PASS. r17 is the release run of 1.2 from an empty build folder, which rebuilt r15's figures exactly. r18 laid out the fix of the copy links and the Gray pointer bound from synthesis (flow at 8e56c01, sign-off and release at 0ec9a6b). In r05 shift mode also missed setup by 3.66 ns on two scan_en paths to clock gates, a constraint fault (see its record). Hold is the worst hold slack over SS, TT and FF in both modes. The overflow of r02 is a global-route estimate on the placed database, outside the flow. r03 ran on the RTL of 6f0aa81 with back-end scripts that were changed before they were committed (see its record). DRC counts markers that sign-off judges, in the windows that its deck drew.
