# Garmisch-FRM

Garmisch-FRM is the OTUC4 framer and lane distributor of a coherent transport processor, one per 400G line. It takes ODUC4 frames from the mapper as 512-bit words on clk_core (1.000 GHz), writes the frame alignment and OTU overhead of the four 100G slices, computes section BIP-8, scrambles each slice and stripes it over 16 lanes of 32 bits, which eight two-clock register files carry into the SerDes clock clk_tx (822.3 MHz, timed at 1.215 ns). A 520-bit bus from the DSP crosses the block through two clk_pt flop stages, and an APB4 register file on clk_apb sets the overhead and the lane map. The block is hardened flat in ASAP7 with the team's own Yosys and OpenROAD scripts.

![Routed garmisch_frm, release 1.1 (run r11)](runs/r11_eco.png)

**Status: signed off, release 1.1.** Release 1.1 is an ECO on the routed database of release 1.0: the lane reset patch in `eco/` and the hold passes again, judged by `signoff/garmisch_frm_eco.toml` with a `[frozen]` table against 1.0's database. One `make signoff` from a clean checkout of commit 6a5a99a (run r11) gave SIGNOFF PASS for garmisch_frm-eco, the project's own checks passed, and `signoff run --release` passed on the same database. Nothing stands in `signoff/pending`. The RTL of 1.0 is frozen at commit 442200f and stays in `rtl/`; 1.1 applies its patch to a copy. The die is fixed at 171.072 x 137.700 um (23,557 um2). DRC ran on the 51 of 252 windows that signoff drew, and the macros' timing, power and IR drop rest on typical-only views, so those figures are estimates.

## Targets

| Target | Limit | Measured in r11 |
|---|---|---|
| Setup at SS, 5% OCV, func and shift | >= 0 | func +124.7 ps, shift +224.4 ps |
| Hold at SS, TT, FF, func and shift | >= 0 | +14.3, +9.4, +1.1 ps, both modes |
| Skew per domain | <= 80 ps | clk_core 68.2, clk_tx 62.4, clk_pt 27.7, clk_apb 12.9 ps at SS (`make check-clocks`) |
| Insertion delay per tree | <= 350 ps | clk_core 276.1, clk_tx 267.5, clk_pt 156.9, clk_apb 182.7 ps at SS (`make check-clocks`) |
| Clock pin slew | <= 60 ps | 48.0 ps at TT |
| Slew and capacitance | <= 0.32 ns, <= 23.04 fF | 0.253 ns, 10.8 fF |
| Hold-fix cells | <= 8% of standard-cell area | 2.53% (clk_core 2.27%, clk_tx 0.21%, clk_pt 0.03%, clk_apb 0.02%) |
| SLVT cells | <= 35% | 1.26% |
| Static IR drop per rail | <= 3% | 1.23% (8.6 mV) |
| Throughput, `FIGURE frame_cycles` | <= 1,162 | 1,162 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 |
| Coverage | 90% lines and branches | 99.2% lines, 98.6% branches |
| Die area | <= 23,557 um2 | 23,557 um2 |
| Placed standard cells | about 48,000 (estimate) | 46,019 |
| Utilization at floorplan | 52% | 51.9% |
| DRC, LVS | clean | clean (DRC on 51 of 252 windows) |
| Scan chains | 8, flushed, every member clocked in shift | 8 of 8 pass the shift simulation; 10,320 of 10,320 members clocked |
| Frozen against 1.0's database | ports, pins, pin order, outline, clock trees, placement kept | all kept; 3 cells added, 0 removed, resized or moved, 51 nets rerouted |
| Internal hold, two instances timed flat | >= 0 | +21.8, +9.4, +1.1 ps at SS, TT, FF, both modes, equal to the block alone |

Timing, IR, the function and the frozen figures come from the sign-off run of r11, the others from the project's checks and `make flat-timing` on the same database. Against r07 (release 1.0), the worst func setup fell from +141.8 ps (clk_core) to +124.7 ps, on the path from the lane reset state through the two new gates to the lane selection, and FF hold rose from +1.0 to +1.1 ps after one more hold buffer. Earlier runs are in `runs/`, at the commits that `runs/index.rst` gives.

## Releases

Releases are named by commit, because a tag does not travel with every copy of the repository.

| Version | Commit | Flow of commit | Run | Verdict | Closed | Left open |
|---|---|---|---|---|---|---|
| 1.0 | cf95e0e | 8a66778 | r07 | SIGNOFF PASS, `--release` PASS | every target, sign-off and release bars, hand-off views read back, integration notes | see "Open in 1.0" |
| 1.1 | 2118c24 | 6a5a99a | r11 | SIGNOFF PASS, `--release` PASS | lane word after a one-edge test-mode lane reset (ECO), flat timing of two instances, views with derates, per-arc min arrivals and the transitions of the top's drivers | see "Open in 1.1" |

