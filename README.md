# Garmisch-FRM

Garmisch-FRM is the OTUC4 framer and lane distributor of a coherent transport processor, one per 400G line. It takes ODUC4 frames from the mapper as 512-bit words on clk_core (1.000 GHz), writes the frame alignment and OTU overhead of the four 100G slices, computes section BIP-8, scrambles each slice and stripes it over 16 lanes of 32 bits, which eight two-clock register files carry into the SerDes clock clk_tx (822.3 MHz, timed at 1.215 ns). A 520-bit bus from the DSP crosses the block through two clk_pt flop stages, and an APB4 register file on clk_apb sets the overhead and the lane map. The block is hardened flat in ASAP7 with the team's own Yosys and OpenROAD scripts.

![Routed garmisch_frm at the head, run r18](runs/r18_routed.png)

**Status: release 1.3 (run r18) is the signed-off release at the head. Release 1.2 (commit ea1735f, run r17) is signed off and released as well, but carries the two faults that 1.3 fixes.** Release 1.2 cuts the workload power from 1.1's 115.5 mW to 100.0 mW at TT by gating each macro clock pin with its macro's own enable, because the macros' Liberty charges every clock edge. Its release run rebuilt every figure of the development run r15 from an empty build folder and passed `signoff run --release`. Release 1.3 fixes two faults found after that. The links that copy CONTROL and the active lane map across no longer put a word in force that was taken before a reset of their destination, and the write pointers' Gray code is bounded at the launching period of 1,000 ps from clk_core to clk_tx. It was laid out again from synthesis on the same floorplan and scripts (run r18), passed sign-off and `--release`, and draws 100.3 mW. Nothing stands in `signoff/pending`. The die is fixed at 171.072 x 137.700 um (23,557 um2). DRC ran on the 51 of 252 windows that signoff drew, and the macros' timing, power and IR drop rest on typical-only views, so those figures are estimates.

## Targets

