# Garmisch-FRM

Garmisch-FRM is the OTUC4 framer and lane distributor of a coherent transport processor, one per 400G line. It takes ODUC4 frames from the mapper as 512-bit words on clk_core (1.000 GHz), writes the frame alignment and OTU overhead of the four 100G slices, computes section BIP-8, scrambles each slice and stripes it over 16 lanes of 32 bits, which eight two-clock register files carry into the SerDes clock clk_tx (822.3 MHz, timed at 1.215 ns). A 520-bit bus from the DSP crosses the block through two clk_pt flop stages, and an APB4 register file on clk_apb sets the overhead and the lane map. The block is hardened flat in ASAP7 with the team's own Yosys and OpenROAD scripts.

![Routed garmisch_frm](runs/r03_routed.png)

**Status: not signed off.** The block is routed, and its first whole sign-off run (run r03) ended in SIGNOFF FAIL on IR drop, hold at FF, clock slew at the scan lockup latches and the reset synchronizers' input slew. Those misses, and the clock trees' insertion and skew, stand in `signoff/pending` with their figures. The RTL is frozen at commit 6f0aa81. The outline at 52% utilization is a die of 171.072 x 137.700 um (23,557 um2).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, func | >= 0 | +77 ps (clk_core), extracted | r03 |
| Setup at SS, shift | >= 0 | +247 ps | r03 |
| Hold at SS, TT, FF, func and shift | >= 0 | -3.1, +0.3, -8.0 ps; 73 endpoints at FF | r03 |
| Skew per domain | <= 80 ps | clk_core 106, clk_tx 60, clk_pt 18, clk_apb 14 ps at SS | r03 |
| Insertion delay per tree | <= 350 ps | clk_core 436, clk_tx 389, clk_pt 202, clk_apb 233 ps at SS | r03 |
| Hold-fix cells | <= 8% of standard-cell area | 7.14% (clk_core 6.78%) | r03 |
| SLVT cells | <= 35% | 0% | r03 |
| Static IR drop per rail | <= 3% | 4.2% VDD, 4.8% VSS | r03 |
| Throughput, `FIGURE frame_cycles` | <= 1,162 | 1,162 | bench, test=workload |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | r03 |
| Coverage | 90% lines and branches | 99.2% lines, 98.6% branches | r03 |
| Placed standard cells | about 48,000 (estimate) | 50,092 | r03 |
| Utilization at floorplan | 52% | 51.9% | r03 |
| DRC, LVS | clean | clean (DRC on 51 of 252 windows) | r03 |

Figures from the runs in `runs/`, at the commits that `runs/index.rst` gives. Hold and clock figures are from sign-off, except insertion and skew, which come from the flow's extracted report.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff` on the lock, the design description, the testbench, the mutants and coverage, then the flow through placement, `signoff run --early` on the placed database, the floorplan check, and the demonstrations that the flow's own stops fail on bad inputs.

Other targets:

| Target | What it does |
|---|---|
| `make sim`, `make sim-depth1` | the eleven testbench runs in Verilator, at LANE_STAGE_DEPTH 2 and 1 |
| `make xcheck` | four-state simulation in Icarus: no control output unknown after reset |
| `make model-test`, `make vectors` | the reference model's self-test, and the bench's vectors |
| `make synth scan floorplan pdn place` | the flow stages, each with its checkpoint in `build/garmisch_frm/` |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make cts route eco final views` | the back-end stages, to the GDS and the hand-off views in `build/garmisch_frm/views/` |
| `make project-checks` | the project's own checks: clock trees, hold-fix area by domain, SLVT share, utilization and the scan shift simulation |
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
| `doc/` | the plan, the interface and the design-review table |
| `runs/` | the table of runs and a record of each run that decided something |
