Garmisch-FRM plan
=================

Garmisch-FRM is the OTUC4 framer and lane distributor for one 400G line of the coherent transport processor. It takes ODUC4 frames from the mapper as 512-bit words on clk_core, writes the frame alignment and OTU overhead of the four 100G slices, computes section BIP-8, scrambles each slice and stripes the slices' 16-byte increments over 16 logical lanes. Eight two-clock register files carry the lanes into clk_tx, where a lane map puts each logical lane on a physical SerDes lane. A 520-bit receive bus from the DSP crosses the block from north to south through two clk_pt flop stages. An APB4 register file on clk_apb holds the overhead and lane map settings and reports status.

We harden the block flat in ASAP7 as one level, garmisch_frm, with about 48,000 placed standard cells and 12 SRAM macros. What is seen at the ports and in the registers is specified in the Garmisch-FRM interface.

Data path
---------

Pipeline
~~~~~~~~

Every stage on clk_core takes one mapper word per cycle.

===== ================================ ==============================================================
Stage Module                           Work
===== ================================ ==============================================================
0     frm_ingress                      input registers at the west pins, map_ready register
1     frm_frame_counter                row, word, MFAS, overhead-word flags, map_sof check, prefetch
2     frm_oh_insert, frm_bip8          overhead bytes of row 1, BIP-8 accumulation and insertion
3     frm_scrambler                    one keystream generator, four XOR banks
4     frm_lane_dist                    striping into the 16 logical-lane staging registers
5     frm_lane_buffer                  chunk select, macro write registers
===== ================================ ==============================================================

The phase select that loads the staging fans out to 2,048 bits. We compute it a cycle early and keep registered one-hot copies per phase group, marked so that synthesis does not merge them. One clock gate per phase group is the alternative if the copies do not close timing.

We add repeater registers in the RTL wherever a placed path needs one. Each one in the ready loop costs flow-control margin, which is counted below.

Striping and staging
~~~~~~~~~~~~~~~~~~~~

Each logical lane receives one 128-bit increment every fourth word and drains it into the lane buffer as four 32-bit lane words, one per cycle. At full input rate the drain of every lane is busy in every cycle. Because a frame is 956 words, a multiple of 4, the lane phase steps by two at each frame boundary. Across a boundary three phase groups see their next increment after 3 words and the fourth after 7. Every gap of 3 leaves a lane one lane word behind, and a lane meets three such boundaries before its gap of 7 clears the backlog, so the backlog reaches three lane words.

- LANE_STAGE_DEPTH 2 holds two increments per lane, which is room for the backlog of three lane words plus the next increment. map_ready never falls on account of the staging.
- LANE_STAGE_DEPTH 1 cannot take an increment early. map_ready is held low for exactly one cycle after word 955 is taken, which turns the gaps into 4, 4, 4 and 8 words, so no backlog builds. This costs one word in 957 at peak rate and nothing at the line rate.

We plan to sign off at depth 2, the default in frm_pkg. It costs 2,048 more staging flops than depth 1, about 750 um2 as SDFHx1 scan flops. The first synthesis record in runs/ gives the cell count behind the choice. The testbench must pass at both depths, with no lane word lost or repeated.

Lane buffer and flow control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer holds 128 entries (lane words) per logical lane in eight fakeregfile_128x64 macros. Macro 2j holds logical lanes j and 4+j, and macro 2j+1 holds lanes 8+j and 12+j. The two lanes of a macro belong to one phase group, so they are written at one address in one cycle and wmask is tied high. Each macro has its own write address register, and the write pointer of each phase group crosses to clk_tx in Gray code. The read side reads all eight macros at one common address in every clk_tx cycle, so the 16 lanes move together.

map_ready falls when the fill of the fullest group reaches the high-water mark of 96 entries. The fill is taken in clk_core as the group write pointer minus the synchronized read pointer. The mark must leave room for every word already committed when the compare fires. We count the worst lane, in entries, at depth 2:

=============================================================== ===== ==============
Committed when the compare fires                                Words Entries (max)
=============================================================== ===== ==============
fill compare register                                           1
repeater registers towards the west edge (READY_REPEATERS)      2
map_ready register                                              1
stages 0 to 3, ingress to scrambler                             4
words ahead of the staging, as increments to one lane           8     12
staging, two increments                                               8
macro write register                                                  1
total                                                                 21
=============================================================== ===== ==============

