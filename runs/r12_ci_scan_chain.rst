r12: scan chains in the floorplan check
========================================

CI ran `.ci/run` on a clean checkout of 6dadb00 and failed after 843 s, in `make check-floorplan` on the placed database::

    FAIL scan chains                        7 of 8 run scan_in to scan_out {scan_in[0] reaches no scan_out}
    PASS scan flops on chains               10302 of 10302, lengths 1288 1288 1288 1288 1288 1288 1287 1287
    FLOORPLAN CHECK FAIL (1)

Every other item of the check passed with the figures of r11. The same commit passed `.ci/run` on this machine type, with THREADS at 6 and at 8.

Cause
-----

Every scan flop was still counted on a chain, and the lengths are those of r11, so chain 0 broke in the check after its last flop. That flop, stage3_data[336], drives two loads through its QN net in r11's placed database. One is wire5260 (BUFx4f), which leads to scan_out[0]. The other is _39255_ (INVx1), a functional inverter. The check followed only the first buffer or inverter in the net's list of loads. That order is not part of the netlist. In r11's database the buffer comes first. CI's placement most likely listed the inverter first, which makes the old check fail in exactly this way. We did not have CI's database, so this was not confirmed on it.

The placement here gives the same 5_place.odb at 4 and at 8 threads (MD5 5bc443fe for r11's build, for the CI build of 6dadb00 here and for a THREADS=4 build). In it, 19 flop outputs that drive no scan input have more than one buffer, inverter or latch branch. The scan shift simulation (`make check-scan`) builds its chains with a full search of every branch, so its results are not affected.

Fix
---

Commit fb5ff6f changes the check and its demonstrations.

- scripts/check_floorplan.tcl now searches every buffer, inverter and lockup latch branch from a chain net. A step passes only when the search reaches exactly one scan input, or no scan input and exactly one scan_out port. A broken chain is named with the number of flops followed.
- tests/cases/reversed_loads.tcl writes a copy of the placed database with the loads of every flop output reconnected in reverse order. The netlist is unchanged.
- `make test-floorplan-check` now also shows the check failing on chain 3 cut at its first scan input (tests/cases/cut_chain.tcl, already used by `make test-checks`). It also requires the check to pass on the reversed copy.
- The Makefile stops with a plain message when FLOW_HOME does not hold the asap7 platform.

Results
-------

The check before and after the fix, on r11's placed database and on copies made from it:

======================== ============================================ ============================================
Database                 Before (6dadb00)                             After (fb5ff6f)
======================== ============================================ ============================================
r11 placed               PASS, 8 of 8 chains                          PASS, 8 of 8 chains
loads reversed           FAIL, 1 of 8 chains, 4,923 of 10,302 flops   PASS, 8 of 8 chains
chain 3 cut              FAIL, 7 of 8 chains, scan_in[3]              FAIL, 7 of 8 chains, scan_in[3] after 0 flops
======================== ============================================ ============================================

Not checked
-----------

- CI's own placed database was not available, so the figures above come from this machine type's placement. Whether CI's placement differs from r11's in anything but the order of loads is not known.
- No layout changed. Release 1.1's figures stand as measured in r11.
