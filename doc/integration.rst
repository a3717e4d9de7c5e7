Garmisch-FRM integration notes
==============================

Garmisch-FRM is hardened flat as garmisch_frm, and the processor places two instances of it, one per 400G line. These notes give what the top needs to place, supply, clock, time and test the block. Release 1.3 is the one to integrate. It is implemented from synthesis like 1.2, which gates each macro clock pin by its macro's own enable to save power, and it also fixes the register file's copies after a far reset and bounds the Gray write pointers at 1,000 ps. Its outline, pins, power grid and port budgets are those of 1.1 and 1.2, and its clock trees and placement are its own. Its figures come from run r18 unless another run is named, those of release 1.2 from r15 (rebuilt in r17) and those of 1.1 from r11. The ports and registers themselves are specified in the Garmisch-FRM interface.

Outline and orientation
-----------------------

============================ ==========================================
Item                         Value
============================ ==========================================
die                          171.072 x 137.700 um (23,557 um2)
core                         166.752 x 133.380 um, 2.16 um in from each die edge
placement grid               rows of 0.270 um, sites of 0.054 um
utilization                  51.9% at the floorplan, 54.3% routed
macros                       4 fakeram_256x64, 8 fakeregfile_128x64, all inside the core
============================ ==========================================

The block was signed off in R0 only. Each instance must keep the DSP bus running north to south, because pt_in_data is on the north edge and pt_out_data on the south edge, so MX and R180 are not allowed. MY is allowed by the pins: the mapper, APB and scan pins then face east, the lanes west, and the pass-through pins keep their order along x mirrored. We have not timed or checked an MY instance at the top, so a top that uses MY must check its M9 supply pins against its own grid, since the straps' offsets mirror with the block.

Pins
----

All pins are on the die edge, 0.24 um deep. Clock pins sit at the middle of their edge.

====== ================================================================= ========== =========================
Edge   Pins                                                              Layers     Along the edge
====== ================================================================= ========== =========================
west   clk_core (y 69.35 um) and clk_apb (y 68.35 um)                    M4         middle
west   map_data[511:0], map_valid, map_sof, map_ready                    M4, M6     y 70.85 to 135.70 um
west   rst_core_n, rst_apb_n, test_mode, scan_en, scan_in[7:0],          M4, M6     y 2.00 to 66.85 um
       scan_out[7:0], every apb\_ port
east   clk_tx (y 68.85 um, M4), rst_tx_n (y 68.35 um, M6)                M4, M6     middle
east   tx_data[511:256], lane 15 at the north end                        M4, M6     y 70.85 to 135.70 um
east   tx_data[255:0]                                                    M4, M6     y 2.00 to 66.85 um
north  clk_pt (x 85.54 um)                                               M5         middle
north  pt_in_data[519:0]                                                 M5, M7     x 35.5 to 135.5 um
south  pt_out_data[519:0], bit n at the x and on the layer of            M5, M7     x 35.5 to 135.5 um
       pt_in_data bit n
====== ================================================================= ========== =========================

Pins of a group alternate between the two layers in the order of the list and are spread evenly over the span, snapped to the layer's tracks. pt_in_data[259:0] lie west of clk_pt with bit 0 nearest it, and pt_in_data[519:260] east of it with bit 260 nearest it. The LEF abstract gives every pin's exact shape.

Layers and routing over the block
---------------------------------

Signals use M2 to M7, and the cells' own pins M1. M8 and M9 carry only the block's power grid, and the M9 straps are its supply pins. The LEF abstract has obstructions over the whole block on M1 to M9, apart from the M9 supply pins, so the top routes no signal across it. The top joins the block's supply on M9, with its own M9 straps over the block's M9 pins. The north-south DSP bus is inside the block on M5 and M7, so the top needs no channel for it.

Supply
------