Eight consecutive words give one lane at most three increments, one more than 8/4, because a frame boundary can bring two increments 3 words apart. The headroom is 128 - 96 = 32 entries, so 11 are spare. That allows up to eight more registers in the loop before the mark has to move. The drain during the round trip and the lag of the synchronized read pointer are not credited, and both only add margin. At depth 1 the staging holds four entries and the total is 17.

The read side starts when the emptiest group holds the start threshold of 32 entries, and then reads in every cycle. The longest wait between two increments of a lane is 8 clk_core cycles (7 at depth 2), in which the read side drains under 7 entries, and the write pointer takes about 3 clk_tx cycles to cross. The threshold covers this more than twice. A group that runs empty while reading is an underflow, and the read side stops and restarts at the threshold as the Garmisch-FRM interface, section Lanes, specifies.

Throughput and the clk_tx period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lanes drain one lane word per clk_tx cycle, so a frame leaves in 956 clk_tx cycles. The line needs 956 words every 1,162 clk_core cycles, which is a clk_tx of at least 822.7 MHz. The lane rate gives 822.3 MHz (1.2161 ns), which drains a frame in 1,162.6 clk_core cycles and falls behind the line by more than half a cycle every frame.

We therefore time, simulate and power clk_tx at 1.215 ns (823.0 MHz), which covers both the lane clock and the line. A frame then drains in 956 x 1.215 = 1,161.5 clk_core cycles. The specification's limit for clk_tx lists 1.216 ns. That figure is the longest period allowed, so the shorter period is the stricter one and is the one we use (see Open items).

The workload run holds map_valid high, so back-pressure from the lanes sets the pace. It prints ``FIGURE frame_cycles N``, where N is the mean number of clk_core cycles per accepted frame over at least four frames after the fill first reaches the mark, rounded up. A block that keeps the line fed prints 1,162, which is the specification's goal. The run fails if a lane underflows. The throughput does not depend on LANE_STAGE_DEPTH.

Units
-----

================================================ ========= ====================================================
Module                                           Clock     Content
================================================ ========= ====================================================
garmisch_frm                                     all       top, instances and wiring
frm_pkg                                                    sizes, thresholds, LANE_STAGE_DEPTH, register map
frm_ingress                                      core      input registers, map_ready, frame-boundary bubble
frm_frame_counter                                core      row, word, MFAS, map_sof check
frm_oh_insert                                    core      FAS, LLM, MFAS, table bytes, BIP-8 insertion
frm_bip8                                         core      four BIP-8 accumulators, two-frame delay
frm_scrambler                                    core      keystream generator, four XOR banks
frm_lane_dist                                    core      striping, 16 staging registers
frm_lane_buffer                                  core, tx  8 regfile wrappers, pointers, fill, underflow
frm_lane_map                                     tx        registered 16:1 lane selection, output registers
frm_oh_table                                     core      4 SRAM wrappers, prefetch, host access
frm_apb_regs                                     apb       APB4 registers, status, handshakes
frm_pass_through                                 pt        two 520-bit flop stages
frm_sync, frm_reset_sync, frm_cdc_handshake      any       synchronizers and handshakes
frm_clock_gate                                   any       ICG wrapper with test enable
frm_sram_256x64, frm_regfile_128x64                        macro wrappers
================================================ ========= ====================================================

Memories
--------

================== ===== ============== ==================================== ============================
Macro              Count Size (um)      Use                                  Clocks
================== ===== ============== ==================================== ============================
fakeram_256x64     4     16.72 x 42.0   overhead table per slice, one entry  clk_core
                                        of 8 bytes per MFAS
fakeregfile_128x64 8     8.36 x 33.6    lane buffer, two lanes each          wclk clk_core, rclk clk_tx
================== ===== ============== ==================================== ============================

Both macros have every signal pin on the west edge on M4 in R0 and need 50 ps of hold on their inputs. They come with typical timing views only, so sign-off derates them by 10% and every figure that passes through them is an estimate. The PDK has no usable behavioral model for either, so we write our own for simulation. From release 1.2 each wrapper gates its macro's clock pins with the macro's own enables (ce, wen, ren), because the macros' Liberty charges every clock edge (see Power).

