r13: sign-off after the check fixes
===================================

After the fix of the floorplan check (r12), `make signoff` ran again at commit 49b810e, on a copy of r11's build folder, at 8 threads. The stages are keyed by the content of their inputs, and no input of a flow or ECO stage changed between 6a5a99a and 49b810e, so the run was expected to rebuild nothing and to judge r11's database again with the current scripts.

Results
-------

The run ended with exit status 0 in 74 minutes 31 seconds::

    SIGNOFF PASS garmisch_frm-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PROJECT CHECKS PASS
    FLOORPLAN CHECK PASS
    FLAT TIMING PASS
    XCHECK PASS

The 12 bench runs at LANE_STAGE_DEPTH 1 on the patched copy passed as well. The sign-off run wrote the same 14 figures to runs/signoff.csv as r11, so the file did not change. The flat top gave r11's internal slacks at every corner and mode (setup in func +124.69, +388.73 and +431.07 ps at SS, TT and FF, hold +21.78, +9.35 and +1.12 ps).

Of the 43 stages, 41 were up to date. Two ran again, both under the name patch_final::

    stage patch_final: done in 245 s
    stage patch_final: done in 385 s

The final hold pass of the ECO and the stage that writes 7_eco had the same name, so they shared one key file and each run found the other's key in it. Both were rebuilt from unchanged inputs. The stage after the hold pass was then up to date, which means the hold pass wrote the same database as in r11, and 7_eco came out byte for byte as in r11::

    8ca7aaaedbf4d9373fa34a39e116ea33  7_eco.v
    a7fcce82ae06c7a61b164ccd713feeb0  7_eco.def

Commit 70b0590 names the stage that writes 7_eco patch_finish. `make signoff` then ran once more on the same folder at 70b0590, and passed with the same verdicts and figures in 69 minutes 38 seconds. Each of the two stages ran once more, since neither found its own key::

    stage patch_final: done in 198 s
    stage patch_finish: done in 334 s

A `make patch-final` right after it found every stage up to date, and 7_eco.v and 7_eco.def kept the MD5 sums above::

    stage patch_final: up to date
    stage patch_final_route: up to date
    stage patch_finish: up to date
    stage patch_gds: up to date

Not checked
-----------

- This run reused r11's build folder, so it is not a run from an empty folder. The flow and ECO stages of 49b810e are those of r11 by their keys.
- It ran on this machine type, like r11. CI's placement, which listed the loads of a net in another order (r12), was not repeated here.
