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
     - The repair SDC of the flow leaves scan_en and test_mode free. Only the sign-off modes hold them by case analysis.
     - Sign-off hold in shift at FF on the routed design, and a flow report that counts the gated registers timed in shift. The placement report times all 4,999 gated registers in shift. In the first whole run (r03) shift hold at FF missed by 8 ps on 73 endpoints, the same paths as in func, so the scan paths behind the gates were repaired. In r04 shift hold at FF still misses by 11.5 ps on 133 endpoints, the same paths as in func, and the routed-database ECO that should repair them stops in detailed routing, so the row stays open in signoff/pending.
   * - R5, lane map changing in part
     - The 64-bit map spans two APB registers. Swapping physical lanes 3 and 12 with two writes leaves both carrying logical lane 12, and lane 3 on none, for at least 16 clk_tx cycles. A second write that meets a busy handshake can be lost.
     - moderate
     - Both halves stay in clk_apb and cross as one word only on a write to LANE_MAP_APPLY. An apply during a crossing waits with apb_pready low.
     - test=lane_swap, two lanes swapped in mid-traffic with every lane checked in every cycle. Pass at both depths (commit 6f0aa81).
   * - R6, transfer completed after a reset asserts
     - rst_core_n falls 0.4 ns after an edge with map_ready high, and the next edge passes a word that ingress then drops. apb_pready in an ACCESS phase does the same.
     - moderate
     - map_ready and apb_pready are gated at the pin by the asynchronously asserted reset state of their domain, and that path is timed.
     - test=reset_edges, each reset asserted between edges during a transfer. Pass at both depths (commit 6f0aa81).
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