| Target | Limit | 1.1, run r11 | 1.2, run r17 | 1.3, run r18 |
|---|---|---|---|---|
| Power on the workload at TT | goal of 1.2: <= 103.9 mW | 115.5 mW | 100.0 mW (109.1 mW at FF) | 100.3 mW |
| Setup at SS, 5% OCV, func and shift | >= 0 | func +124.7 ps, shift +224.4 ps | func +148.1 ps, shift +179.4 ps | func +150.3 ps, shift +244.6 ps |
| Crossing bound clk_core to clk_tx, Gray write pointers at SS | met at 1,000 ps from 1.3 | 1,215 ps bound | 1,215 ps bound (+861.4 ps against 1,000) | +835.4 ps at 1,000 ps (131.9 ps of arrival), worst crossing +749.7 ps |
| Hold at SS, TT, FF, func and shift | >= 0 | +14.3, +9.4, +1.1 ps | +10.9, +9.1, +1.05 ps | +13.6, +9.3, +1.11 ps |
| Skew per domain at SS | <= 80 ps | clk_core 68.2, clk_tx 62.4, clk_pt 27.7, clk_apb 12.9 ps | 64.0, 54.6, 27.8, 11.8 ps | 58.8, 44.9, 28.9, 12.8 ps |
| Insertion delay per tree at SS | <= 350 ps | 276.1, 267.5, 156.9, 182.7 ps | 289.4, 254.3, 156.4, 182.3 ps | 273.4, 251.9, 153.0, 184.6 ps |
| Mean clock arrival at the port registers | within 10 ps of 1.1's (goal from 1.2) | clk_core 234.3, clk_tx 232.5, clk_pt 138.0, clk_apb 169.5 ps at SS | +9.8, -3.8, -0.3, +1.1 ps from 1.1's at SS | +1.1, -1.1, -4.0, +1.6 ps at SS, the same within 0.6 ps at TT and FF |
| Clock pin slew at TT | <= 60 ps | 48.0 ps | 38.6 ps | 50.2 ps |
| Slew and capacitance | <= 0.32 ns, <= 23.04 fF | 0.253 ns, 10.8 fF | 0.256 ns, 12.1 fF | 0.255 ns, 13.0 fF |
| Hold-fix cells | <= 8% of standard-cell area | 2.53% | 2.65% | 2.70% (clk_core 2.51%, clk_tx 0.13%, clk_pt 0.03%, clk_apb 0.03%) |
| SLVT cells | <= 35% | 1.26% | 1.32% | 1.32% |
| Static IR drop per rail | <= 3%, and <= 1.23% from 1.2 | 1.23% (8.6 mV) | 1.13% (7.9 mV) | 1.14% (8.0 mV) |
| Throughput, `FIGURE frame_cycles` | <= 1,162 | 1,162 | 1,162 | 1,162 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 |
| Coverage | 90% lines and branches | 99.2% lines, 98.6% branches | 99.2%, 98.6% | 99.2%, 98.6% |
| Die area | <= 23,557 um2 | 23,557 um2 | 23,557 um2 | 23,557 um2 |
| Placed standard cells | about 48,000 (estimate) | 46,019 | 45,862 | 45,394 |
| Utilization at floorplan | 52% | 51.9% | 51.9% | 51.9% |
| DRC, LVS | clean | clean (DRC on 51 of 252 windows) | clean (DRC on 51 of 252 windows) | clean (DRC on 51 of 252 windows) |
| Scan chains | 8, flushed, every member clocked in shift | 8 of 8, 10,320 members clocked | 8 of 8, 10,320 members clocked | 8 of 8 pass the shift simulation, 10,322 members clocked |
| Internal hold, two instances timed flat | >= 0 | +21.8, +9.4, +1.1 ps at SS, TT, FF | +20.3, +9.8, +1.07 ps | +22.33, +9.79, +1.10 ps, within 0.01 ps of the block alone |
| Views against the routed block | within 2 ps | 1.25 ps | 1.84 ps | 1.38 ps |
| RTL against 1.1's, clock gates read as enables | equal | \- | EQUIV PASS, 12,911 points | EQUIV PASS, 12,840 points, the copy links' destination registers left out |

The figures come from the sign-off runs named in the header, from the project's checks and `make flat-timing` on the same databases, and from `make report-crossings` for the crossing bound. Release 1.2's run r17 rebuilt r15's database, so its figures are r15's. The power by group, from `make power-breakdown` on the final databases of r11, r15 and r18 (runs r14, r15 and r18), in mW at TT:

| Group | 1.1 (r11) | 1.2 (r15) | Change 1.1 to 1.2 | 1.3 (r18) |
|---|---|---|---|---|
| Macro clock pins | 49.99 | 34.86 | -15.13 | 34.86 |
| Macro data pins and leakage | 3.10 | 3.13 | +0.04 | 3.30 |
| Fixed macro power of the limits | 32.00 | 32.00 | 0 | 32.00 |
| Combinational logic | 11.35 | 10.92 | -0.42 | 10.98 |
| Register data and internal | 6.55 | 6.61 | +0.06 | 6.56 |
| Register clock pins | 6.42 | 6.42 | 0 | 6.42 |
| Clock network (tree cells, gates, wires) | 5.37 | 5.39 | +0.02 | 5.37 |
| Hold-fix cells | 0.62 | 0.58 | -0.04 | 0.69 |
| Standard-cell leakage | 0.07 | 0.08 | 0 | 0.08 |
| Total | 115.47 | 99.99 | -15.48 (-13.4%) | 100.26 |

By clock domain, clk_core fell from 51.0 to 36.2 mW and clk_tx from 25.5 to 24.9 mW in 1.2; clk_pt (5.3 mW), clk_apb (0.07 mW) and the fixed macro power did not move. In 1.3 clk_core draws 36.1 mW and clk_tx 25.3 mW, and the total at FF is 109.4 mW. The measure, its costs and the candidates left out are in the plan, section Power. Earlier runs are in `runs/`, at the commits that `runs/index.rst` gives.

