# Garmisch-FRM

Garmisch-FRM is the OTUC4 framer and lane distributor of a coherent transport processor, one per 400G line. It takes ODUC4 frames from the mapper as 512-bit words on clk_core (1.000 GHz), writes the frame alignment and OTU overhead of the four 100G slices, computes section BIP-8, scrambles each slice and stripes it over 16 lanes of 32 bits, which eight two-clock register files carry into the SerDes clock clk_tx (822.3 MHz, timed at 1.215 ns). A 520-bit bus from the DSP crosses the block through two clk_pt flop stages, and an APB4 register file on clk_apb sets the overhead and the lane map. The block is hardened flat in ASAP7 with the team's own Yosys and OpenROAD scripts.

![Routed garmisch_frm](runs/r06_routed.png)

**Status: signed off, release 1.0.** One `make signoff` from a clean checkout of commit 8a66778 (run r07) gave SIGNOFF PASS for garmisch_frm, the project's own checks passed, and `signoff run --release` passed on the same database. Nothing stands in `signoff/pending`. The RTL is frozen at commit 442200f. The die is fixed at 171.072 x 137.700 um (23,557 um2). DRC ran on the 51 of 252 windows that signoff drew, and the macros' timing, power and IR drop rest on typical-only views, so those figures are estimates.

## Targets

| Target | Limit | Measured in r07 |
|---|---|---|
| Setup at SS, 5% OCV, func and shift | >= 0 | func +141.8 ps, shift +224.4 ps |
| Hold at SS, TT, FF, func and shift | >= 0 | +14.2, +9.4, +1.0 ps, both modes |
| Skew per domain | <= 80 ps | clk_core 68.2, clk_tx 62.4, clk_pt 27.7, clk_apb 12.9 ps at SS (`make check-clocks`) |
| Insertion delay per tree | <= 350 ps | clk_core 276.1, clk_tx 267.5, clk_pt 156.9, clk_apb 182.7 ps at SS (`make check-clocks`) |
| Clock pin slew | <= 60 ps | 48.0 ps at TT |
| Slew and capacitance | <= 0.32 ns, <= 23.04 fF | 0.253 ns, 10.8 fF |
| Hold-fix cells | <= 8% of standard-cell area | 2.53% (clk_core 2.27%, clk_tx 0.21%, clk_pt 0.03%, clk_apb 0.02%) |
| SLVT cells | <= 35% | 1.26% |
| Static IR drop per rail | <= 3% | 1.23% (8.6 mV) |
| Throughput, `FIGURE frame_cycles` | <= 1,162 | 1,162 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 |
| Coverage | 90% lines and branches | 99.2% lines, 98.6% branches |
| Die area | <= 23,557 um2 | 23,557 um2 |
| Placed standard cells | about 48,000 (estimate) | 46,016 |
| Utilization at floorplan | 52% | 51.9% |
| DRC, LVS | clean | clean (DRC on 51 of 252 windows) |
| Scan chains | 8, flushed, every member clocked in shift | 8 of 8 pass the shift simulation; 10,320 of 10,320 members clocked |

Timing, IR and the function figures come from the sign-off run of r07, the others from the project's checks on the same database. r07 rebuilt r06's routed netlist and DEF byte for byte, so every figure equals r06's. Earlier runs are in `runs/`, at the commits that `runs/index.rst` gives.

## Release 1.0

Release 1.0 is the tag `v1.0`. Its flow is that of commit 8a66778, where run r07 gave SIGNOFF PASS from a clean checkout in 2 hours 18 minutes at 8 threads. The commits between 8a66778 and the tag change only documents and run records. `signoff run --release` on r07's database passed too, and its record check found every figure of `runs/signoff.csv` again.

Closed in 1.0:
- every target in the table above, the sign-off checks and the release bars
- the hand-off views, each read back, with Liberty views for setup and hold at SS, TT and FF (see the integration notes)
- the integration notes, with figures from r06 and r07

Open in 1.0, none of which fails a check:
- DRC ran on 51 of the die's 252 windows, as signoff draws them.
- The macros have typical views only, so the timing of macro paths, the power (115.5 mW) and the IR drop are estimates. Glitch power is left out.
- Hold at FF has 1.0 ps of slack, the ECO's margin. Flat timing of a top with the block's netlist and SPEF has not been run.
- The bench leaves 3 of 30 mutants and 3 of 20 in control logic alive (limits 4 and 6). The plan's open items trace each one to the ports.
- In test mode a lane reset that covers a single clk_tx edge while the lanes send lets one lane word out after the outputs have cleared. The RTL is frozen, and the plan's open items describe it.
- The specification's limits list clk_tx at 1.216 ns, where we time 1.215 ns, and 96,000 planned cells against the estimate of 48,000 (see the plan's open items).

After 1.0, the bench catches mutant 105 in its reset_core run, which brings the control mutants to 18 of 20 (CI at commit 6168b85). That commit changes the testbench only, so the design and every other figure stay as in 1.0.

To rebuild the hand-off views, check out `v1.0` and run `make handoff THREADS=8`. It runs every stage that its build folder does not already hold for the same content, so a clean folder takes about 2 hours, and writes the views to `build/garmisch_frm/views/`.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff` on the lock, the design description, the testbench, the mutants and coverage, then the flow through placement, `signoff run --early` on the placed database, the floorplan check, the check that every scan chain member has a clock in shift mode, and the demonstrations that the flow's own stops and these checks fail on bad inputs.

Other targets:

| Target | What it does |
|---|---|
| `make sim`, `make sim-depth1` | the testbench runs listed in `design.json`, in Verilator at LANE_STAGE_DEPTH 2 and 1 |
| `make xcheck` | four-state simulation in Icarus: no control output unknown after reset |
| `make model-test`, `make vectors` | the reference model's self-test, and the bench's vectors |
| `make synth scan floorplan pdn place` | the flow stages, each with its checkpoint in `build/garmisch_frm/` |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make cts route eco final views` | the back-end stages: clock trees, routing, the hold ECO on the routed database in both modes with a last slew repair, fill, GDS and the hand-off views in `build/garmisch_frm/views/` |
| `make handoff` | the views with the routed database, the GDS and the hold-fix area table by domain. The views stage itself reads every view back (abstract, Liberty and netlist with each SDC in OpenROAD or Yosys, GDS in KLayout) and times each corner's setup and hold views against the routed block. `make test-view-checks` and `make handoff` show these checks failing on bad views |
| `make project-checks` | the project's own checks: clock trees, clocks of the scan chain members in shift, hold-fix area by domain and by kind of endpoint, SLVT share, utilization and the scan shift simulation |
| `make report-clock-leaves` | the earliest and latest leaves of one clock (`LEAF_CLOCK`, default clk_core) with every tree cell on their paths, and the spread under each clock gate |
| `make signoff` | every stage from a clean checkout, the `signoff` run and the project's checks |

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
| `flow/` | one script per stage |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the plan, the interface, the integration notes and the design-review table |
| `runs/` | the table of runs and a record of each run that decided something |
