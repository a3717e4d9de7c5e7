Garmisch-FRM design review
==========================

The plan was reviewed once before design work, from the requirements and the plan alone, by working concrete cases through it and recomputing its budgets. Each finding below comes with its failing case, and the plan now carries every fix. Bench runs are named by the ``test=`` argument of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 26 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1, throughput with clk_tx at 1.216 ns
     - A drain of one lane word per 1.216 ns takes 956 x 1.216 = 1,162.5 clk_core cycles a frame, and 822.3 MHz takes 1,162.6. A source paced at 956 words per 1,162 cycles gains 0.41 word a frame, so map_ready throttles after about 200 frames and frame_cycles reads 1,163. A shorter run shows only the source's own pacing.
     - serious
     - clk_tx is timed, simulated and powered at 1.215 ns (823.0 MHz). The workload holds map_valid high, and frame_cycles is the mean per frame after the fill first reaches the high-water mark, rounded up, so 1,161.5 gives 1,162.
     - test=workload (frame_cycles) and test=burst (map_ready-low cycles from an empty buffer, none at depth 2 and one per frame boundary at depth 1). Both pass at both depths: frame_cycles 1,162, and 0 low cycles in 5 boundaries at depth 2, 6 in 6 at depth 1 (`make sim`, `make sim-depth1`, commit 6f0aa81).
   * - R2, no reset exchange for the lane buffer pointers
     - rst_core_n alone at write pointer 90 and read pointer 57 leaves 0 against 57, so both sides compute a fill of 199. The tx side reads stale entries and the core holds map_ready low. A rst_tx_n pulse shorter than the core's synchronizer delay lets the tx side sample the old write pointer after the core has emptied the buffer.
     - serious
     - Each side clears its pointers on its own reset and on the other side's synchronized reset state, and restarts only after it has seen that state rise and fall. The pulse width then does not matter.
     - test=reset_core and test=reset_tx, each reset alone in mid-traffic as a one-cycle and a long pulse, with the fill kept within 0 to 128 and no stale or repeated lane word. Pass at both depths (commit 6f0aa81). reset_tx first failed: the phase groups restarted one increment apart, which was fixed in the write side's restart point.
   * - R3, configuration copies lost on a one-sided reset
     - The host writes a lane map while rst_tx_n is low. The handshake is held in reset, the tx copy leaves reset at its default and nothing sends the map again, while readback shows the new map. rst_apb_n alone did the reverse, and a read-modify-write then pushed defaults into other fields.
     - serious
     - Copies reset to the APB defaults with their own domain. Every register with a copy is sent again when the far side leaves reset, and rst_apb_n sends the defaults out, so readback always equals what is in force.
     - test=reset_core, test=reset_tx and test=reset_apb, with a non-default lane map and oh_enable set first and the lanes checked against readback. Pass at both depths (commit 6f0aa81).
   * - R4, shift hold behind clock gates
     - With scan_en held at 1 in the shift SDC, an ASAP7 ICG passes no rising edge in OpenSTA, so the flow leaves the gated registers untimed while sign-off times them. Two chain flops under different gates with 30 ps of skew then fail hold at FF in shift, and this shows only at sign-off.
     - serious
     - The repair SDC of the flow leaves scan_en and test_mode free. The sign-off shift mode first held scan_en at the port, which blinded sign-off in the same way (S1 below). It now holds SE at 1 on the scan flops only.
     - The flow's shift repair timed all 4,999 gated registers from the placement report on. Sign-off's shift mode did not until S1 was fixed, so the shift hold figures of r03 and r04 cover only the ungated chain steps. check-shift-clocks now shows every chain member clocked in shift, and in run r05 sign-off hold in shift passed at FF with +3.9 ps.
   * - R5, lane map changing in part
     - The 64-bit map spans two APB registers. Swapping physical lanes 3 and 12 with two writes leaves both carrying logical lane 12, and lane 3 on none, for at least 16 clk_tx cycles. A second write that meets a busy handshake can be lost.
     - moderate
     - Both halves stay in clk_apb and cross as one word only on a write to LANE_MAP_APPLY. An apply during a crossing waits with apb_pready low.
     - test=lane_swap, two lanes swapped in mid-traffic with every lane checked in every cycle. Pass at both depths (commit 6f0aa81).
   * - R6, transfer completed after a reset asserts
     - rst_core_n falls 0.4 ns after an edge with map_ready high, and the next edge passes a word that ingress then drops. apb_pready in an ACCESS phase does the same.
     - moderate
     - map_ready and apb_pready are gated by the reset state of their domain. That state first asserted asynchronously with the pin; since S4 it rises on a clock edge, and each port closes at the edge at which the logic behind it enters reset.
     - test=reset_edges, each reset asserted between edges during a transfer, and the port-edge check in every bench run.
   * - R7, APB stalled by a domain in reset
     - With rst_core_n held low, or clk_core stopped, a table read never gets its acknowledge and apb_pready stays low for the whole reset.
     - moderate
     - The core and tx reset states are synchronized into clk_apb. An access that needs a domain in reset ends at once with apb_pslverr and has no effect.
     - test=reset_access, table accesses and an apply during each reset, and an access in the first cycle after each reset ends. Pass at both depths (commit 6f0aa81).
   * - R8, overhead tables facing the backs of others
     - With T0 and T1 both in R0 and side by side, T1's M4 pins face the obstructed east side of T0, and no table's pins face overhead insertion.
     - moderate
     - Back-to-back pairs. T0 and T2 are in R0 facing a west strip at least 14 um wide, and T1 and T3 are in MY facing overhead insertion.
     - scripts/check_floorplan in CI, for macro orientation and channel width at each pin edge. Passes on the placed design of run r02, and fails on a copy with T1 flipped.
   * - R9, grid stacks across the M7 pass-through
     - M6 and M8 both run east-west, so pdngen stacks vias through M7 at every strap crossing and leaves patches across the planned M7 pass-through columns.
     - moderate
     - Narrow vertical M7 straps at the M9 pitch carry the stacks, so they stand in known columns and the M7 tracks between them stay free.
     - Global and detailed routing of the pass-through with no overflow and no detour, in the run record. Runs r03 and r04 routed with no global-route overflow and 0 detailed-route violations, and sign-off's routing check passed. Detours were not measured net by net.
   * - R10, cell estimate and pass-through bands
     - A count of the listed units gives about 35,000 cells and 6,400 um2 at depth 2. The outline is then about 166 x 133 um, and bands at one third and two thirds of the height fall inside T1 and T3 and their halo.
     - moderate
     - The bands are placed by distance from the inner edges of the macros. The first synthesis sets the outline, and if LANE_STAGE_DEPTH cannot bring the count near 48,000 the planned size is corrected rather than the design padded.
     - The first synthesis record in runs/ (r01: 40,378 cells at depth 2, 34,820 at depth 1, core 166.75 x 133.38 um) and the picture of the placed design (r02).