The overhead tables are read once per frame, in one cycle, for the next frame. Host accesses take the next cycle that the framer does not use. The ordering against the prefetch is specified in the Garmisch-FRM interface, section Where requests meet.

Clocks and modes
----------------

Clocks
~~~~~~

======== =========== ============== ======== ================= ======================================
Clock    Pin         Period (func)  Shift    Uncertainty       Drives
======== =========== ============== ======== ================= ======================================
clk_core west, mid   1.000 ns       10 ns    setup 30, hold 8  framer, staging, buffer write, tables
clk_tx   east, mid   1.215 ns       10 ns    setup 25, hold 8  buffer read, lane map, tx_data
clk_pt   north, mid  1.000 ns       10 ns    setup 30, hold 8  pass-through flops only
clk_apb  west, mid   10.0 ns        10 ns    setup 30, hold 8  register file
======== =========== ============== ======== ================= ======================================

Uncertainties are in ps.

The four clocks are asynchronous to each other. Setup is timed at SS, 0.63 V and 100 C with 5% on-chip variation, early and late, on cells and nets. Hold is timed at SS, TT and FF in both modes.

Every tree has at most 350 ps of insertion delay, so that clk_pt lines up with the neighbors on either side, and at most 80 ps of skew within its domain. Our own script measures both on all sinks, macro clock pins included. Each regfile has wclk on the clk_core tree and rclk on the clk_tx tree, and each pin is balanced within its own tree. clk_core spans the full width of the block, so its trunk runs on the upper signal layers. We expect about 280 ps of insertion for it at SS.

The tree builder clusters up to 30 sinks within 25 um under each leaf buffer. The small diameter gives the sparse regions between the macros more clusters, and so the builder's H-tree one more level. Where a branch buffer still drives leaf buffers more than 30 um away, each group of them gets a clock buffer of its own at the group's centre, so the long branch wire carries one load per group. In run r05 the latest clk_core leaves sat at the end of such a wire, 68 ps after the nearest leaf buffer on the same net, and that set most of the 91.6 ps of skew.

Crossings
~~~~~~~~~

============== ============== ============================================= ===================================
From           To             Signals                                       Scheme
============== ============== ============================================= ===================================
clk_core       clk_tx         four group write pointers                     Gray code, two-flop synchronizer
clk_tx         clk_core       read pointer                                  Gray code, two-flop synchronizer
clk_apb        clk_core       CONTROL copy, table requests                  four-phase handshake, data held
clk_core       clk_apb        table read data, status, counts               four-phase handshake, data held
clk_apb        clk_tx         active lane map, on every transfer            four-phase handshake, data held
clk_tx         clk_apb        underflow count, status                       four-phase handshake, data held
pins           each domain    rst_core_n, rst_tx_n, rst_apb_n               reset synchronizer
each domain    its partners   reset state                                   two-flop synchronizer
============== ============== ============================================= ===================================

clk_pt crosses to no other domain.

Every path between two clocks ends in a two-flop synchronizer or in a register loaded under the handshake, so it has a bound and no hold check. The bound is one period of the capturing clock, without clock latency, except from clk_core to clk_tx. There it is 1,000 ps, the launching period, because a group write pointer steps every clk_core cycle and its Gray code is safe only while one step at most is in flight. A longer bound would let a bit that changed at one edge arrive after a bit that changed at the next, and a clk_tx edge between them could then take a pointer several entries behind.

Resets
~~~~~~

ASAP7 has no scan flop with an asynchronous reset, so the logic of each domain takes a synchronous reset from its own reset synchronizer. The pin clears a two-flop release stage at once, and two more flops synchronize the assertion too, so the reset state that the logic and the ports see changes only on clock edges. A reset that asserted asynchronously into the logic could reach the flops of one register on either side of an edge, for example a table write-enable that still captures 1 while its address bits already capture 0.

