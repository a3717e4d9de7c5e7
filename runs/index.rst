Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C) with 5% OCV and the specification's uncertainty. Before the clock tree the clocks are ideal. Area is standard-cell area without taps.

===== ======================== ========= ========== ========== ======== ========= ===== ============ ========================
Run   Stage reached            Commit    WNS (ps)   TNS (ps)   Hold     Overflow  DRC   Area (um2)   Record
===== ======================== ========= ========== ========== ======== ========= ===== ============ ========================
r01   synthesis, both depths   8d306e9   \-         \-         \-       \-        \-    6,449        `r01 <r01_first_synthesis.rst>`_
r02   placement                8d306e9   +169       0          not run  0 (est.)  \-    6,449        `r02 <r02_placement.rst>`_
===== ======================== ========= ========== ========== ======== ========= ===== ============ ========================

WNS is the worst group, clk_core. The overflow of r02 is a global-route estimate on the placed database, outside the flow.