## Releases

Releases are named by commit, because a tag does not travel with every copy of the repository.

| Version | Commit | Flow of commit | Run | Verdict | Closed | Left open |
|---|---|---|---|---|---|---|
| 1.0 | cf95e0e | 8a66778 | r07 | SIGNOFF PASS, `--release` PASS | every target, sign-off and release bars, hand-off views read back, integration notes | see the release notes of 1.0 at its commit |
| 1.1 | 2118c24 | 6a5a99a | r11 | SIGNOFF PASS, `--release` PASS | lane word after a one-edge test-mode lane reset (ECO), flat timing of two instances, views with derates, per-arc min arrivals and the transitions of the top's drivers | see the release notes of 1.1 at its commit |
| 1.2 | ea1735f | ea1735f | r17 | SIGNOFF PASS, `--release` PASS | power 100.0 mW on the workload, every target of 1.1 held | see below |
| 1.3 | 0ec9a6b | 8e56c01 | r18 | SIGNOFF PASS, `--release` PASS | a copy of CONTROL or the lane map from before a far reset, the Gray write pointers bounded at 1,000 ps | see below |

Commit is the checkout that the sign-off and release runs used, and flow of commit the one whose flow stages built the database. For 1.3 the two differ only in the bench, the checks and the documents.

`make signoff` from a clean checkout took 2 hours 18 minutes at 8 threads for 1.0 (r07), 5 hours 15 minutes for 1.1 (r11, on another machine of the same kind) and 3 hours 30 minutes for 1.2 (r17), with the flow of r18 at 8 threads beside it. For 1.3, `make views` took 2 hours 59 minutes beside r17, and the sign-off run and the project's checks 1 hour 12 minutes. `signoff run --release` took 47 minutes for 1.2 and 36 minutes for 1.3, each beside other runs.

Open in 1.3, none of which fails a check:
- DRC ran on 51 of the die's 252 windows, as signoff draws them.
- The macros have typical views only, so the timing of macro paths, the power and the IR drop are estimates. Glitch power is left out.
- The power saving of 1.2 rests on the macros' fake typical views, which charge an idle clock edge as much as an access. A real SRAM with a chip enable draws less on an idle edge, so the saving on real macros would be smaller.
- Hold at FF has +1.11 ps of slack, the ECO's margin. Flat timing of two instances gave the internal hold of the block alone; top wires and coupling were not included.
- The Liberty views read within 1.38 ps of the routed block, and within 1.66 ps of flat timing in 1.1 with a BUFx12f at each clock pin and a BUFx2 at each data pin. A top with other drivers was not timed against the views.
- The bench leaves 3 of 30 mutants and 2 of 20 in control logic alive (limits 4 and 6). The plan's open items trace each one to the ports.
- The ECO route of r18 stopped twice on DRT-1231 at pins that it had not touched, and the third attempt of its retry passed. The cause is unproven.
- CI's placement listed the loads of a net in another order than the placement on this machine type (r12), so CI's databases may differ from the release databases in other ways as well. That was not measured.
- The specification's limits list clk_tx at 1.216 ns, where we time 1.215 ns, and 96,000 planned cells against the estimate of 48,000 (see the plan's open items).

Open in 1.2, besides those above: the copy-link fault and the Gray pointer bound that 1.3 fixes, the clk_core mean arrival at the port registers 9.8 ps after 1.1's at SS (0.2 ps inside its goal), and views within 1.84 ps of the routed block against 2 ps.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff` with the mainline configuration on the lock, the design description, the testbench, the mutants and coverage, then the flow through placement, `signoff run --early` on the placed database, the floorplan check, the check that every scan chain member has a clock in shift mode, and the demonstrations that the flow's own stops, these checks and the bench's lane reset and copy reset checks fail on bad inputs.

Other targets:

| Target | What it does |
|---|---|
| `make sim`, `make sim-depth1` | the testbench runs listed in `design.json`, in Verilator at LANE_STAGE_DEPTH 2 and 1 |
| `make xcheck` | four-state simulation in Icarus: no control output unknown after reset |
| `make model-test`, `make vectors` | the reference model's self-test, and the bench's vectors |
| `make test-lane-reset-bench` | the bench's run reset_tx on a copy of the RTL with release 1.0's lane map, which must fail with the lane reset message |
| `make test-copy-reset-bench` | the bench's runs reset_core and lane_swap on a copy of the RTL whose copy links load a request that spanned a reset of their destination, which must fail in part core_control and with the old map message |
| `make equiv-rtl-1-1`, `make test-equiv-rtl` | formal equivalence of release 1.1's RTL (from commit 9216c16 in git) and `rtl/`, with every clock gate read as its enable, scan_en at 0 and test_mode free, except the destination registers of the two copy links, whose next state differs on purpose and is not compared, and the demonstration that it fails on a write gate enabled by the read enable |
| `make synth scan floorplan pdn place` | the flow stages, each with its checkpoint in `build/garmisch_frm/` |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make cts route eco final views` | clock trees with the macro clock gates at their pins, routing, the hold ECO on the routed database in both modes with a last slew repair, fill and GDS, and then the hand-off views of the final database in `build/garmisch_frm/views/` |
| `make handoff` | the views with the routed database, the GDS and the hold-fix area table by domain. The views stage itself reads every view back (abstract, Liberty and netlist with each SDC in OpenROAD or Yosys, GDS in KLayout) and times each corner's setup and hold views against the routed block. `make test-view-checks` and `make handoff` show these checks failing on bad views |
| `make project-checks` | the project's own checks: clock trees, clocks of the scan chain members in shift, hold-fix area by domain and by kind of endpoint, SLVT share, utilization and the scan shift simulation |
| `make power-breakdown` | where the power of the final database goes on the workload at TT and FF, by kind, clock domain, clock gate and net, and the cells with setup slack to spare at SS, from the parasitics and activity of the last sign-off run |
| `make report-crossings` | the worst path of each clock crossing and every Gray write pointer bit against its bound at SS in both modes, on the final database and its SPEF |
| `make report-clock-leaves` | the earliest and latest leaves of one clock (`LEAF_CLOCK`, default clk_core) with every tree cell on their paths, and the spread under each clock gate |
| `make flat-timing`, `make test-flat-timing` | a top with two instances of the block timed flat at SS, TT and FF in both modes, against the block alone and its Liberty views, and the demonstration that the check fails on a missing SPEF and on a late clock |
| `make signoff` | every stage from a clean checkout, the `signoff` run on `signoff/garmisch_frm.toml` and the project's checks |

A stage is rebuilt when the content of its inputs changes. `THREADS` (default 8) pins the tools' thread count. `make equiv-rtl-1-1` and `make signoff` need the repository's git history back to commit 9216c16.

Releases 1.0 and 1.1 rebuild from their own commits:

    git checkout cf95e0e && make signoff THREADS=8    # release 1.0, database 6_final
    git checkout 2118c24 && make signoff THREADS=8    # release 1.1, the ECO's database 7_eco

## Tools

The flow needs the installed `signoff` command, which is the project's sign-off: only its SIGNOFF PASS signs the block off. It also needs Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, git and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Python 3 runs the reference model and the RTL equivalence with its standard library only.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `frm_pkg.sv` first |
| `tb/` | the top-level testbench, the macros' models, the bench vectors and the four-state bench |
| `model/` | the reference model |
| `constraints/` | SDC for the func and shift modes, and the flow's repair SDC |
| `flow/` | one script per stage |
| `scripts/` | the project's own checks, the power breakdown and the RTL equivalence |
| `signoff/` | the mainline sign-off configuration with its goals, the shared settings, the locked limits and the open items |
| `tests/cases/` | the bad inputs that the project's checks must fail on |
| `doc/` | the plan, the interface, the integration notes and the design-review table |
| `runs/` | the table of runs and a record of each run that decided something |