The reset state of each domain is synchronized into every domain it talks to. The two sides of a crossing then meet again through a four-phase exchange. A side that enters reset raises a request and holds it until its partner acknowledges, and the partner clears its half while it sees the request. The lane buffer uses two such channels, core to tx and tx to core, so a reset pulse of any width on either side, even one that the partner's clock would not sample, leaves both pointer halves empty and in step. The register links run continually and carry CONTROL and the active lane map on every transfer, so they need no reset event at all. Configuration copies in clk_core and clk_tx reset to the APB defaults with their own domain, and every register that has a copy is sent again when the far side leaves reset. A copy link acknowledges without loading any request that its destination saw while in reset, because the word was taken before the reset and may predate a register write made during it. The next transfer then carries the register as it is. The table link loads such a request again, as the Garmisch-FRM interface specifies for a table access in flight at a core reset.

map_ready and apb_pready are gated at the pin by the reset state of their domain, so each port closes at the edge at which the logic behind it enters reset, and no transfer completes while that logic is in reset. Both paths start at a register and are timed as ordinary port paths. An APB access that needs a domain in reset ends at once with apb_pslverr, so the bus never waits on a stopped domain. The outcome of each reset alone is specified in the Garmisch-FRM interface, section Resets.

Modes
~~~~~

=================== ======================================= =====================================
SDC                 Clocks                                  test_mode and scan_en
=================== ======================================= =====================================
func (sign-off)     as in the clock table                   0 by case analysis
shift (sign-off)    all four at 10 ns, one waveform         test_mode 1 at the port, SE 1 at each
                                                            scan flop, scan_en free at the port
flow repair         as in func                              free
=================== ======================================= =====================================

In shift the four clocks share one 10 ns waveform, each from its own pin, so a chain that passes from one tree to another sees the full difference in insertion delay between them. Hold on those paths is worst at FF. An ASAP7 ICG whose SE is held at 1 passes no rising edge in OpenSTA, so case analysis on scan_en at the port would leave every gated register without a clock in shift. The shift SDC therefore holds SE at 1 on the scan flops only, and the gates' SE pins, driven by scan_en, stay free with scan_en timed as a scan input. check-shift-clocks fails if any chain member has no clock edge in shift. The functional repair SDC of the flow leaves scan_en and test_mode free, and the shift repair reads the shift SDC itself.

Port budgets
------------

Budgets count from the mean clock arrival at the registers and leave the rest of the period, after uncertainty, to the block.

============================ ========== ================== ============================ ==================================
Path                         Clock      Outside            Inside                       Placement
============================ ========== ================== ============================ ==================================
mapper inputs to register    clk_core   400 ps, min 0      1,000 - 400 - 30 = 570 ps    input registers at the west pins
register to map_ready        clk_core   450 ps, hold 0     1,000 - 450 - 30 = 520 ps    map_ready register at its pin
APB inputs and outputs       clk_apb    4 ns each way      about 6 ns
register to tx_data          clk_tx     670 ps, hold 30 ps 1,215 - 670 - 25 = 520 ps    output registers in the east strip
pt_in_data to stage 1        clk_pt     450 ps, min 20 ps  about 520 ps                 buffers only
stage 1 to stage 2           clk_pt                        about 950 ps                 buffers only
stage 2 to pt_out_data       clk_pt     450 ps, hold 0     about 520 ps                 buffers only
============================ ========== ================== ============================ ==================================

A clk_core stage has about 950 ps for clock to output, logic, wire and setup. Each pass-through segment runs over about 45 um of buffered wire, a third of the block height. The neighbors fix the pass-through latency at exactly two clk_pt cycles, pin to pin, so no stage can be added there.

Floorplan
---------

Outline
~~~~~~~

The core is a rectangle 1.25 times as wide (east-west) as it is high, at 52% utilization of the synthesized cells with scan flops plus the macros:

- macro area = 4 x 16.72 x 42.0 + 8 x 8.36 x 33.6 = 2,809 + 2,247 = 5,056 um2
- core area A = (standard-cell area + 5,056 um2) / 0.52
- height H = sqrt(A / 1.25), and width W = 1.25 H

============================ ========== ========== ========== ============
Basis                        Cells      Cells um2  Core um2   W x H (um)
============================ ========== ========== ========== ============
plan estimate                48,000     7,000      23,185     170 x 136
count of the listed units    35,000     6,400      22,031     166 x 133
first synthesis (r01)        40,378     6,449      22,241     166.8 x 133.4
============================ ========== ========== ========== ============