`make signoff` from a clean checkout took 2 hours 18 minutes at 8 threads for 1.0 (r07) and 5 hours 15 minutes at 8 threads for 1.1 (r11, on another machine of the same kind). A clean `make signoff` of 1.0 at cf95e0e, run as a new user would on another machine of the same kind, took 4 hours 21 minutes at 8 threads with every figure of `runs/signoff.csv` unchanged, so the time varies between machines by a factor of two or so. A first release run of 1.1 (r09, at commit eb1a241, before the views took the drivers' transitions) passed its sign-off run and the project's checks, and was cut off when its machine shut down during the flat timing.

### Release 1.1

Release 1.1 is commit 2118c24. Its flow is that of commit 6a5a99a, where run r11 gave SIGNOFF PASS from a clean checkout, and the release commit adds only documents and run records to it. Release 1.1 changes the routed database of 1.0 by script and does not run the flow again from synthesis. `make signoff` rebuilds 1.0's database, `6_final`, with 1.0's unchanged scripts and then runs the ECO stages, which write `7_eco`:

- `eco-src` applies `eco/lane_reset.patch` to a copy of `rtl/` and `tb/` in `build/eco/src`. The lane reset now also clears the lane selection in frm_lane_map, and the bench's run reset_tx gains one-edge lane resets in test mode while the lanes send, checked at every clk_tx edge. On 1.0's RTL that check fails (`make test-eco-bench`): `lane word 632 leaves at 22802.515 ns, after the lane reset edge at 22801.300 ns and before the lanes may restart`.
- `patch-synth` synthesises the patched copy. Its netlist is the ECO's `files.synth`.
- `patch-cones` compares the routed netlist with the new one by simulated values and support at the registers, ports and macros, which keep their names. Each changed register is mended with as little new logic as possible, by rewiring an input of the gate that drives it or else by copying its cone down to nets that the routed netlist already has. In 1.1 the 512 lane selection registers changed, and all of them were mended by rewiring: a NOR2 makes the new enable and an inverter its complement, which now drives the three buffer trees that carried read_valid's complement, so no 1.0 cell was removed.
- `patch` places the new cells in free sites next to the cells they connect to, with every 1.0 cell locked, sweeps gates left without loads, and routes the changed nets and the nets of their neighbours again.
- `patch-hold` runs the three hold passes of the 1.0 flow (func, shift, final) again, with the same hold margin of 1 ps, because flat timing of two instances (r08) read internal hold no worse than the block alone.
- `patch-final` fills, extracts and writes `7_eco` and its GDS. The views are written from it, with the derate share in their input checks, a min view with each output arc's own earliest arrival, and the transitions that the top's drivers give at the pins (see the integration notes).

The frozen check against `6_final` keeps the ports, pins, pin order, outline, clock trees and placement: all six were kept, with 3 cells added (the two of the patch and one hold buffer), none removed, resized or moved, and 51 nets routed again. Equivalence with the patched synthesis and with the patched RTL passed.

After the release, CI on commit 6dadb00 failed in the floorplan check (r12). On CI's placement the check followed chain 0 from its last flop down a functional inverter, because it took the first load that the net listed. Commit fb5ff6f makes the check search every branch, and the design did not change. `make signoff` at commits 49b810e and 70b0590, on a copy of r11's build folder, passed again with the same figures and rebuilt 7_eco byte for byte (r13). These runs did not start from an empty build folder.

Open in 1.1, none of which fails a check:
- DRC ran on 51 of the die's 252 windows, as signoff draws them.
- The macros have typical views only, so the timing of macro paths, the power and the IR drop are estimates. Glitch power is left out.
- Hold at FF has +1.1 ps of slack, the ECO's margin. Flat timing of two instances gave the same internal hold as the block alone; top wires and coupling were not included.
- The Liberty views are written at the transitions that a BUFx12f at each clock pin and a BUFx2 at each data pin give. Against the flat top with those drivers they read within 1.66 ps of flat timing (r10 and r11), the model check's tolerance being 2 ps; the largest difference left is scan\_ hold, up to 1.66 ps optimistic, from the way the pin's wire is counted. A top with other drivers was not timed against the views.
- The bench leaves 3 of 30 mutants and 2 of 20 in control logic alive (limits 4 and 6). The plan's open items trace each one to the ports.
- CI's placement listed the loads of a net in another order than the placement on this machine type (r12), so CI's databases may differ from r11's in other ways as well. That was not measured.
- The specification's limits list clk_tx at 1.216 ns, where we time 1.215 ns, and 96,000 planned cells against the estimate of 48,000 (see the plan's open items).

To rebuild the hand-off views of 1.1, check out its commit and run `make handoff THREADS=8`. It runs every stage that its build folder does not already hold for the same content and writes the views to `build/garmisch_frm/views/`. The views of 1.0 come from its own commit in the same way.

