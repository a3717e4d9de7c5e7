# Garmisch-FRM

Garmisch-FRM is the OTUC4 framer and lane distributor of a coherent transport processor, one per 400G line. It takes ODUC4 frames from the mapper as 512-bit words on clk_core (1.000 GHz), writes the frame alignment and OTU overhead of the four 100G slices, computes section BIP-8, scrambles each slice and stripes it over 16 lanes of 32 bits, which eight two-clock register files carry into the SerDes clock clk_tx (822.3 MHz, timed at 1.215 ns). A 520-bit bus from the DSP crosses the block through two clk_pt flop stages, and an APB4 register file on clk_apb sets the overhead and the lane map. The block is hardened flat in ASAP7 with the team's own Yosys and OpenROAD scripts.

![Placed garmisch_frm](runs/r02_placement.png)

**Status: not signed off.** The block is placed at the target clocks. Clock trees, routing and the whole sign-off run are in progress; open items stand in `signoff/pending`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core setup at SS, 5% OCV | WNS >= 0 at 1.000 ns | +195 ps, ideal clocks, placed | r02 |
| clk_tx setup at SS | WNS >= 0 at 1.215 ns | +318 ps, ideal clocks, placed | r02 |
| clk_pt setup at SS | WNS >= 0 at 1.000 ns | +195 ps, ideal clocks, placed | r02 |
| Hold at SS, TT, FF in func and shift | >= 0 | not yet run | |
| Skew per domain | <= 80 ps | not yet run | |
| Insertion delay per tree | <= 350 ps | not yet run | |
| Hold-fix cells | <= 8% of standard-cell area | not yet run | |
| SLVT cells | <= 35% | 0% at synthesis and placement | r01, r02 |
| Static IR drop per rail | <= 3% | not yet run | |
| Throughput, `FIGURE frame_cycles` | <= 1,162 | 1,162 | bench, test=workload |
| Placed standard cells | about 48,000 (estimate) | 39,321 plus 3,582 taps | r02 |
| Utilization at floorplan | 52% | 51.7% | r01 |

Figures from the runs in `runs/` at the commits that `runs/index.rst` gives.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff` on the lock, the design description, the testbench and the mutants, then the flow through placement, `signoff run --early` on the placed database, and the floorplan check.

Other targets:

| Target | What it does |
|---|---|
| `make sim`, `make sim-depth1` | the eleven testbench runs in Verilator, at LANE_STAGE_DEPTH 2 and 1 |
| `make xcheck` | four-state simulation in Icarus: no control output unknown after reset |
| `make model-test`, `make vectors` | the reference model's self-test, and the bench's vectors |
| `make synth scan floorplan pdn place` | the flow stages, each with its checkpoint in `build/garmisch_frm/` |
| `make check-floorplan` | the placed design against the floorplan and scan targets |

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