The reviewers found no fault in the word format and slice order, the FAS, MFAS, LLM and BIP-8 positions, the striping gaps and staging backlog, the lane pairs in each macro, the macro and core areas, the port and pass-through budgets, the ready round trip against the high-water mark, the edge pin counts, the hold-fix estimate or the clk_core insertion delay. Of the other bench runs, test=multiframe covers BIP-8 across frames and the MFAS wrap, test=sof_errors covers framing errors, and test=table covers host table accesses against the prefetch. All three pass at both depths (commit 6f0aa81). A twelfth run, test=underflow, starves the buffer with each phase group in turn as the emptiest and checks the restart at 32 entries.

Second review
-------------

A second reading of the plan against the requirements, after the first full runs, raised five more cases. Each was checked on the design as it stood, with the test or run named below. Two were faults and are fixed. The other three were already handled by the design, and each now has a directed test.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 26 18

   * - Finding
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - S1, shift sign-off blind behind clock gates
     - The shift mode held scan_en at 1 at the port, which reaches every ICG's SE. The timer then passes no rising edge through the gate, so a chain step into a gated flop has no hold check in shift, and in func scan_en is 0. A 10 ps hold miss at FF after extraction between two gated chain flops would pass sign-off.
     - serious
     - Fixed. The shift SDC holds SE at 1 on the scan flops only and leaves the gates' SE pins free, and the flow's shift repair reads that SDC as it is.
     - check-shift-clocks, a project check and a CI step on the placed design, fails when a chain member has no clock edge in shift. With the old SDC it found 4,806 of 10,320 chain members unclocked; with the new one none. In run r05 shift hold passed at SS, TT and FF (+3.9 ps at FF) with every member timed.
   * - S2, a lane reset puts a half-written or refused map into force
     - The host writes only LANE_MAP_LO, then rst_tx_n pulses. If the tx copy were restored from the working registers, two physical lanes would carry one logical lane. An apply refused during the lane reset would also take effect on release.
     - serious
     - Already handled. The tx link carries the active map, a separate register that only a successful apply loads, and an apply while clk_tx is in reset ends with apb_pslverr and loads nothing.
     - test=lane_swap, second part: a one-cycle and a long lane reset after a LANE_MAP_LO write, an apply during the reset, then a full swap. Passes at both depths.
   * - S3, a short core reset missed by clk_apb
     - rst_core_n low for 2 ns between two clk_apb edges. The register file never sees the core in reset, so nothing sends CONTROL again, and the core's copy of oh_enable stays at its default while readback shows 1.
     - serious
     - Already handled. The links to clk_core and clk_tx run continually and carry CONTROL and the active map in every transfer, so a copy is restored within one transfer whether or not the register file saw the reset. The lane buffer's exchange holds each side's reset as a request until the other side has acknowledged it.
     - test=reset_edges, second part: core pulses of 2 ns and lane pulses of 1.8 ns between clk_apb edges, and core pulses of 1.2 ns at three phases of clk_tx. The register file missed every one of them, and the table bytes, CONTROL and the lane map were back within 400 ns.
   * - S4, reset assertion reaches synchronous logic asynchronously
     - The reset state asserted with the pin and fed the D-side logic of every flop. Near a clock edge one register could take its reset value in some bits and not in others, for example a table write-enable still set with part of its address cleared, which writes a wrong table entry. The same signal dropped map_ready and apb_pready inside the mapper's and the host's setup windows.
     - serious
     - Fixed. Two more flops in each reset synchronizer synchronize the assertion, so the logic and its port enter reset on one clock edge, and the reset paths start at a register and are timed.
     - The port-edge check in every bench run: map_ready changes only at a rising clk_core edge and apb_pready only at a rising clk_apb edge or with the bus, and each closes by the third edge after its pin falls. It failed on the earlier RTL in reset_core, reset_apb, reset_edges and reset_access. In run r05 the reset paths are timed from their registers, and func setup passed with +91.2 ps at SS.
   * - S5, lanes skewed after a lane reset in mid-frame
     - rst_tx_n stops the write side after word 2 of a frame. If writing resumed at word 3, two phase groups would receive one increment more than the other two in that frame, and eight lanes would run four clk_tx cycles ahead of the rest from the next frame on.
     - serious
     - Already handled. After the exchange the write side drops words up to the next word whose index is a multiple of 4, so every group has received the same number of increments. This came from the first bench runs (R2).
     - test=reset_tx, second part: lane resets after words 2, 1, 3 and 0 mod 4, until the core has resumed at words 1, 2 and 3 mod 4. Every run checks the restart index and that a frame start appears on all lanes of its phase group in one clk_tx cycle. Passes at both depths.

