r07: release run for 1.0
========================

The RTL of commit 442200f through the flow of commit 8a66778, at 8 threads. A clean clone of that commit with an empty build folder ran `make signoff` once. It took 2 hours 18 minutes and ended with exit status 0. The flow is r06's with two changes to the views stage, a min view for hold at each corner and the read-back of every view before the stage ends. Nothing that feeds the routed database changed.

.. image:: r06_routed.png
   :width: 600

The routed database is r06's. The final netlist and DEF are the same byte for byte, the SPEF differs only in its date line, and the LEF and the three Liberty views from write_timing_model are the same too. The picture above is therefore r06's, and the layout picture that this run wrote is identical to it. runs/signoff.csv, which `--record` writes again, did not change.

Verdict
-------

The sign-off run took 18 minutes at 8 jobs::

    PASS  slack        42 of 42 items passed, 447 s
    PASS  clocks       28 of 28 items passed, 1054 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS garmisch_frm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

PROJECT CHECKS PASS, FLOORPLAN CHECK PASS and XCHECK PASS followed, and 12 of 12 bench runs passed at depth 1. Every figure of the project's checks equals r06's (clock trees, hold-fix area 2.53%, SLVT 1.26%, utilization 51.87% at the floorplan, 8 chains flushed).

`signoff run --release` on the same checkout and database, the release bars under which nothing may stand open, took 19 minutes and gave::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS garmisch_frm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Views
-----

`make handoff` on this build took 4 minutes and put these files in build/garmisch_frm/views:

- 6_final.odb and 6_final.gds
- garmisch_frm.lef
- garmisch_frm_SS.lib, garmisch_frm_TT.lib and garmisch_frm_FF.lib for setup, and garmisch_frm_SS_min.lib, garmisch_frm_TT_min.lib and garmisch_frm_FF_min.lib for hold
- garmisch_frm.v and garmisch_frm.spef (one extraction corner)
- garmisch_frm_func.sdc and garmisch_frm_shift.sdc
- garmisch_frm_hold_area.txt

The views stage read every one back, 22 read-backs in all, of which these are four::

    PASS read-back klayout_6_final.gds
    PASS read-back openroad_garmisch_frm_FF_min.lib
    PASS read-back model_FF
    largest difference 1.03 ps (setup at pt_out_data[244]), tolerance 2.0 ps

Min views
---------

write_timing_model takes each output arc from the latest arrival only, also for hold. A check that times each corner's view under a top with the block's ports showed this on r06's database. Against the routed block at SS, the view gave apb_prdata hold slack up to 229 ps too high, map_ready 63.5 ps, and tx_data 12.2 to 17.5 ps (6.5 to 9.1 ps at FF). The integration notes give the table for every output group.

Each corner now also has a min view, in which every output arc is moved down to its pin's earliest arrival, measured on the routed block with the hand-off SPEF::

    1075 of 1075 outputs have an earliest arrival at SS
    2986 output arcs at SS, moved by up to 402.8 ps
    2986 output arcs at TT, moved by up to 289.5 ps
    2986 output arcs at FF, moved by up to 229.5 ps

The largest moves are on apb_prdata, whose combinational arcs from apb_paddr lie far above its register arc. The first try took the earliest arrival at the 4 fF load alone and missed by up to 10.75 ps, because the view's output pin capacitance is added to the load at the top. With that capacitance counted, the pair of views gives every port the routed block's slack within 1.19 ps at SS, 1.13 ps at TT and 1.03 ps at FF.

The check was seen to fail. With the setup view read as the hold view, as write_timing_model alone would leave it, 1,075 port checks fail, for example::

    FAIL hold at apb_prdata[0]: model 427.6 ps, routed block 198.8 ps

A GDS cut short after 1 MB fails the layout read-back with "Unexpected end-of-file", and a LEF with clk_tx 56.84 um from the middle of its edge fails the abstract check.

Clock pin slew
--------------

The internal hold slack at FF is +1.0 ps, the ECO's margin. A probe outside the flow drove the four clock pins of r06's database with other cells at FF, on the hand-off SPEF:

===================== ================== ==================================
Clock pin driver      Slew at clk_core   Hold between registers, worst, 20th
===================== ================== ==================================
BUFx2 (constraints)   \-                 +1.003 ps, +3.367 ps
BUFx24_ASAP7_75t_SL   8.0 ps             +1.003 ps, +3.367 ps
HB1xp67_ASAP7_75t_R   30.4 ps            +1.003 ps, +3.367 ps
===================== ================== ==================================

The slew of the top's clock at the pins therefore does not take the margin. The flow was left as it is.

Stage times
-----------

================= ========= =========
Stage             r06       r07
================= ========= =========
place             254 s     305 s
cts, cts_shift    384 s     422 s
route             1,712 s   1,840 s
ECO, three passes 3,879 s   3,571 s
views             210 s     316 s, then the read-back
sign-off run      22 min    18 min
whole run         2:21:17   2:17:42
================= ========= =========

The ECO's func pass again needed three routing attempts, stopped twice by DRT-1231 on staging[2888]/SE and staging[2990]/SI, as in r06.

Not checked
-----------

- Everything that r06 lists: DRC on 51 of 252 windows, typical-only macro views, glitch power, the 1.0 ps hold slack at FF and the ECO router's retries.
- The min view gives every output arc of a pin the earliest arrival of any of its arcs, which is pessimistic for hold on the later arcs.
- Flat timing of a top with the block's netlist and SPEF was not run.
- The bench leaves 3 of 30 mutants and 3 of 20 in control logic alive. The plan's open items trace each one to the ports.