The first synthesis sets the outline. It gave 40,378 cells at depth 2 and 34,820 at depth 1 (run r01), so depth 2 comes nearest the estimate and the outline is the smaller one. We correct the planned size to it rather than pad the design.

From west to east the fixed widths are the west strip (at least 14 um), the tables (33.4 um), two regfile pairs (33.4 um) and the channel between them (at least 14 um), 95 um in all. That leaves 75 um at the plan estimate, and 71 um at the smaller outline, for the middle band and the east strip. Between the macro rows there are 52 um of height at the tables and 69 um at the regfiles (49 and 66 um at the smaller outline).

::

                      N: pt_in_data on M5 and M7, clk_pt at mid-edge
   +---------+----+----+-----------+----+----+------+----+----+-----------+
   |         | T0 | T1 |           | R  | R  |      | R  | R  |           |
   |         | <  |  > |           | <  |  > |  14  | <  |  > |           |
   |         +----+----+           +----+----+  um  +----+----+           |
   | ingress |    . . . . . . . . pt stage 1 band . . . . . . |  tx read  |
   | frame   |  overhead insertion,      write side           |  lane map |
   | counter |  BIP-8, scrambler,        buffer control       |  output   |
   | APB     |  striping, staging                             | registers |
   |         |    . . . . . . . . pt stage 2 band . . . . . . |           |
   |         +----+----+           +----+----+      +----+----+           |
   |         | <  |  > |           | <  |  > |  14  | <  |  > |           |
   |         | T2 | T3 |           | R  | R  |  um  | R  | R  |           |
   +---------+----+----+-----------+----+----+------+----+----+-----------+
     W: map_, apb_, scan_, clk_core, clk_apb   S: pt_out_data   E: tx_data, clk_tx

   < and > mark the pin edge of each macro

Placement
~~~~~~~~~

- The west strip holds the ingress registers and map_ready at the mapper pins, the frame counter, and the APB register file by the APB pins. It is at least 14 um wide because T0 and T2 face it.
- The overhead tables are placed just east of the west strip in back-to-back pairs, T0 and T1 flush with the north edge and T2 and T3 flush with the south edge. T0 and T2 are in R0 with their pins facing the west strip. T1 and T3 are in MY with their pins facing overhead insertion in the middle band.
- The middle band holds overhead insertion, BIP-8, the scrambler, striping and staging, with the data flowing east.
- The lane buffer regfiles are placed four flush with the north edge and four flush with the south edge, in back-to-back pairs (R0 and MY). Every pin edge faces a channel of at least 14 um, because narrower rows get no tap cells. The write side sits in the channels and the middle band.
- A full-height east strip holds the read side, the lane map and the tx_data output registers.

Pass-through
~~~~~~~~~~~~

pt_in_data and pt_out_data pins sit at matching x over the middle of the north and south edges. A script places the two flops of each bit at the x of its pins, in two bands within the free height between the macro rows. Each band is set by its distance from the inner edges of the macro rows and their halos, not as a fraction of the height. At one third and two thirds of the height the bands would land inside T1 and T3 and their halo at the smaller outline. The wires run straight on M5 and M7 over the macros, whose routing blockages end at M4. The east-west datapath uses M4 and M6 where it crosses the bus.

Pins
~~~~

======= ========= ======================================================= ==== ===============================
Edge    Layers    Ports                                                   Pins Tracks on both layers
======= ========= ======================================================= ==== ===============================
west    M4, M6    mapper, APB, clk_core, clk_apb, resets, test and scan   625  about 4,960
east    M4, M6    tx_data, clk_tx, rst_tx_n                               514  about 4,960
north   M5, M7    pt_in_data, clk_pt                                      521  about 6,200
south   M5, M7    pt_out_data                                             520  about 6,200
======= ========= ======================================================= ==== ===============================

Track counts are taken along the full edge at the plan estimate, with pitches of 48 nm on M4 and M5 and 64 nm on M6 and M7. The busiest edge uses about one track in eight. Clock pins sit at the middle of their edges.

Power grid
~~~~~~~~~~