Review of release 1.2
---------------------

Release 1.2 turns setup margin and clock power into power savings. Its order of work was read against the budgets and at the mode changes before the first run, and gave five cases. The last column names what covers each, and says where that is not done yet.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 26 18

   * - Finding
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - P1, clock measures judged before their hold cost
     - A gate on a macro clock pin looks free at placement, where the clocks are ideal. After the tree its delay put register-file clock pins 78 ps after the register mean at SS, which breaks the 80 ps skew and adds hold cells on every macro input, each of them drawing power against the saving.
     - serious
     - Each clock measure is judged after the tree and its func and shift hold repair, at SS and FF, with the hold cells it adds. The tree stage places the macro gates and balances their pins.
     - Run r15: four tree trials, and after both hold repairs 2,528 hold cells against 1.1's 2,288 (about 0.06 mW), skew with macros 56.2 and 54.9 ps at SS. Routed and signed off, 2,621 hold cells (2.65%, 0.58 mW), skew 64.0 and 54.6 ps at SS, hold +1.05 ps at FF, and 15.1 mW saved at the macro clock pins.
   * - P2, what the top sees
     - A new implementation builds new trees. A clk_pt mean arrival 15 ps later than 1.1's takes 15 ps from the DSP's setup budget into the block, which the neighbours were built to, and a denser region can raise the static drop above 1.23%, the figure on which the top's share was set.
     - serious
     - Sign-off goals hold each clock's mean arrival at the port registers within 10 ps of r11's at SS, TT and FF in func, and the drop at 1.23% at most.
     - The goals in the mainline sign-off configuration (commit 9329140). In r15 all 13 passed: the largest move was clk_core at SS, 9.8 ps later than 1.1's, and the drop was 1.13%.
   * - P3, the ECO route has no base after the fold
     - With the lane reset patch folded into the RTL, 1.1's ECO stages cannot run, and 1.0's database cannot be built from the head, so a power measure made as an ECO on 7_eco would rest on a database that make can no longer rebuild.
     - serious
     - Release 1.2 is a new implementation from synthesis on 1.1's floorplan, pins and scripts. Releases 1.0 and 1.1 rebuild from their own commits.
     - Run r15, the flow from synthesis on the folded RTL, which met every sign-off check.
   * - P4, open rows against the release bar
     - If the power goal is still missed after three attempts, its pending row turns the verdict into SIGNOFF OPEN, and ``--release`` cannot pass. Releasing then would hand over a block that is not signed off.
     - serious
     - 1.2 is released only on SIGNOFF PASS with no pending row and a passing ``--release``. Otherwise the README says that 1.2 is not signed off on power and 1.1 stays the signed-off release.
     - The release run r17: SIGNOFF PASS and ``--release`` PASS with nothing pending. In r15 a pending row with nothing left under it had failed the goals check by itself, so the row was removed before r16.
   * - P5, equivalence in both modes
     - Sign-off's own equivalence compares the netlist with the RTL only with scan_en and test_mode at 0. A gate enable that differs only in test mode, or a test-mode reset path that the change touched, would pass it.
     - serious
     - ``make equiv-rtl-1-1`` compares 1.1's RTL with the new RTL with every clock gate read as ENA or SE, scan_en at 0 and test_mode free. A macro clock pin is compared as its gate's enable, which must be high whenever the macro's own enable is.
     - EQUIV PASS on 12,911 points: 10,344 register bits, 1,075 output bits, 1,448 macro input bits, 20 macro clock enables and 12 read holds (commit 6674fee). ``make test-equiv-rtl`` fails on a write gate enabled by ren. Shift (scan_en at 1) is outside the proof and is covered by the scan shift simulation.