### Release 1.0

Release 1.0 is commit cf95e0e. Its flow is that of commit 8a66778, where run r07 gave SIGNOFF PASS from a clean checkout. The commits between 8a66778 and cf95e0e change only documents and run records. `signoff run --release` on r07's database passed too, and its record check found every figure of `runs/signoff.csv` again.

Open in 1.0, none of which failed a check:
- DRC on 51 of 252 windows, and macro timing, power and IR drop as estimates, as in 1.1.
- Hold at FF had 1.0 ps of slack, the ECO's margin, and flat timing of a top with the block had not been run.
- The bench left 3 of 30 mutants and 3 of 20 in control logic alive. After 1.0 the bench catches mutant 105 (commit 6168b85).
- In test mode a lane reset that covers a single clk_tx edge while the lanes send lets one lane word out after the outputs have cleared. Release 1.1 fixes it.
- The Liberty views left out the derates of the block's own paths in their input checks, their min views moved the clock arcs of the apb\_ outputs down to combinational arcs (r08), and they were written with an ideal edge at every pin, 3.5 ps optimistic at most against the flat top (r08, r10). Release 1.1 fixes all three.
- clk_tx at 1.215 against the limits' 1.216 ns, and 96,000 planned cells against 48,000.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It makes the patched copy of release 1.1 and runs `signoff` with its configuration on the lock, the design description, the testbench, the mutants and coverage, then the flow through placement, `signoff run --early` on the placed database, the floorplan check, the check that every scan chain member has a clock in shift mode, and the demonstrations that the flow's own stops, these checks and the ECO bench's lane reset check fail on bad inputs.

Other targets:

| Target | What it does |
|---|---|
| `make sim`, `make sim-depth1` | the testbench runs listed in `design.json`, in Verilator at LANE_STAGE_DEPTH 2 and 1 |
| `make xcheck` | four-state simulation in Icarus: no control output unknown after reset |
| `make model-test`, `make vectors` | the reference model's self-test, and the bench's vectors |
| `make synth scan floorplan pdn place` | the flow stages, each with its checkpoint in `build/garmisch_frm/` |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make cts route eco final views` | the back-end stages of 1.0: clock trees, routing, the hold ECO on the routed database in both modes with a last slew repair, fill and GDS, and then the hand-off views of the final database in `build/garmisch_frm/views/` |
| `make handoff` | the views with the routed database, the GDS and the hold-fix area table by domain. The views stage itself reads every view back (abstract, Liberty and netlist with each SDC in OpenROAD or Yosys, GDS in KLayout) and times each corner's setup and hold views against the routed block. `make test-view-checks` and `make handoff` show these checks failing on bad views |
| `make project-checks` | the project's own checks: clock trees, clocks of the scan chain members in shift, hold-fix area by domain and by kind of endpoint, SLVT share, utilization and the scan shift simulation |
| `make report-clock-leaves` | the earliest and latest leaves of one clock (`LEAF_CLOCK`, default clk_core) with every tree cell on their paths, and the spread under each clock gate |
| `make eco-src`, `make test-eco-bench` | the patched copy of the RTL and bench in `build/eco/src`, and the demonstration that the patched bench's lane reset check fails on 1.0's RTL |
| `make eco-sim`, `make eco-sim-depth1`, `make eco-xcheck` | sim, sim-depth1 and xcheck on the patched copy |
| `make patch-synth patch-cones patch patch-hold patch-final` | the ECO stages of release 1.1 on the routed 1.0 database, each with its checkpoint |
| `make flat-timing`, `make test-flat-timing` | a top with two instances of the block timed flat at SS, TT and FF in both modes, against the block alone and its Liberty views, and the demonstration that the check fails on a missing SPEF and on a late clock |
| `make signoff` | every stage from a clean checkout, the ECO stages, the `signoff` run on the ECO's configuration and the project's checks |

A stage is rebuilt when the content of its inputs changes. `THREADS` (default 8) pins the tools' thread count.

## Tools

The flow needs the installed `signoff` command, which is the project's sign-off: only its SIGNOFF PASS signs the block off. It also needs Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Python 3 runs the reference model with its standard library only.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `frm_pkg.sv` first |
| `tb/` | the top-level testbench, the four-state bench, the macros' models and the bench vectors |
| `model/` | the reference model |
| `constraints/` | SDC for the func and shift modes, and the flow's repair SDC |
| `flow/` | one script per stage, the ECO's included |
| `scripts/` | the project's own checks |
| `eco/` | the RTL and bench patch of release 1.1, its make targets and its design description |
| `signoff/` | the sign-off configurations of 1.0 and of the 1.1 ECO, their shared settings, the locked limits and the open items |
| `doc/` | the plan, the interface, the integration notes and the design-review table |
| `runs/` | the table of runs and a record of each run that decided something |
