r01: first synthesis and the staging depth
==========================================

We synthesized the full RTL with the project flow (`make synth`, Yosys with LVT and RVT at SS, ABC delay target 850 ps) at both values of LANE_STAGE_DEPTH, and counted cells before scan. Depth 1 was built with `make synth RTL_DEFINES=FRM_LANE_STAGE_DEPTH=1` into a separate build folder.

=================== ============ ============ ==========
Figure              Depth 1      Depth 2      Plan
=================== ============ ============ ==========
standard cells      34,820       40,378       48,000
flops               8,257        10,305
area with macros    9,735 um2    10,645 um2
LVT / RVT / SLVT    31 / 69 / 0% 33 / 67 / 0%
=================== ============ ============ ==========

From `reports/1_synth_cells.txt` at depth 2::

    standard cells                40378
    flops                         10305
    cells SLVT                        0    0.0%

Depth 2 comes nearer the plan's estimate of 48,000 placed cells, so LANE_STAGE_DEPTH stays at 2, the default in frm_pkg. The count of the listed units was about 35,000 in the plan's own review, and we do not pad the design to reach the estimate. The scan swap adds area but no cells, and the taps, clock tree and repair come later.

Outline. The standard-cell area with scan flops is 6,449 um2 and the macros take 5,056 um2. At 52% utilization and 1.25:1 the floorplan stage made a core of 166.75 x 133.38 um (22,241 um2, 51.7% after rounding to the row and track grid) inside a die of 171.07 x 137.70 um. This is the smaller outline of the plan, and it settles review finding R10: the pass-through bands are set by distance from the macros' inner edges, so they stay clear of the tables at this height.

Not checked in this run: timing (see r02) and the depth-1 netlist beyond its count.