Faults found after the sign-off of release 1.2
----------------------------------------------

Two faults were shown on the RTL and constraints of the 1.2 development build, each with a failing case. Both were fixed in one change, which was laid out again from synthesis.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 26 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1, a copy from before a far reset comes back
     - CONTROL.oh_enable is 1 and the tables hold nonzero entries. rst_core_n falls, CONTROL is written 0 21 clk_apb cycles later, and rst_core_n rises 47 cycles after that. The first frame after the reset is built with oh_enable 1, because the core link's request, taken before the write, was up across the reset and was loaded again at its end. The same happens on the tx link with a map applied just after rst_tx_n falls: the lanes restart on the old map for about 8 clk_tx cycles.
     - serious
     - A copy link acknowledges without loading any request that its destination saw while in reset, so the next transfer carries the register as it is then. The table link keeps its reload.
     - Parts core_control (test=reset_core) and map_apply_reset (test=lane_swap), at both depths, and in sign-off's gate simulation of r18. ``make test-copy-reset-bench`` shows that both fail on links that reload: the first frame carries table bytes with oh_enable 1, and the lanes restart on the map of before the reset.
   * - F2, Gray pointer bound one launching period too wide
     - A group write pointer steps 1, 2, 3 on two clk_core edges (Gray 001, 011, 010). Bit 1 takes 1,150 ps and bit 0 100 ps, both inside the old bound of 1,215 ps. A clk_tx edge 1,120 ps after the first step takes 000 while 3 is written, the read side sees the group empty, counts a false underflow, and the lanes send zeros until every group holds 32 entries again.
     - serious
     - clk_core to clk_tx is bounded at 1,000 ps in func and shift, the clk_core period.
     - Sign-off's setup check in both modes, and ``make report-crossings``, which lists every pointer bit against the bound at SS. In r18 the worst bit arrives after 131.9 ps, +835.4 ps against the bound.