======================== ===================================================================
Item                     Value
======================== ===================================================================
supply pins              vertical M9 straps 1.6 um wide at a pitch of 10.8 um: VSS with its west edge at x = 4.36 + 10.8k um (16 straps), VDD at x = 7.56 + 10.8k um (15 straps)
power on the workload    100.3 mW at TT (0.7 V), test=workload, func mode, and 109.4 mW at FF with the same activity. Release 1.1 drew 115.5 mW and 1.2 100.0 mW at TT
static IR drop           VSS 1.14% (8.0 mV), VDD 0.85% (5.9 mV), both at regfile g_ram[0] (1.1: VSS 1.23%, VDD 0.92%)
share of the 3% budget   the top's grid may drop at most 1.77% at the block's M9 pins, as set on 1.1's 1.23%. The block of 1.3 takes 1.14%
======================== ===================================================================

Sign-off measures the drop with ideal supplies on every M9 pin shape, so the top's drop adds to it. The macros' power is taken at 3 mW per fakeram_256x64 and 2.5 mW per fakeregfile_128x64 on top of their Liberty, so the power and the drop are estimates.

Clocks
------

Each clock enters at one pin and has a clock buffer right at the pin. The tree insertion is the latest arrival at any sink, register or macro clock pin, measured from the pin by the project's clock check on the hand-off SPEF. The mean arrival over the port registers is the reference that the port budgets count from, as sign-off measures it.

========= ====== ======== ======================= ========================= ==================
Clock     Edge   Period   Insertion SS / TT / FF  Mean arrival SS / TT / FF Skew SS / TT / FF
========= ====== ======== ======================= ========================= ==================
clk_core  west   1.000 ns 273.4 / 223.5 / 197.3   235.4 / 184.4 / 158.2     58.8 / 53.8 / 50.7
clk_tx    east   1.215 ns 251.9 / 204.6 / 181.3   231.4 / 187.9 / 165.5     44.9 / 35.8 / 32.9
clk_pt    north  1.000 ns 153.0 / 123.0 / 108.0   134.0 / 107.5 /  94.0     28.9 / 24.8 / 23.0
clk_apb   west   10.0 ns  184.6 / 140.9 / 121.2   171.1 / 131.8 / 111.5     12.8 / 11.0 / 13.1
========= ====== ======== ======================= ========================= ==================

All figures are in ps, from r18 (release 1.3). Against release 1.1 the mean arrivals moved by +1.1 ps on clk_core, -1.1 ps on clk_tx, -4.0 / -3.4 / -3.1 ps on clk_pt and +1.6 / +1.6 / +1.5 ps on clk_apb at SS / TT / FF, each inside the 10 ps that the sign-off goals allow, so the neighbours' budgets stand. The four clocks are asynchronous to one another, and every crossing inside the block is synchronized, so the top needs no relation between them. clk_tx is timed at 1.215 ns, which covers the 822.3 MHz lane clock.

clk_pt only clocks the two pass-through stages. The DSP launches pt_in_data and the deframer captures pt_out_data on their own clk_pt trees. Their budgets (below) count from the block's mean clk_pt arrival, 137.9 ps at SS in release 1.1 and 134.0 ps in 1.3, so a neighbour whose register clock arrives later than that by some amount loses that amount of its setup budget on the path into the block, and gains it on the path out, and the reverse holds for hold. Neighbours built to the same 350 ps insertion limit, with their mean arrival near 138 ps at SS (97 ps at FF), use the budgets as they stand.

The worst hold slack inside the block is +1.11 ps at FF in r18, from u_lane_buffer.g_ram[2].u_ram.wdata[24] to the data input of its register file, which is the hold ECO's margin of 1 ps. The constraints drive every clock pin with a BUFx2. With a BUFx24 (8 ps of slew at clk_core) or an HB1xp67 (30 ps) there instead, the worst and the twentieth worst hold slack between registers at FF moved by less than 0.01 ps on r06's database, so the slew of the top's clock at the pins does not take the margin.

Two instances, timed flat
-------------------------

