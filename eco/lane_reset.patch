--- a/rtl/frm_lane_map.sv
+++ b/rtl/frm_lane_map.sv
@@ -27,9 +27,11 @@
   end
 
   // SELECTION
+  // The lane reset clears the selection too. In test mode a reset can cover a single edge, and
+  // the word read before it would otherwise reach tx_data at the next edge.
   for (genvar p = 0; p < LANES; p++) begin : g_physical
     always_ff @(posedge clk) begin
-      selected[p] <= read_valid ? logical[lane_map[4*p +: 4]] : '0;
+      selected[p] <= (read_valid && !rst) ? logical[lane_map[4*p +: 4]] : '0;
     end
   end
 
--- a/tb/garmisch_frm_tb.sv
+++ b/tb/garmisch_frm_tb.sv
@@ -854,11 +854,53 @@
   always @(posedge clk_tx)
     tx_rise_time = $realtime;
 
+  // LANE RESET IN TEST MODE
+  // In test mode the pin is the reset state, so every clk_tx edge that samples rst_tx_n low
+  // clears the lanes. They must stay at zero until the core has taken at least the start
+  // threshold in words after the last such edge, because no start can come sooner.
+  bit  lane_quiet = 1'b0;
+  real lane_quiet_time = 0.0;           // last clk_tx edge that sampled the lane reset
+  int  lane_quiet_words = 0;            // words taken by then
+  int  lane_quiet_index = 0;            // next lane word at the first such edge
+  int  lane_reset_edges = 0;
+
+  always @(posedge clk_tx)
+    if (resets_started && test_mode && rst_tx_n === 1'b0) begin
+      if (!lane_quiet)
+        lane_quiet_index = next_index;
+      lane_quiet = 1'b1;
+      lane_quiet_time = $realtime;
+      lane_quiet_words = words_taken;
+      lane_reset_edges++;
+    end
+
+  function automatic void check_lane_reset(input logic [511:0] data);
+    string word = $sformatf("%08x on lane 0", data[31:0]);
+    if (!lane_quiet)
+      return;
+    if (rst_tx_n === 1'b1 && words_taken - lane_quiet_words >= START_THRESHOLD) begin
+      lane_quiet = 1'b0;
+      return;
+    end
+    if (data === '0)
+      return;
+    for (int candidate = lane_quiet_index; candidate < pushed_most(); candidate++)
+      if (map_for_cycle(data, candidate) >= 0) begin
+        word = $sformatf("lane word %0d", candidate);
+        break;
+      end
+    fail($sformatf("%s leaves at %0.3f ns, after the lane reset edge at %0.3f ns and before the lanes may restart",
+                   word, tx_rise_time, lane_quiet_time));
+    lane_quiet = 1'b0;
+  endfunction
+
   // outputs are judged only once the bench has released the resets, since a gate-level
   // start from random state leaves them unknown until the reset synchronizers have acted
   always @(negedge clk_tx)
-    if (resets_started)
+    if (resets_started) begin
+      check_lane_reset(tx_data);
       check_lanes(tx_data);
+    end
 
   // PASS-THROUGH
   logic [519:0] pt_one_back = '0;
@@ -2011,6 +2053,7 @@
     tx_resume_frame = -1;
     resume_word = -1;
     resume_frame = -1;
+    lane_quiet = 1'b0;
   endfunction
 
   // RESETS
@@ -2978,6 +3021,66 @@
       fail($sformatf("the lanes started %0d times in %0d lane resets", restarts - part_base.restarts, pulses));
   endtask
 
+  // PART: RESET_TX_TEST, IN RUN RESET_TX
+  // Lane resets in test mode while the lanes send, each covering a single clk_tx edge, at
+  // different distances from the last restart and phases of clk_core, with a map that is not
+  // the default. The pin changes well clear of the clk_tx edges. A last pulse covers three edges.
+  task automatic run_reset_tx_test();
+    real         phases [6] = '{0.25, 0.55, 0.85, 0.40, 0.70, 0.10};    // clk_tx periods after an edge
+    int          gaps [6] = '{150, 37, 210, 64, 123, 90};              // lane words between pulses
+    logic [63:0] lane_map;
+    int          edges;
+    int          pulses = 0;
+    tx_period = 1.215;
+    start_up();
+    for (int p = 0; p < LANES; p++)
+      lane_map[4 * p +: 4] = 4'((7 * p + 3) % 16);
+    set_map(lane_map);
+    start_source(32'h5A17_C0DE, SOURCE_FULL);
+    wait_sent(FRAME_WORDS / 2);
+    #0.31;
+    test_mode = 1'b1;
+
+    // one edge each
+    foreach (phases[i]) begin
+      wait_sent(next_index + gaps[i]);
+      @(posedge clk_tx);
+      #(phases[i] * tx_period);
+      if (!lanes_sending)
+        fail($sformatf("bench: the lanes were not sending when the lane reset at %0.3f ns fell", $realtime));
+      edges = lane_reset_edges;
+      rst_tx_n = 1'b0;
+      @(posedge clk_tx);
+      #(0.3 * tx_period);
+      rst_tx_n = 1'b1;
+      pulses++;
+      if (lane_reset_edges != edges + 1)
+        fail($sformatf("bench: the lane reset at %0.3f ns covered %0d clk_tx edges, not one", tx_reset_time, lane_reset_edges - edges));
+      wait (!tx_reset_pending);
+    end
+
+    // three edges
+    wait_sent(next_index + 100);
+    @(posedge clk_tx);
+    #(0.5 * tx_period);
+    edges = lane_reset_edges;
+    rst_tx_n = 1'b0;
+    repeat (3) @(posedge clk_tx);
+    #(0.5 * tx_period);
+    rst_tx_n = 1'b1;
+    pulses++;
+    if (lane_reset_edges != edges + 3)
+      fail($sformatf("bench: the lane reset at %0.3f ns covered %0d clk_tx edges, not three", tx_reset_time, lane_reset_edges - edges));
+    wait (!tx_reset_pending);
+
+    test_mode = 1'b0;
+    wait_sent(next_index + 200);
+    check_registers();
+    check_counts(1'b0, 1'b0);
+    if (restarts - part_base.restarts != pulses + 1)
+      fail($sformatf("the lanes started %0d times in %0d lane resets", restarts - part_base.restarts, pulses));
+  endtask
+
   // Each run is a process of its own, so that Verilator compiles it as a function of its own.
   bit run_started = 1'b0;
   bit run_finished = 1'b0;
@@ -3012,6 +3115,8 @@
       run_reset_tx();
       next_part("reset_tx_phase");
       run_reset_tx_phase();
+      next_part("reset_tx_test");
+      run_reset_tx_test();
       run_finished = 1'b1;
     end
   end