- M1 and M2 rails along the cell rows.
- M5 straps running north-south and M6 straps running east-west over the standard cells.
- Narrow vertical M7 straps at the M9 pitch. M6 and M8 both run east-west, so without them the via stacks from M6 to M8 land wherever the straps cross and cut the M7 columns of the pass-through. With them, the stacks stand in known columns and the M7 tracks between them stay free.
- An M8 and M9 mesh. The M9 straps are the block's supply pins, and no signal uses M8 or M9.
- Macro grids that tie the M4 supply pins of each macro to the straps above it.

Scan
----

- Eight chains from scan_in[n] to scan_out[n], of balanced length.
- After synthesis a script swaps every flop outside the reset synchronizers for an SDFH cell with SE on scan_en. Synthesis maps no flop to DFFHQx4, which has no scan twin.
- SDFH has only a QN output, so the data inverts at each flop along a chain. The shift simulation must expect this.
- Chains are stitched by location after global placement. Within a clock, the chain runs through the registers of one clock net (the port or one clock gate's output) after another, in a serpentine over 10 um stripes. A step between two gated subtrees carries the skew between them and needs hold padding far more often than a step inside one subtree.
- A DLLx1 lockup latch is inserted wherever a chain passes from one clock domain to another. It is placed on the launching flop, so the tree builder clusters it with that flop's neighbours on one leaf.
- The flops of the reset synchronizers stay out of the chains, and no chain ends on the first stage of a synchronizer.
- Clock gates are ICGx*_ASAP7_75t_R cells inside frm_clock_gate, with SE driven by scan_en so that gated registers shift. The tree stage makes the gates of the macro clock pins SLVT ICGx5 (see Power).

The behavior of test_mode and scan_en at the ports is specified in the Garmisch-FRM interface, section Test.

Physical budgets
----------------

Hold fix
~~~~~~~~

Hold-fix cells may take at most 8% of the standard-cell area. The macro inputs dominate. About 940 driven pins (74 on each table, 80 on each regfile with wmask tied) need about 50 ps each, about five small buffers per pin. That is about 4,500 buffers of 0.06 to 0.07 um2, about 300 um2 or 4 to 5% of the 7,000 um2 at the plan estimate. To stay inside the budget, launch registers sit at the macro pins and the macro clock pins are balanced early in the tree rather than padded later. The run records give the hold-fix area by clock domain and by the kind of endpoint that each hold cell serves (scan-in steps, lockup latches, ports, macro inputs and functional inputs). In run r05 the scan-in steps took the most, 2.84% of the 6.72%, followed by the map_data inputs (1.53%) and the macro inputs (1.02%).

Threshold voltage
~~~~~~~~~~~~~~~~~

At most 35% of cells may be SLVT. Synthesis maps to RVT and LVT first and lets SLVT in where timing needs it. The synthesis report gives the share.

Static IR drop
~~~~~~~~~~~~~~

The static drop may be at most 3% of the supply on each rail, which is 21 mV of 0.7 V at the typical corner. The macros are taken at 3 mW per fakeram_256x64 and 2.5 mW per fakeregfile_128x64, so 4 x 3 + 8 x 2.5 = 32 mW, or about 46 mA. The drop also depends on the standard-cell power at the activity of the workload run (the clock trees, the staging and the 512-bit datapath), on the strap widths, pitches and via cuts of the grid, and on feeding the block only through its M9 supply pins. The sign-off run computes that power from the simulated activity and measures the drop from those pins. Drops add across levels, so the drop in the processor's grid comes on top of this figure.

Power
-----

Release 1.1 draws 115.5 mW on the workload at TT (run r11). Release 1.2 must draw at most 103.9 mW, 10% less, and hold every other target of 1.1. The two instances on the chip count this twice.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

We split 1.1's power on its final database with the workload's activity (run r14, ``make power-breakdown``):

=============================================== ========= =======
Group                                           mW at TT  Share
=============================================== ========= =======
Macro clock pins                                50.0      43.3%
Fixed macro power of the specification's limits 32.0      27.7%
Combinational logic                             11.3      9.8%
Register data and internal                      6.5       5.7%
Register clock pins                             6.4       5.6%
Clock network (tree cells 2.6, wires 2.7)       5.4       4.6%
Macro data pins and leakage                     3.1       2.7%
Hold-fix cells                                  0.6       0.5%
Standard-cell leakage                           0.1       0.1%
Total                                           115.5
=============================================== ========= =======

The macros' Liberty charges 1.345 pJ for every edge at a clock pin, whatever ce_in, wen_in or ren_in are. On the workload the tables are enabled in 2.8% of clk_core cycles, and the register files write in 80.4% and read in 97.5% of their cycles, yet every pin toggles at every edge. The 32 mW of fixed power cannot move. The standard cells draw 30.5 mW, so a 10% cut from them alone would have to remove 38% of their power.

Measures
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 18 40 18

   * - Measure
     - Saving (r14)
     - Cost
     - Checked by
   * - Gate each macro clock pin by the macro's enable (taken)
     - 15.1 mW (tables 10.5, writes 4.2, reads 0.4)
     - 20 SLVT ICGx5 gates, up to 13 clock buffers, and the hold cells on macro inputs: +240 cells and +17.5 um2 after CTS and both hold repairs (r15), about 0.06 mW. No new exception.
     - the bench, the RTL equivalence against 1.1, the sign-off goal on power_mw
   * - Gate the 627 flops that hold by a feedback multiplexer
     - at most 0.5 mW
     - new enables for the locked bench to catch, and gated subtrees whose chain steps need shift hold padding
     - not taken
   * - Finer staging gates
     - under 0.5 mW
     - the 8 gates hold 4,096 flops at a 10% enable duty, and their clock pins draw 0.47 mW. 32 gates delayed the whole clk_core tree by 137 ps in the trial reverted at 442200f.
     - not taken
   * - Smaller or fewer tree buffers
     - part of 2.6 mW
     - skew and insertion, with clk_core at 68 of 80 ps of skew in r11
     - not taken
   * - Downsizing on slack
     - about 0.04 mW
     - 875 buffers and inverters have over 100 ps of slack, and no logic gate is above the smallest size the flow allows
     - not taken
   * - Fewer hold cells
     - under 0.6 mW
     - hold at FF, already at the 1 ps margin
     - not taken

The macro gates are the only measure that reaches the goal alone: 115.5 - 15.1 + 0.1 = 100.5 mW, 3.4 mW under it. The others together would save under 2 mW, so we leave them out and keep their risk out of the release. The saving rests on the macros' typical-only fake views, which charge an idle edge as much as an access, and is an estimate. A real SRAM with a chip enable draws less on an idle edge, so it would save less.

Run r15 measured 99.99 mW with this measure alone, 13.4% below 1.1: the macro clock pins fell by 15.13 mW, combinational power by 0.42 mW, and the 20 new gates draw 0.05 mW. The hold-fix cells rose from 2,501 to 2,621 and still draw less than in 1.1 (0.58 against 0.62 mW).

Each macro keeps its enable pin, and the gate sits in the SRAM or register-file wrapper with SE on scan_en, so every macro is clocked in shift. With its clock gated, a macro's read data holds after an idle edge where the model gives unknown data, and every consumer already waits for the enabled read. The tree stage places each gate beside its macro clock pin in the tap buffer's place. An ICGx1 and a tap took 64 to 83 ps at SS, which put some macro pins 78 ps after the register mean and broke the 80 ps skew, so the gate is an SLVT ICGx5 that drives the pin alone. A gate whose nearest tree nets are all leaf nets gets a clock buffer beside the driver of an earlier net, chosen by arrival.

RTL freeze
----------

The RTL was first frozen at commit 6f0aa81, after the first whole sign-off run on a routed database (run r03) had passed the bench, coverage, mutants, gate simulation, equivalence and the RTL comparison. A second reading of the plan then found that the reset state asserted asynchronously into synchronous logic (S4 in the design review), which is a fault of the RTL, so the freeze was lifted for that fix. Two more flops in each reset synchronizer landed in commit 34be354, and a trial with one staging clock gate per slice was reverted in commit 442200f. The RTL was frozen again at commit 442200f, and release 1.1 changed it as an ECO, by a patch applied to a copy. Release 1.2 folds that patch into the RTL (commit 9216c16) and ends the freeze for its power measures, each with its reason from the breakdown of run r14. The RTL of 1.2 gates the macro clock pins. The RTL of 1.3 also makes its copy links drop a request that spanned a reset of their destination. ``make equiv-rtl-1-1`` proves the RTL at the head equal to 1.1's everywhere except at the destination registers of those two links, whose next state is left out of the comparison while their outputs stay shared.

The outline is fixed at the freeze, and the specification's limits carry its die area as a goal of at most 23,557 um2. The flow takes the die as numbers from its settings, so a later netlist change moves the utilization and not the outline. They are derived once, from the scan netlist of the frozen RTL:

- cells 6,479.4 um2 and macros 5,056.1 um2, 11,535.5 um2 in all
- core area at 52%: 11,535.5 / 0.52 = 22,184 um2
- height sqrt(22,184 / 1.25) = 133.22 um, rounded up to whole row pairs of 0.54 um: 133.380 um (494 rows)
- width 1.25 x 133.380 = 166.725 um, rounded up to whole sites of 0.054 um: 166.752 um (3,088 sites)
- die with a margin of 2.16 um on each side: 171.072 x 137.700 um, 23,557 um2

The core then holds the frozen netlist at 51.9%. The floorplan stage prints the utilization it gets, and the floorplan check holds it to 52% within one point.

Open items
----------

- clk_tx period. The specification's limit lists 1.216 ns, while this plan and its review fix 1.215 ns. We time at 1.215 ns, which is stricter and meets the limit. Nothing fails on it, so it has no row in signoff/pending. The difference is left for the owner of the specification's limits to settle.
- Planned size. The specification's planned size is ``cells = 96000``, twice the requirements' estimate of 48,000 placed cells, which apparently counts both instances in the processor. The size check only bounds the synthesized count from above (at 1.5 times the setting, 144,000 cells), so it is looser than the requirements. It fails nothing either and is left with the owner of the limits. We hold the count to the requirements' estimate in the run records.

- Surviving mutants. The bench of release 1.0 leaves 3 of 30 mutants over all modules and 3 of 20 in control logic alive, against limits of 4 and 6. We traced each one to the ports:

  ========= ================================================ ======================================================================
  Mutant    Change                                           At the ports
  ========= ================================================ ======================================================================
  4         table link, abandoned request never recorded     no difference at the specified clocks: the request stays low for a
                                                             whole clk_apb cycle after an APB reset, and a host access ends
                                                             within 6 clk_core cycles, so the case never arises
  26        tx status taken one cycle late out of reset      no difference: a snapshot that the mutant accepts in that cycle was
                                                             taken after the reset and carries the same count
  101       lane read wait released one cycle early          no difference: in that cycle the write pointer and the read pointer
                                                             are both still 0, so the read registers load their reset values
  27        tx link loads on every clk_tx cycle              a new lane map takes effect 2 to 3 clk_tx cycles sooner, inside the
                                                             latest times that the interface gives
  96        core link request toggles on every clk_apb cycle the core copies of CONTROL and the status arrive sooner, inside the
                                                             latest times that the interface gives
  105       lane read control not cleared by a lane reset    one extra buffer read when a one-edge lane reset in test mode meets
                                                             the start of the lanes
  ========= ================================================ ======================================================================

  The first three were compared cycle by cycle against the unmutated netlist at every port over 18 random runs of 150 us each (normal and test-mode resets, overlapping and short pulses, heavy underflow traffic), outside the bench, and never differed. Since release 1.0 the bench catches 105 in its reset_core run, which places a one-edge lane reset in test mode on the second or third clk_tx edge before the lanes start. With it the mutant check catches 27 of 30 and 18 of 20 in control logic (CI at commit 6168b85).
- Test-mode lane reset. The lane word that left after a one-edge lane reset in test mode was fixed in release 1.1 by an RTL patch applied to a copy, and is part of the RTL from release 1.2 on. The bench still fails on 1.0's lane map (``make test-lane-reset-bench``).
- Views at the pins. Release 1.0 wrote the Liberty views with an ideal edge at every pin, and against flat timing of two instances they read 2.2 to 3.5 ps optimistic on port setup at SS and up to 2.1 ps pessimistic on scan\_ hold at TT (run r08), over the model check's 2 ps. Release 1.1 writes them at the transitions of a BUFx12f clock driver and a BUFx2 data driver, and they read within 1.66 ps of flat timing (run r10). Left open: scan\_ hold reads up to 1.66 ps optimistic on the views, and a top with other drivers has not been timed against them.