``make flat-timing`` times a top with two instances, u_line0 and u_line1, each with the final netlist and the hand-off SPEF read with ``read_spef -path``, at SS, TT and FF in func and shift. Every block port has a top port of its own, the neighbours stay outside, and the hand-off SDC of the mode is read once per instance, so the budgets count from each instance's own reference registers. Each clock pin is driven by a BUFx12f_ASAP7_75t_SL. The block's own trees end in that buffer, and each clock pin feeds one, so a top tree built with the same settings reaches the pin from such a leaf.

In run r08 on release 1.0's database, internal setup and hold in the top equalled the block alone at every corner and mode, with the worst hold at +1.00 ps at FF in both. The driver delays launch and capture alike (3.9 and 3.75 ps at FF), and CRPR takes back all but 0.18 ps of the spread. The ECO therefore kept its hold margin of 1 ps. On the databases of release 1.1 (run r11), 1.2 (run r15) and 1.3 (run r18) the flat top gave these internal slacks, in ps, identical for both instances:

====== ======= ========== ========= =========== ==========
Corner Release Setup func Hold func Setup shift Hold shift
====== ======= ========== ========= =========== ==========
SS     1.1     +124.69    +21.78    +732.25     +21.78
SS     1.2     +196.54    +20.27    +740.83     +20.27
SS     1.3     +150.27    +22.33    +749.74     +22.33
TT     1.1     +388.73    +9.35     +815.93     +9.35
TT     1.2     +403.80    +9.75     +823.76     +9.75
TT     1.3     +395.22    +9.79     +829.07     +9.79
FF     1.1     +431.07    +1.12     +859.43     +1.12
FF     1.2     +425.70    +1.07     +868.19     +1.07
FF     1.3     +419.26    +1.10     +869.90     +1.10
====== ======= ========== ========= =========== ==========

In 1.3 the flat top's internal hold at FF is 0.01 ps worse than the block alone (+1.11 ps), and its internal setup at SS equals the block's worst, +150.3 ps.

Port slacks in the flat top were within 0.2 ps (FF) to 1.4 ps (SS) of the block alone, the flat top being the better side, in r08, r11, r15 and r18. The one exception is scan_en setup in shift, 2.0 ps (SS) to 3.8 ps (FF) worse flat, because its bound (``set_max_delay`` from scan_en) has no capture clock and so counts the top driver's insertion in full. No wire of the top was extracted, so coupling to top routes over or beside the block is not covered, and an MY instance was not timed.

Port budgets
------------

The budgets are the constraints' input and output delays, counted from the mean clock arrival at the block's own port registers. Both modes use the same budgets on the functional ports.

=============================== ========= ====================== ====================== ==============================
Ports                           Clock     Input delay max / min  Output delay max / min Tightest in r06
=============================== ========= ====================== ====================== ==============================
map_data, map_valid, map_sof    clk_core  400 / 0 ps             \-                     \-
map_ready                       clk_core  \-                     450 / 0 ps             setup +198.5 ps at SS
apb\_ inputs                    clk_apb   4 / 0 ns               \-                     \-
apb_prdata, apb_pready,         clk_apb   \-                     4 / 0 ns               \-
apb_pslverr
tx_data                         clk_tx    \-                     670 / -30 ps           hold +10.1 ps at FF
pt_in_data                      clk_pt    450 / 20 ps            \-                     hold +14.2 ps at SS
pt_out_data                     clk_pt    \-                     450 / 0 ps             \-
scan_in, scan_out (func)        clk_core  400 / 0 ps             450 / 0 ps             \-
scan_in, scan_en, scan_out      clk_core  4 / 0 ns               4 / 0 ns               \-
(shift)
=============================== ========= ====================== ====================== ==============================

An output delay of -30 ps at minimum is the lanes' 30 ps of output hold. The worst setup slack over all paths is +141.8 ps in func and +224.4 ps in shift, and the worst hold slack +1.0 ps at FF in both modes, so every budget above is met. The last column gives the tightest port figures that sign-off names, and a dash means that no port path was the worst of its kind.

Every input is driven by a BUFx2 in the constraints and every output loaded with 4 fF. The Liberty views (SS, TT and FF, func mode) are written from the same constraints without the driving cell, because the timing model would otherwise count it into every arc. Their arcs therefore start and end at the pins and hold the block's clock insertion, and the top times the block from them against its own clock arrival at the block's pins. Each view is written in a session with one corner loaded, so the FF view holds the fast clock-to-output.

write_timing_model leaves the SDC's derates out of the model, and a top derates only the delay arcs of a cell, never its setup and hold checks. Since release 1.1 the views stage therefore adds each input's derate share of the block's own data and clock paths to that input's setup and hold checks (up to 32.0 ps at SS, 22.4 ps at TT and 17.3 ps at FF on 1.0's database, run r08). The top must still apply its own OCV derates to the block's delay arcs, as to any cell.

The model also gives each output arc one delay table, taken from the latest arrival. Each corner therefore has a second view for hold, garmisch_frm_SS_min.lib and so on, in which every output arc is moved down to its own earliest arrival at 4 fF (plus the pin capacitance that the view gives), with the load slope as written. Release 1.0 moved every arc of a pin to the pin's earliest arrival, which pulled the clock arcs of apb_pready, apb_pslverr and apb_prdata down to combinational arcs from inputs, up to 152 ps too early. In OpenSTA the top reads the pair as ``read_liberty -corner FF -max garmisch_frm_FF.lib`` and ``read_liberty -corner FF -min garmisch_frm_FF_min.lib``. With the setup view alone, the outputs would look this much later than they are on r06's database:

=============== ==================== ==================== ====================
Outputs         SS                   TT                   FF
=============== ==================== ==================== ====================
tx_data         12.2 to 17.5 ps      8.6 to 12.1 ps       6.5 to 9.1 ps
pt_out_data     9.9 to 12.9 ps       6.8 to 9.0 ps        4.9 to 6.8 ps
scan_out        13.2 to 20.6 ps      9.3 to 13.8 ps       7.0 to 10.5 ps
map_ready       63.5 ps              39.5 ps              27.3 ps
apb_pready      31.1 ps              23.0 ps              18.4 ps
apb_pslverr     58.7 ps              39.0 ps              28.8 ps
apb_prdata      133.5 to 228.8 ps    94.0 to 154.1 ps     68.0 to 112.9 ps
=============== ==================== ==================== ====================

The input arcs are the same in both views.

``make views`` places each corner's pair of views under a top with the block's ports and compares every port's setup and hold slack with the routed block's at the same corner, on the hand-off SPEF, with the block's derates on both sides and every clock at its pin. In r18 the largest difference was 1.38 ps at SS, 1.33 ps at TT and 1.21 ps at FF, all on setup at pt_out_data[252], against a tolerance of 2 ps (1.25, 1.19 and 1.08 ps in r11, and 1.84, 1.69 and 1.50 ps in r15).

write_timing_model gives constraints and delay tables that depend on the load alone, so the slew of the top's drivers cannot enter a view afterwards. Release 1.0 wrote the views with an ideal edge at every pin, and against the flat top of two instances they read 2.2 to 3.5 ps optimistic on port setup at SS and up to 2.1 ps pessimistic on scan\_ hold at TT (r08). Since release 1.1 the views stage takes each input's transition under the top's driver on the pin's own wire from the hand-off SPEF, and writes the model at it: a BUFx12f_ASAP7_75t_SL at each clock pin, as the block's own trees end in, and the constraints' BUFx2_ASAP7_75t_R at each data pin. That gives 7.4 to 8.2 ps at the clock pins at SS (4.8 to 5.1 ps at FF) and a median of 15.7 ps at the data pins (7.5 ps at FF). Against the flat top with the same drivers, the views then read within 1.66 ps of flat timing in every port group, corner and check (r10 on 1.0's database, and r11 on 1.1's). The largest difference left is scan\_ hold, which the views read up to 1.66 ps optimistic at scan_in[4], because OpenSTA counts the pin's wire behind a set transition as 1.4 ps longer than behind the driver itself. A top with other drivers was not timed against these views; a top whose port margins are tighter than these differences should time the block flat, with ``make flat-timing`` as the example.

Resets
------

Each domain has its own active-low reset pin, asserted asynchronously and released through a synchronizer. A reset of one domain alone does the following at the ports, as the interface specifies in full:

=========== ===============================================================================================
Pin         What the ports show
=========== ===============================================================================================
rst_core_n  map_ready falls at the clock edge at which the core enters reset. The lanes send zeros after at most 8 words already under way. After release and the exchange with clk_tx, map_ready rises, the frame counter waits for the next map_sof, and the lanes restart at 32 entries.
rst_tx_n    The lanes send zeros from the first clk_tx edge at which the block is in lane reset. The core holds map_ready low and drops what was buffered. After the exchange the lanes restart together, and up to 3 more words are dropped to realign the lanes.
rst_apb_n   apb_pready falls at the edge at which the register file enters reset. Every register returns to its reset value, and the defaults go to the core and the lanes. Traffic continues.
=========== ===============================================================================================

In test mode the reset pins act directly, so a lane reset can cover a single clk_tx edge. Release 1.0 sent one more lane word at the edge after such a pulse if the lanes were sending. Release 1.1 clears the lane selection in lane reset too, so the lanes stay zero from the first edge with rst_tx_n low until they restart.

A reset pulse of any width is seen, also while the clock is stopped. The top may assert and release the three pins in any order, because each side of the lane buffer waits for the other in the exchange, and the register file sends its values again whenever a far side leaves reset. At power-up the host should program CONTROL, the overhead tables and the lane map before the mapper starts sending.

Scan
----

The block has eight chains, from scan_in[n] to scan_out[n]. Shift runs at 100 MHz with test_mode and scan_en at 1, each clock at 10 ns from its own pin. In functional operation both must be 0.

=============== ==================================================================================
Item            Value
=============== ==================================================================================
chain lengths   1,288 flops on chains 0 to 5, 1,287 on chains 6 and 7 (10,302 flops)
lockup latches  18 DLLx1 latches, one where a chain passes from one clock domain to another
polarity        SDFH flops have only a QN output, so the data inverts at each flop along a chain
outside chains  the reset synchronizers' flops
test_mode       bypasses the reset synchronizers, so the reset pins act directly in test
scan_en         drives SE of every scan flop and of every clock gate
=============== ==================================================================================

The project's shift simulation flushes every chain through the routed netlist (8 of 8 pass in r06). Shift timing takes the four clock pins as one 10 ns waveform. A chain step from one domain to another passes a lockup latch, which holds the bit for half a shift period, so skew between the four clock pins in shift is not critical.

Hold-fix cells
--------------

The hold-fix cells by the clock of the endpoint that they serve, from the project's hold-area check on r18:

========= ======= ========== ================================
Clock     Cells   Area um2   Share of standard-cell area
========= ======= ========== ================================
clk_core  2,419   176.2      2.51%
clk_tx    128     9.3        0.13%
clk_pt    26      1.9        0.03%
clk_apb   27      2.0        0.03%
all       2,600   189.4      2.70%
========= ======= ========== ================================

The standard-cell area is 7,011.7 um2 in 45,394 cells. Release 1.1 had 2,501 hold cells (2.53%) and 1.2 had 2,621 (2.65%). The largest class by endpoint is the map_data inputs (1.19%), followed by the macro inputs (1.07%), which meet their 0 ps minimum input delay at registers next to the pins.

Estimates
---------

Both macros have typical views only, and sign-off derates them by 10% at every corner. The following rest on those views and are estimates: the timing of every path into or out of a macro, including the regfile paths that set the func setup slack, the macros' share of the power, and the IR drop. DRC ran on 51 of the die's 252 windows, and the macros enter it as their LEF pins only.
