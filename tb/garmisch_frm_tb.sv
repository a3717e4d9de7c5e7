`timescale 1ns/1ps

module garmisch_frm_tb;

  import frm_pkg::*;

  localparam int VECTOR_FRAMES   = 6;
  localparam int VECTOR_BEFORE   = 16;
  localparam int VECTOR_WINDOW   = 64;
  localparam int VECTOR_ENTRIES  = 8;
  localparam real STATUS_AGE_NS  = 200.0;   // copy age of 16 clk_apb cycles, and the read
  localparam real RESEND_NS      = 400.0;   // far-side copy sent again after a reset
  localparam real CONTROL_NS     = 200.0;   // CONTROL copy reaching clk_core
  localparam real SETTLE_NS      = 40.0;    // a taken word reaches the read side of the lane buffer
  localparam real NEVER          = 1.0e12;
  localparam real WATCHDOG_NS    = 40000.0; // per part, unless the part sets its own

  localparam int SOURCE_OFF  = 0;
  localparam int SOURCE_FULL = 1;
  localparam int SOURCE_GAPS = 2;

  localparam int HISTORY_FRAME_COUNT = 0;
  localparam int HISTORY_SOF_ERRORS  = 1;
  localparam int HISTORY_UNDERFLOWS  = 2;
  localparam int HISTORY_ALIGNED     = 3;
  localparam int HISTORY_CORE_RESET  = 4;
  localparam int HISTORY_TX_RESET    = 5;

  // RUN SETTINGS
  string test_name;
  string part_name;                        // the run itself, or a run folded into it
  real   part_start_ns = 0.0;
  real   core_period = 1.0;
  real   tx_period   = 1.215;
  real   pt_period   = 1.0;
  real   apb_period  = 10.0;
  real   watchdog_ns = WATCHDOG_NS;
  int    error_count = 0;
  bit    resets_started = 1'b0;

  // counts at the end of a part's start-up
  typedef struct {
    int words_taken;
    int words_checked;
    int pt_checked;
    int restarts;
    int frame_starts;
    int core_drops;
    int apb_drops;
    int words_lost;
  } tally_t;

  tally_t part_base = '{0, 0, 0, 0, 0, 0, 0, 0};

  // PORTS
  logic         clk_core = 1'b0;
  logic         clk_tx   = 1'b0;
  logic         clk_pt   = 1'b0;
  logic         clk_apb  = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_tx_n   = 1'b0;
  logic         rst_apb_n  = 1'b0;

  logic [511:0] map_data  = '0;
  logic         map_valid = 1'b0;
  logic         map_sof   = 1'b0;
  wire          map_ready;

  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [3:0]   apb_pstrb   = '0;
  logic [2:0]   apb_pprot   = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  wire  [511:0] tx_data;
  logic [519:0] pt_in_data = '0;
  wire  [519:0] pt_out_data;

  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [7:0]   scan_in   = '0;
  wire  [7:0]   scan_out;

  garmisch_frm dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .map_data    (map_data),
    .map_valid   (map_valid),
    .map_sof     (map_sof),
    .map_ready   (map_ready),
    .clk_apb     (clk_apb),
    .rst_apb_n   (rst_apb_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk_tx      (clk_tx),
    .rst_tx_n    (rst_tx_n),
    .tx_data     (tx_data),
    .clk_pt      (clk_pt),
    .pt_in_data  (pt_in_data),
    .pt_out_data (pt_out_data),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // Halves are rounded to whole picoseconds so that 1.215 ns stays 1.215 ns.
  function automatic real high_time(input real period);
    return real'(int'(period * 1000.0) / 2) / 1000.0;
  endfunction

  initial begin
    #0.25;
    forever begin
      clk_core = 1'b1;
      #(high_time(core_period));
      clk_core = 1'b0;
      #(core_period - high_time(core_period));
    end
  end

  initial begin
    #0.61;
    forever begin
      clk_tx = 1'b1;
      #(high_time(tx_period));
      clk_tx = 1'b0;
      #(tx_period - high_time(tx_period));
    end
  end

  initial begin
    #0.17;
    forever begin
      clk_pt = 1'b1;
      #(high_time(pt_period));
      clk_pt = 1'b0;
      #(pt_period - high_time(pt_period));
    end
  end

  initial begin
    #2.3;
    forever begin
      clk_apb = 1'b1;
      #(high_time(apb_period));
      clk_apb = 1'b0;
      #(apb_period - high_time(apb_period));
    end
  end

  // ERRORS AND END OF RUN
  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    $finish;
  endtask

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  initial begin
    #1;
    forever begin
      #1000;
      if ($realtime - part_start_ns > watchdog_ns) begin
        fail($sformatf("watchdog: part %s of run %s still going at %0.0f ns, %0.0f ns after it started",
                       part_name, test_name, $realtime, $realtime - part_start_ns));
        finish_run();
      end
      if (error_count > 40)
        finish_run();
    end
  end

  // KEYSTREAM
  logic [127:0] keystream [FRAME_WORDS];

  function automatic void build_keystream();
    logic [15:0]  history = 16'hFFFF;   // history[i] is k[n-1-i]
    logic [127:0] word;
    int           n = 0;
    for (int k = 0; k < FRAME_WORDS; k++) begin
      word = '0;
      for (int j = 0; j < 16; j++) begin
        logic [7:0] value = 8'h00;
        if (16 * k + j >= 6) begin
          for (int b = 0; b < 8; b++) begin
            logic next_bit;
            next_bit = (n < 16) ? 1'b1 : (history[0] ^ history[2] ^ history[11] ^ history[15]);
            history = {history[14:0], next_bit};
            value = {value[6:0], next_bit};
            n++;
          end
        end
        word[127 - 8 * j -: 8] = value;
      end
      keystream[k] = word;
    end
  endfunction

  // SOURCE PRNG
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic logic [511:0] random_word();
    logic [511:0] word;
    for (int i = 0; i < 16; i++)
      word = {word[479:0], $urandom()};
    return word;
  endfunction

  // HISTORIES
  // Status and counts are copies that may be up to STATUS_AGE_NS old, so a read is checked
  // against every value that the bench saw in force during that time.
  typedef struct {
    int  kind;
    real time_ns;
    int  value;
  } history_t;

  history_t histories [$];

  function automatic void note(input int kind, input int value);
    history_t entry;
    entry.kind = kind;
    entry.time_ns = $realtime;
    entry.value = value;
    histories.push_back(entry);
  endfunction

  function automatic bit held(input int kind, input real from_ns, input real to_ns, input int value);
    int  earlier = 0;
    bit  found = 0;
    foreach (histories[i]) begin
      if (histories[i].kind != kind)
        continue;
      if (histories[i].time_ns <= from_ns)
        earlier = histories[i].value;
      else if (histories[i].time_ns <= to_ns && histories[i].value == value)
        found = 1;
    end
    return found || earlier == value;
  endfunction

  // REGISTER SHADOWS
  logic [31:0] shadow_control;
  logic [31:0] shadow_map_lo;
  logic [31:0] shadow_map_hi;
  logic [63:0] shadow_active;
  logic [1:0]  shadow_table_slice;

  // oh_enable changes, each a window in which either value may be in force
  typedef struct {
    real t_start;
    real t_end;
    bit  value_before;
    bit  value_after;
    bit  may_be_zero;
  } control_change_t;

  control_change_t control_changes [$];

  function automatic void control_change(input real t_start, input real t_end, input bit old_value, input bit new_value, input bit may_be_zero);
    control_change_t change;
    change.t_start = t_start;
    change.t_end = t_end;
    change.value_before = old_value;
    change.value_after = new_value;
    change.may_be_zero = may_be_zero;
    control_changes.push_back(change);
  endfunction

  function automatic logic [1:0] oh_enable_possible(input real from_ns, input real to_ns);
    logic [1:0] possible = 2'b00;
    bit         value = 1'b0;
    foreach (control_changes[i]) begin
      if (control_changes[i].t_end < from_ns) begin
        value = control_changes[i].value_after;
      end else if (control_changes[i].t_start <= to_ns) begin
        possible[control_changes[i].value_before] = 1'b1;
        possible[control_changes[i].value_after] = 1'b1;
        if (control_changes[i].may_be_zero)
          possible[0] = 1'b1;
        value = control_changes[i].value_after;
      end
    end
    possible[value] = 1'b1;
    return possible;
  endfunction

  // lane maps in the order they may come into force at the lanes
  logic [63:0] map_list     [$];
  real         map_from     [$];
  real         map_deadline [$];
  int          map_position = 0;

  function automatic void map_expect(input logic [63:0] lane_map, input real from_ns, input real deadline_ns);
    map_list.push_back(lane_map);
    map_from.push_back(from_ns);
    map_deadline.push_back(deadline_ns);
  endfunction

  // host table writes, kept to decide which frames may see them
  typedef struct {
    int          slice;
    int          entry;
    logic [63:0] data;
    logic [63:0] mask;
    real         t_start;
    real         t_end;
    bit          maybe;
  } table_write_t;

  table_write_t table_writes [$];

  // MAPPER SOURCE
  int          source_mode = SOURCE_OFF;
  logic [31:0] source_state = 32'h1;
  logic [511:0] source_word = '0;
  int          source_position = 0;
  int          source_sof_at = -1;        // map_sof on this word position, once
  bit          source_skip_sof = 1'b0;     // next word 0 without map_sof
  bit          source_restart = 1'b0;      // start a new frame at the next word
  bit          source_hold = 1'b0;         // offer nothing until cleared
  bit          source_starve = 1'b0;       // hold once one group alone is emptiest, in a new position
  bit          starved [GROUPS][4];        // group, and its pointer in increments mod 4
  int          starved_group = 0;
  int          source_stop_fill = -1;      // hold once every lane has this many lane words unsent
  bit          offered_real = 1'b0;
  real         last_take_time = 0.0;

  function automatic void source_next();
    for (int i = 0; i < 16; i++) begin
      source_state = xorshift(source_state);
      source_word = {source_word[479:0], source_state};
    end
  endfunction

  function automatic logic source_sof();
    if (source_position == source_sof_at)
      return 1'b1;
    if (source_position == 0 && source_skip_sof)
      return 1'b0;
    return source_position == 0;
  endfunction

  always @(negedge clk_core) begin
    if (source_restart) begin
      source_position = 0;
      source_restart = 1'b0;
    end
    if (source_stop_reached())
      source_hold = 1'b1;
    if (source_mode == SOURCE_OFF || source_hold || (source_mode == SOURCE_GAPS && $urandom_range(7) == 0)) begin
      map_valid    <= 1'b0;
      map_data     <= random_word();
      map_sof      <= 1'($urandom());
      offered_real <= 1'b0;
    end else if (map_ready) begin
      map_valid    <= 1'b1;
      map_data     <= source_word;
      map_sof      <= source_sof();
      offered_real <= 1'b1;
    end else begin
      // a word that must not be taken
      map_valid    <= 1'b1;
      map_data     <= random_word();
      map_sof      <= 1'($urandom());
      offered_real <= 1'b0;
    end
  end

  // FRAMER MODEL
  bit          model_aligned = 1'b0;
  int          model_sequence = 0;
  int          model_position = 0;
  int          model_frame = 0;
  real         align_time = 0.0;
  int          sof_error_total = 0;
  int          frames_started = 0;
  logic [7:0]  bip_running [SLICES];
  logic [7:0]  bip_frames [int];         // frame * 4 + slice
  logic [15:0] tail_bytes [int];         // columns 15 and 16 of the overhead word
  logic [7:0]  bip_inserted [int];
  real         prefetch_time [int];      // frame -> when its table entry was read
  real         word0_time [int];
  int          candidate_mask [int];     // overhead candidates still open, frame * 4 + slice

  logic [31:0] lane_words [LANES][$];
  int          lane_tags  [LANES][$];    // -1, or frame * 16 + slice * 4 + part of an overhead increment
  int          lane_front [LANES];

  function automatic void model_realign();
    model_aligned = 1'b1;
    model_sequence++;
    align_time = $realtime;
    model_position = 0;
    model_frame = 0;
    for (int s = 0; s < SLICES; s++)
      bip_running[s] = 8'h00;
    bip_frames.delete();
    tail_bytes.delete();
    bip_inserted.delete();
    prefetch_time.delete();
    word0_time.delete();
    candidate_mask.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_words[lane].delete();
      lane_tags[lane].delete();
      lane_front[lane] = 0;
    end
    note(HISTORY_ALIGNED, 1);
  endfunction

  function automatic void model_take(input logic [511:0] word, input logic sof);
    int k, frame, row, column_word;
    if (!model_aligned) begin
      if (!sof)
        return;
      model_realign();
      prefetch_time[0] = $realtime;
    end

    if (sof != (model_position == 0)) begin
      sof_error_total++;
      note(HISTORY_SOF_ERRORS, sof_error_total > 65535 ? 65535 : sof_error_total);
    end

    k = model_position;
    frame = model_frame;
    row = k / ROW_WORDS;
    column_word = k % ROW_WORDS;
    if (k == 0) begin
      word0_time[frame] = $realtime;
      frames_started++;
      note(HISTORY_FRAME_COUNT, frames_started);
    end
    if (k == PREFETCH_WORD)
      prefetch_time[frame + 1] = $realtime;

    for (int s = 0; s < SLICES; s++) begin
      logic [127:0] slice_data = word[511 - 128 * s -: 128];
      logic [127:0] sent;
      int           lane = 4 * s + (k + frame) % 4;
      int           key = frame * 4 + s;

      // BIP-8 over columns 15 to 3824
      if (column_word == 0) begin
        bip_running[s] ^= slice_data[15:8] ^ slice_data[7:0];
      end else begin
        for (int j = 0; j < 16; j++)
          bip_running[s] ^= slice_data[8 * j +: 8];
      end

      if (k == 0) begin
        tail_bytes[key] = slice_data[15:0];
        bip_inserted[key] = (frame >= 2) ? bip_frames[key - 8] : 8'h00;
        for (int part = 0; part < 4; part++) begin
          lane_words[lane].push_back(32'h0);
          lane_tags[lane].push_back(frame * 16 + s * 4 + part);
        end
      end else begin
        sent = slice_data ^ keystream[k];
        for (int part = 0; part < 4; part++) begin
          lane_words[lane].push_back(sent[127 - 32 * part -: 32]);
          lane_tags[lane].push_back(-1);
        end
      end
    end

    model_position++;
    if (model_position == FRAME_WORDS) begin
      for (int s = 0; s < SLICES; s++) begin
        bip_frames[frame * 4 + s] = bip_running[s];
        bip_running[s] = 8'h00;
      end
      model_position = 0;
      model_frame++;
    end
  endfunction

  // OVERHEAD CANDIDATES
  // A frame's table bytes are not fixed where a host write or an oh_enable change meets the
  // prefetch, so every value that the specification allows is kept until the lanes decide.
  logic [63:0] candidates [$];
  bit          unwritten_reported = 1'b0;

  function automatic void table_values(input int slice, input int entry, input real prefetch_ns);
    logic [63:0] values [$];
    logic [63:0] masks  [$];
    int          count;
    values.push_back(64'h0);
    masks.push_back(64'h0);
    foreach (table_writes[i]) begin
      if (table_writes[i].slice != slice || table_writes[i].entry != entry)
        continue;
      if (table_writes[i].t_start > prefetch_ns)
        continue;
      count = values.size();
      for (int c = 0; c < count; c++) begin
        logic [63:0] value = (values[c] & ~table_writes[i].mask) | (table_writes[i].data & table_writes[i].mask);
        logic [63:0] mask = masks[c] | table_writes[i].mask;
        if (!table_writes[i].maybe && table_writes[i].t_end < prefetch_ns) begin
          values[c] = value;
          masks[c] = mask;
        end else begin
          values.push_back(value);
          masks.push_back(mask);
        end
      end
    end
    candidates.delete();
    foreach (values[c]) begin
      if (masks[c] != '1) begin
        if (!unwritten_reported)
          fail($sformatf("bench: frame needs table entry %0d of slice %0d, which was never written", entry, slice));
        unwritten_reported = 1'b1;
      end
      candidates.push_back(values[c]);
    end
  endfunction

  function automatic void overhead_candidates(input int frame, input int slice);
    logic [1:0]  oh_possible;
    logic [63:0] entries [$];
    real         prefetch_ns = prefetch_time.exists(frame) ? prefetch_time[frame] : 0.0;
    real         word0_ns = word0_time[frame];
    oh_possible = oh_enable_possible(prefetch_ns, word0_ns + 20.0);
    if (oh_possible[1]) begin
      table_values(slice, frame % 256, prefetch_ns);
      entries = candidates;
    end
    candidates.delete();
    if (oh_possible[0])
      candidates.push_back(64'h0);
    foreach (entries[i])
      candidates.push_back(entries[i]);
  endfunction

  function automatic logic [31:0] overhead_word(input int frame, input int slice, input int part, input logic [63:0] table_value);
    logic [127:0] increment;
    int           key = frame * 4 + slice;
    logic [7:0]   mfas = 8'(frame % 256);
    increment = {8'hF6, 8'hF6, 8'hF6, 8'h28, 8'h28, 8'(4 * slice + frame % 4),
                 mfas ^ table_value[63:56], table_value[55:48], bip_inserted[key] ^ table_value[47:40],
                 table_value[39:0], tail_bytes[key]};
    increment ^= keystream[0];
    return increment[127 - 32 * part -: 32];
  endfunction

  // open candidates that give this word, one bit each
  function automatic int overhead_matches(input int tag, input logic [31:0] seen);
    int frame = tag / 16;
    int slice = (tag / 4) % 4;
    int part = tag % 4;
    int key = frame * 4 + slice;
    int open = candidate_mask.exists(key) ? candidate_mask[key] : -1;
    int found = 0;
    overhead_candidates(frame, slice);
    foreach (candidates[c])
      if (c < 31 && open[c] && overhead_word(frame, slice, part, candidates[c]) == seen)
        found[c] = 1'b1;
    return found;
  endfunction

  function automatic bit lane_word_ok(input int lane, input int index, input logic [31:0] seen);
    int place = index - lane_front[lane];
    if (place < 0 || place >= lane_words[lane].size())
      return 1'b0;
    if (lane_tags[lane][place] < 0)
      return lane_words[lane][place] == seen;
    return overhead_matches(lane_tags[lane][place], seen) != 0;
  endfunction

  function automatic logic [31:0] lane_word_expected(input int lane, input int index);
    int place = index - lane_front[lane];
    if (place < 0 || place >= lane_words[lane].size())
      return 32'hDEAD_0000;
    if (lane_tags[lane][place] < 0)
      return lane_words[lane][place];
    overhead_candidates(lane_tags[lane][place] / 16, (lane_tags[lane][place] / 4) % 4);
    return overhead_word(lane_tags[lane][place] / 16, (lane_tags[lane][place] / 4) % 4, lane_tags[lane][place] % 4, candidates[0]);
  endfunction

  // LANE CHECKER
  bit          lanes_sending = 1'b0;
  int          sent_sequence = 0;
  int          start_sequence = 0;       // model sequence when the last start-up held every reset
  int          next_index = 0;
  bit          core_reset_pending = 1'b0;
  bit          tx_reset_pending = 1'b0;
  int          tx_limit_state = 0;
  int          tx_restart_limit = 0;
  int          underflows_seen = 0;
  int          words_checked = 0;
  int          restarts = 0;
  bit          late_start_reported = 1'b0;
  int          last_start_index = 0;
  int          tx_pin_word = -1;         // last word taken when rst_tx_n fell
  int          tx_resume_word = -1;      // first word taken after the exchange
  int          tx_resume_frame = -1;
  real         tx_rise_time = 0.0;
  real         start_time = -1.0;        // clk_tx edge that sent the first lane word of the last start
  real         fill_time = -1.0;         // clk_core edge that took the word giving every lane 32 lane words
  bit          fill_watch = 1'b0;
  bit          vectors_on = 1'b0;
  int          vector_words_checked = 0;
  logic [31:0] vector_lanes [VECTOR_FRAMES * LANES * VECTOR_WINDOW];
  logic [63:0] vector_setting [4 + SLICES * VECTOR_ENTRIES];
  logic [511:0] vector_inputs [32];

  function automatic int pushed_most();
    int most = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (lane_front[lane] + lane_words[lane].size() > most)
        most = lane_front[lane] + lane_words[lane].size();
    return most;
  endfunction

  function automatic int pushed_least();
    int least = lane_front[0] + lane_words[0].size();
    for (int lane = 1; lane < LANES; lane++)
      if (lane_front[lane] + lane_words[lane].size() < least)
        least = lane_front[lane] + lane_words[lane].size();
    return least;
  endfunction

  function automatic int lane_pushed(input int lane);
    return lane_front[lane] + lane_words[lane].size();
  endfunction

  // Lane g is in phase group g, and its count since the pointers cleared is the group's write pointer.
  // Within frame f only group (f + 3) mod 4 can be the single emptiest one.
  function automatic bit source_stop_reached();
    if (source_starve) begin
      for (int group = 0; group < GROUPS; group++) begin
        int  position = (lane_pushed(group) / 4) % 4;
        bit  alone = 1'b1;
        for (int other = 0; other < GROUPS; other++)
          if (other != group && lane_pushed(other) <= lane_pushed(group))
            alone = 1'b0;
        if (alone && !starved[group][position]) begin
          starved[group][position] = 1'b1;
          starved_group = group;
          source_starve = 1'b0;
          return 1'b1;
        end
      end
    end
    if (source_stop_fill >= 0 && pushed_least() - next_index >= source_stop_fill) begin
      source_stop_fill = -1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit cycle_matches(input logic [511:0] data, input logic [63:0] lane_map, input int index);
    for (int p = 0; p < LANES; p++)
      if (!lane_word_ok(int'(lane_map[4 * p +: 4]), index, data[32 * p +: 32]))
        return 1'b0;
    return 1'b1;
  endfunction

  // the map in force for this cycle, or -1
  function automatic int map_for_cycle(input logic [511:0] data, input int index);
    while (map_position + 1 < map_list.size() && map_deadline[map_position + 1] <= $realtime)
      map_position++;
    for (int j = map_position; j < map_list.size(); j++) begin
      if (map_from[j] > $realtime)
        break;
      if (cycle_matches(data, map_list[j], index))
        return j;
    end
    return -1;
  endfunction

  function automatic void commit_cycle(input logic [511:0] data, input logic [63:0] lane_map, input int index);
    for (int p = 0; p < LANES; p++) begin
      int lane = int'(lane_map[4 * p +: 4]);
      int place = index - lane_front[lane];
      int tag = lane_tags[lane][place];
      if (tag >= 0) begin
        int key = (tag / 16) * 4 + (tag / 4) % 4;
        candidate_mask[key] = overhead_matches(tag, data[32 * p +: 32]);
      end
    end

    // model vectors
    if (vectors_on && sent_sequence == 1) begin
      for (int window = 0; window < VECTOR_FRAMES; window++) begin
        int start = FRAME_WORDS * window - VECTOR_BEFORE;
        if (start < 0)
          start = 0;
        if (index >= start && index < start + VECTOR_WINDOW) begin
          for (int p = 0; p < LANES; p++) begin
            int lane = int'(lane_map[4 * p +: 4]);
            logic [31:0] wanted = vector_lanes[(window * LANES + lane) * VECTOR_WINDOW + index - start];
            if (data[32 * p +: 32] != wanted)
              fail($sformatf("lane %0d (logical %0d) word %0d is %08x, the model gives %08x", p, lane, index, data[32 * p +: 32], wanted));
            vector_words_checked++;
          end
        end
      end
    end

    // drop what has been sent
    for (int lane = 0; lane < LANES; lane++) begin
      while (lane_front[lane] <= index && lane_words[lane].size() > 0) begin
        void'(lane_words[lane].pop_front());
        void'(lane_tags[lane].pop_front());
        lane_front[lane]++;
      end
    end
    words_checked += LANES;
  endfunction

  // place of a stray word, to tell a wrong lane from a wrong index
  function automatic string where_is(input logic [31:0] value);
    for (int lane = 0; lane < LANES; lane++)
      for (int place = 0; place < lane_words[lane].size(); place++)
        if (lane_tags[lane][place] < 0 && lane_words[lane][place] == value)
          return $sformatf(" (logical %0d word %0d)", lane, lane_front[lane] + place);
    return "";
  endfunction

  function automatic void report_mismatch(input logic [511:0] data, input int index, input string context_text);
    logic [63:0] lane_map = map_list[map_position];
    string       text = "";
    int          shown = 0;
    for (int p = 0; p < LANES && shown < 3; p++) begin
      int lane = int'(lane_map[4 * p +: 4]);
      if (!lane_word_ok(lane, index, data[32 * p +: 32])) begin
        text = {text, $sformatf(" lane %0d (logical %0d) sent %08x, expected %08x%s;", p, lane, data[32 * p +: 32],
                                lane_word_expected(lane, index), where_is(data[32 * p +: 32]))};
        shown++;
      end
    end
    fail($sformatf("%s at lane word %0d:%s", context_text, index, text));
  endfunction

  function automatic void check_lanes(input logic [511:0] data);
    int index;
    int map_index;

    if (data == '0) begin
      if (lanes_sending) begin
        lanes_sending = 1'b0;
        late_start_reported = 1'b0;
        if (!core_reset_pending && !tx_reset_pending) begin
          underflows_seen++;
          note(HISTORY_UNDERFLOWS, underflows_seen);
          // Once the mapper has been quiet for longer than the write path takes, every word
          // taken is in the buffer, so the lanes may stop only when the emptiest lane is drained.
          if ($realtime - last_take_time > SETTLE_NS && next_index < pushed_least())
            fail($sformatf("the lanes stop at lane word %0d with %0d lane words still to send in the emptiest lane",
                           next_index, pushed_least() - next_index));
        end
      end

      // idle with far more than the start threshold written
      if (model_aligned && rst_core_n && rst_tx_n && !core_reset_pending && !tx_reset_pending
          && (sent_sequence == model_sequence || sent_sequence == start_sequence) && !late_start_reported
          && pushed_least() - next_index >= START_THRESHOLD + 48) begin
        fail($sformatf("the lanes stay idle with about %0d lane words in every lane", pushed_least() - next_index));
        late_start_reported = 1'b1;
      end
      return;
    end

    if (!model_aligned && model_sequence == start_sequence) begin
      fail($sformatf("the lanes send before any frame was taken (lane 0 %08x)", data[31:0]));
      return;
    end

    if (!lanes_sending) begin
      bit lane_reset_after_align = tx_reset_pending && tx_reset_time > align_time;
      restarts++;

      // after a lane reset only the default and the maps sent since
      if (tx_reset_pending && map_position < tx_map_entry)
        map_position = tx_map_entry;
      start_time = tx_rise_time;
      if (model_sequence != sent_sequence && !lane_reset_after_align) begin
        index = 0;
      end else if (tx_reset_pending) begin
        // A lane reset after the realignment, before the lanes had started, restarts them
        // in the new sequence.
        index = -1;
        for (int candidate = (model_sequence == sent_sequence) ? next_index : 0; candidate < pushed_most(); candidate++) begin
          if (map_for_cycle(data, candidate) >= 0) begin
            index = candidate;
            break;
          end
        end
        if (index < 0) begin
          bit old_map = 1'b0;
          for (int j = 0; j < tx_map_entry && !old_map; j++)
            for (int candidate = next_index; candidate < pushed_most() && !old_map; candidate++)
              if (cycle_matches(data, map_list[j], candidate)) begin
                fail($sformatf("after the lane reset the lanes restart on map %016x of before the reset", map_list[j]));
                old_map = 1'b1;
              end
          fail($sformatf("after the lane reset the lanes restart on no word of their sequences at or after %0d", next_index));
          lanes_sending = 1'b1;
          next_index = pushed_most();
          return;
        end
        if (tx_limit_state == 3 && index > tx_restart_limit)
          fail($sformatf("after the lane reset the lanes restart at word %0d, past the first word taken again (%0d)", index, tx_restart_limit));
      end else begin
        index = next_index;
      end
      if (pushed_least() - index < START_THRESHOLD)
        fail($sformatf("the lanes start at word %0d with at most %0d lane words in the emptiest lane", index, pushed_least() - index));
      last_start_index = index;
      if (tx_reset_pending && (model_sequence == sent_sequence || lane_reset_after_align)) begin
        tx_resume_word = resume_word;
        tx_resume_frame = resume_frame;
        check_tx_restart();
      end
      core_reset_pending = 1'b0;
      tx_reset_pending = 1'b0;
      tx_limit_state = 0;
      lanes_sending = 1'b1;
      sent_sequence = model_sequence;
    end else begin
      index = next_index;
    end

    map_index = map_for_cycle(data, index);
    if (map_index < 0) begin
      report_mismatch(data, index, sent_sequence != model_sequence ? "lanes carry the sequence from before the core reset" : "lane mismatch");
      next_index = index + 1;
      return;
    end
    map_position = map_index;
    commit_cycle(data, map_list[map_index], index);
    next_index = index + 1;
  endfunction

  always @(posedge clk_tx)
    tx_rise_time = $realtime;

  // LANE RESET IN TEST MODE
  // In test mode the pin is the reset state, so every clk_tx edge that samples rst_tx_n low
  // clears the lanes. They must stay at zero until the core has taken at least the start
  // threshold in words after the last such edge, because no start can come sooner.
  bit  lane_quiet = 1'b0;
  real lane_quiet_time = 0.0;           // last clk_tx edge that sampled the lane reset
  int  lane_quiet_words = 0;            // words taken by then
  int  lane_quiet_index = 0;            // next lane word at the first such edge
  int  lane_reset_edges = 0;

  always @(posedge clk_tx)
    if (resets_started && test_mode && rst_tx_n === 1'b0) begin
      if (!lane_quiet)
        lane_quiet_index = next_index;
      lane_quiet = 1'b1;
      lane_quiet_time = $realtime;
      lane_quiet_words = words_taken;
      lane_reset_edges++;
    end

  function automatic void check_lane_reset(input logic [511:0] data);
    string word = $sformatf("%08x on lane 0", data[31:0]);
    if (!lane_quiet)
      return;
    if (rst_tx_n === 1'b1 && words_taken - lane_quiet_words >= START_THRESHOLD) begin
      lane_quiet = 1'b0;
      return;
    end
    if (data === '0)
      return;
    for (int candidate = lane_quiet_index; candidate < pushed_most(); candidate++)
      if (map_for_cycle(data, candidate) >= 0) begin
        word = $sformatf("lane word %0d", candidate);
        break;
      end
    fail($sformatf("%s leaves at %0.3f ns, after the lane reset edge at %0.3f ns and before the lanes may restart",
                   word, tx_rise_time, lane_quiet_time));
    lane_quiet = 1'b0;
  endfunction

  // outputs are judged only once the bench has released the resets, since a gate-level
  // start from random state leaves them unknown until the reset synchronizers have acted
  always @(negedge clk_tx)
    if (resets_started) begin
      check_lane_reset(tx_data);
      check_lanes(tx_data);
    end

  // PASS-THROUGH
  logic [519:0] pt_one_back = '0;
  logic [519:0] pt_two_back = '0;
  int           pt_edges = 0;
  int           pt_checked = 0;

  always @(posedge clk_pt) begin
    logic [519:0] next_value;
    if (pt_edges >= 2) begin
      if (pt_out_data !== pt_two_back)
        fail("pt_out_data is not pt_in_data from two clk_pt edges earlier");
      pt_checked++;
    end
    pt_two_back = pt_one_back;
    pt_one_back = pt_in_data;
    pt_edges++;
    for (int i = 0; i < 17; i++)
      next_value = {next_value[487:0], $urandom()};
    pt_in_data <= next_value;
  end

  // RESET WINDOWS
  // A reset state rises at the second or third clock edge after its pin falls and falls at the
  // fourth or fifth edge after the pin rises. The last two pulses of each pin are kept with the
  // edges seen since each pin change, which give the cycles in which the state must be high and
  // those in which it may be. An edge at the same time as a pin change is counted the way that
  // gives the narrower must-window and the wider may-window.
  localparam int DOMAIN_CORE = 0;
  localparam int DOMAIN_APB  = 1;

  typedef struct {
    real fall_time;             // -1 for no pulse
    real rise_time;             // -1 while the pin is low
    int  fall_edges;
    int  rise_edges;
    bit  fall_on_edge;
    bit  rise_on_edge;
  } reset_pulse_t;

  reset_pulse_t reset_pulses [2][2];    // domain, then latest and previous pulse
  real          domain_edge_time [2] = '{-1.0, -1.0};

  initial begin
    for (int domain = 0; domain < 2; domain++) begin
      reset_pulses[domain][0] = '{0.0, -1.0, 0, 0, 1'b0, 1'b0};
      reset_pulses[domain][1] = '{-1.0, -1.0, 0, 0, 1'b0, 1'b0};
    end
  end

  function automatic void pin_fell(input int domain);
    reset_pulses[domain][1] = reset_pulses[domain][0];
    reset_pulses[domain][0] = '{$realtime, -1.0, 0, 0, same_time($realtime, domain_edge_time[domain]), 1'b0};
  endfunction

  function automatic void pin_rose(input int domain);
    reset_pulses[domain][0].rise_time = $realtime;
    reset_pulses[domain][0].rise_on_edge = same_time($realtime, domain_edge_time[domain]);
  endfunction

  function automatic void domain_edge(input int domain);
    domain_edge_time[domain] = $realtime;
    for (int i = 0; i < 2; i++) begin
      if (reset_pulses[domain][i].fall_time < 0.0)
        continue;
      if (same_time($realtime, reset_pulses[domain][i].fall_time))
        reset_pulses[domain][i].fall_on_edge = 1'b1;
      else
        reset_pulses[domain][i].fall_edges++;
      if (reset_pulses[domain][i].rise_time >= 0.0) begin
        if (same_time($realtime, reset_pulses[domain][i].rise_time))
          reset_pulses[domain][i].rise_on_edge = 1'b1;
        else
          reset_pulses[domain][i].rise_edges++;
      end
    end
  endfunction

  // State high for certain since the last edge. last_edge is 3 for the state itself and 4 for a
  // register output, which takes its reset value at the edge at which the state falls.
  function automatic bit state_must(input int domain, input int last_edge);
    bit result = 1'b0;
    for (int i = 0; i < 2; i++)
      if (reset_pulses[domain][i].fall_time >= 0.0 && reset_pulses[domain][i].fall_edges >= 3
          && (reset_pulses[domain][i].rise_time < 0.0
              || reset_pulses[domain][i].rise_edges + int'(reset_pulses[domain][i].rise_on_edge) <= last_edge))
        result = 1'b1;
    return result;
  endfunction

  function automatic bit state_may(input int domain);
    bit result = 1'b0;
    for (int i = 0; i < 2; i++)
      if (reset_pulses[domain][i].fall_time >= 0.0
          && reset_pulses[domain][i].fall_edges + int'(reset_pulses[domain][i].fall_on_edge) >= 2
          && (reset_pulses[domain][i].rise_time < 0.0 || reset_pulses[domain][i].rise_edges <= 4))
        result = 1'b1;
    return result;
  endfunction

  always @(negedge rst_core_n) pin_fell(DOMAIN_CORE);
  always @(posedge rst_core_n) pin_rose(DOMAIN_CORE);
  always @(posedge clk_core)   domain_edge(DOMAIN_CORE);
  always @(negedge rst_apb_n)  pin_fell(DOMAIN_APB);
  always @(posedge rst_apb_n)  pin_rose(DOMAIN_APB);
  always @(posedge clk_apb)    domain_edge(DOMAIN_APB);

  // Ports closed in reset
  // Judged at the falling edge, when the counts are settled. Test mode hands the pins to the
  // logic directly and is judged by the pin monitors below.
  bit  apb_must_reset = 1'b0;           // for the clk_apb cycle that ends at the next edge
  bit  apb_may_reset = 1'b0;
  bit  core_words_lost = 1'b0;          // words taken now are lost in the coming core reset
  bit  lost_aligned = 1'b0;
  int  lost_position = 0;
  int  lost_frames = 0;
  bit  lost_noted = 1'b0;
  int  words_lost = 0;

  always @(negedge clk_core) begin
    if (resets_started && !test_mode && state_must(DOMAIN_CORE, 4) && map_ready !== 1'b0)
      fail("map_ready is high while the core is in reset");
    if (core_words_lost && state_must(DOMAIN_CORE, 3)) begin
      core_words_lost = 1'b0;
      if (lost_noted) begin
        note(HISTORY_FRAME_COUNT, 0);
        note(HISTORY_ALIGNED, 0);
      end
    end
  end

  always @(negedge clk_apb) begin
    apb_must_reset = !test_mode && state_must(DOMAIN_APB, 3);
    apb_may_reset = !test_mode && state_may(DOMAIN_APB);
    if (resets_started && apb_must_reset && apb_pready !== 1'b0)
      fail("apb_pready is high while the register file is in reset");
  end

  // Lost words
  // A word taken after rst_core_n fell, before the core entered reset, may still reach the frame
  // counter. Its frame count and alignment are allowed for a moment, and the stimulus must keep
  // such words free of framing errors, since a sticky bit could not be predicted.
  function automatic bit lose_word(input logic sof);
    bit ends_frame;
    words_lost++;
    if (!lost_aligned) begin
      if (!sof)
        return 1'b0;
      lost_aligned = 1'b1;
      lost_position = 0;
      note(HISTORY_ALIGNED, 1);
      lost_noted = 1'b1;
    end
    if (sof != (lost_position == 0))
      fail("bench: a word lost in a core reset carries a framing error");
    if (lost_position == 0) begin
      lost_frames++;
      note(HISTORY_FRAME_COUNT, lost_frames);
      lost_noted = 1'b1;
    end
    ends_frame = lost_position == FRAME_WORDS - 1;
    lost_position = (lost_position + 1) % FRAME_WORDS;
    return ends_frame;
  endfunction

  // MAPPER PORT MONITOR
  bit  last_take_ended_frame = 1'b0;
  bit  ready_seen_high = 1'b0;
  bit  mark_seen = 1'b0;
  real mark_time = 0.0;
  int  mark_fill = 0;
  int  lows_before_mark = 0;
  int  boundaries_before_mark = 0;
  int  frames_after_mark = -1;
  real measure_start = 0.0;
  real measure_end = 0.0;
  int  measure_frames = 48;
  bit  measure_done = 1'b0;
  int  words_taken = 0;

  bit  ready_was_high = 1'b0;
  int  low_cycles = 0;
  bit  low_since_take = 1'b0;           // map_ready low since the last word taken, bubbles aside
  int  resume_word = -1;                // first word taken after the last such stretch
  int  resume_frame = -1;

  always @(posedge clk_core) begin
    bit taken;
    int fill;
    taken = (map_valid === 1'b1) && (map_ready === 1'b1);

    if (resets_started && test_mode && !rst_core_n && map_ready !== 1'b0)
      fail("map_ready is high while rst_core_n is low in test mode");

    // flow control before the mark
    if (rst_core_n && model_aligned && map_ready === 1'b1)
      ready_seen_high = 1'b1;
    if (rst_core_n && model_aligned && ready_seen_high && map_ready === 1'b0 && !mark_seen) begin
      if (LANE_STAGE_DEPTH == 1 && last_take_ended_frame) begin
        lows_before_mark++;
      end else begin
        mark_seen = 1'b1;
        mark_time = $realtime;
        mark_fill = pushed_most() - next_index;
      end
    end
    if (LANE_STAGE_DEPTH == 1 && last_take_ended_frame && map_ready === 1'b1)
      fail("map_ready is high in the cycle after word 955 at LANE_STAGE_DEPTH 1");

    // the mark in steady traffic
    if (rst_core_n && model_aligned && lanes_sending && !core_reset_pending && !tx_reset_pending
        && !(LANE_STAGE_DEPTH == 1 && last_take_ended_frame)) begin
      fill = pushed_most() - next_index;
      if (map_ready === 1'b0 && ready_was_high && fill < HIGH_WATER_MARK - 8)
        fail($sformatf("map_ready fell with about %0d lane words in the fullest lane", fill));
      low_cycles = (map_ready === 1'b0) ? low_cycles + 1 : 0;
      if (low_cycles == 40 && fill < HIGH_WATER_MARK - 40)
        fail($sformatf("map_ready held low for 40 cycles with about %0d lane words in the fullest lane", fill));
    end else begin
      low_cycles = 0;
    end
    ready_was_high = map_ready === 1'b1;

    // restart bound after a lane reset
    if (tx_limit_state == 1 && rst_tx_n && map_ready === 1'b0)
      tx_limit_state = 2;

    // The buffer is empty when the core resumes after a lane reset, so no low stretch
    // comes between the resume and the lanes' restart.
    if (map_ready === 1'b0 && !(LANE_STAGE_DEPTH == 1 && last_take_ended_frame))
      low_since_take = 1'b1;

    last_take_ended_frame = 1'b0;
    if (taken && core_words_lost) begin
      if (!offered_real)
        fail("a word was taken that was offered while map_ready was low");
      words_taken++;
      last_take_ended_frame = lose_word(map_sof);
    end else if (taken) begin
      if (!offered_real)
        fail("a word was taken that was offered while map_ready was low");
      if (tx_limit_state == 2) begin
        tx_restart_limit = pushed_most() + 4;
        tx_limit_state = 3;
      end
      if (low_since_take) begin
        resume_word = model_position;
        resume_frame = model_frame;
      end
      low_since_take = 1'b0;
      words_taken++;
      last_take_time = $realtime;
      last_take_ended_frame = model_aligned && model_position == FRAME_WORDS - 1;
      if (last_take_ended_frame && !mark_seen)
        boundaries_before_mark++;
      // the first frame after the mark is left out while the fill settles
      if (model_aligned && model_position == 0 && mark_seen && !measure_done) begin
        frames_after_mark++;
        if (frames_after_mark == 1)
          measure_start = $realtime;
        if (frames_after_mark == measure_frames + 1) begin
          measure_end = $realtime;
          measure_done = 1'b1;
        end
      end
      model_take(map_data, map_sof);
      if (fill_watch && model_aligned && pushed_least() >= START_THRESHOLD) begin
        fill_time = $realtime;
        fill_watch = 1'b0;
      end
    end

    // the mapper moves on for every word taken, lost or not
    if (taken) begin
      source_position = (source_position + 1) % FRAME_WORDS;
      if (source_position - 1 == source_sof_at)
        source_sof_at = -1;
      if (source_position == 1 && source_skip_sof)
        source_skip_sof = 1'b0;
      source_next();
    end
  end

  // RESET MONITORS
  real core_reset_time = 0.0;
  real tx_reset_time = 0.0;
  real apb_reset_time = 0.0;
  int  core_control_change = -1;
  int  apb_control_change = -1;
  int  apb_map_entry = -1;
  int  tx_map_entry = -1;
  bit  apb_reset_seen = 1'b0;

  always @(negedge rst_core_n) begin
    if (resets_started) begin
      core_reset_time = $realtime;
      if (!test_mode) begin
        core_words_lost = 1'b1;
        lost_aligned = model_aligned;
        lost_position = model_position;
        lost_frames = frames_started;
        lost_noted = 1'b0;
      end
      model_aligned = 1'b0;
      sof_error_total = 0;
      frames_started = 0;
      note(HISTORY_SOF_ERRORS, 0);
      note(HISTORY_FRAME_COUNT, 0);
      note(HISTORY_ALIGNED, 0);
      note(HISTORY_CORE_RESET, 1);
      core_reset_pending = 1'b1;
      ready_seen_high = 1'b0;
      control_change($realtime, NEVER, shadow_control[0], shadow_control[0], 1'b1);
      core_control_change = control_changes.size() - 1;
      #0.001;
      if (test_mode && map_ready !== 1'b0)
        fail("map_ready does not fall when rst_core_n falls in test mode");
    end
  end

  // After a core reset only the default and CONTROL as sent after the reset may be in force.
  always @(posedge rst_core_n) begin
    if (core_control_change >= 0) begin
      control_changes[core_control_change].t_end = $realtime;
      control_change($realtime, $realtime + RESEND_NS, shadow_control[0], shadow_control[0], 1'b1);
      core_control_change = -1;
    end
    note(HISTORY_CORE_RESET, 0);
  end

  always @(negedge rst_tx_n) begin
    if (resets_started) begin
      tx_reset_time = $realtime;
      tx_reset_pending = 1'b1;
      tx_pin_word = (model_position + FRAME_WORDS - 1) % FRAME_WORDS;
      resume_word = -1;
      tx_limit_state = 1;
      underflows_seen = 0;
      note(HISTORY_UNDERFLOWS, 0);
      note(HISTORY_TX_RESET, 1);
      map_expect(LANE_MAP_DEFAULT, $realtime, NEVER);
      tx_map_entry = map_list.size() - 1;
    end
  end

  // The default may stay in force only until the active map has been sent again, also one
  // applied while the lanes were in reset.
  always @(posedge rst_tx_n) begin
    if (resets_started) begin
      map_deadline[tx_map_entry] = $realtime + RESEND_NS;
      for (int j = tx_map_entry + 1; j < map_list.size(); j++)
        if (map_deadline[j] < $realtime + RESEND_NS)
          map_deadline[j] = $realtime + RESEND_NS;
      map_expect(shadow_active, tx_reset_time, $realtime + RESEND_NS);
    end
    note(HISTORY_TX_RESET, 0);
  end

  always @(negedge rst_apb_n) begin
    apb_reset_seen = 1'b1;
    if (resets_started) begin
      apb_reset_time = $realtime;
      control_change($realtime, NEVER, shadow_control[0], 1'b0, 1'b1);
      apb_control_change = control_changes.size() - 1;
      map_expect(LANE_MAP_DEFAULT, $realtime, NEVER);
      apb_map_entry = map_list.size() - 1;
      shadow_control = '0;
      shadow_map_lo = LANE_MAP_DEFAULT[31:0];
      shadow_map_hi = LANE_MAP_DEFAULT[63:32];
      shadow_active = LANE_MAP_DEFAULT;
      shadow_table_slice = '0;
      queued_slice = '0;
      #0.001;
      if (test_mode && apb_pready !== 1'b0)
        fail("apb_pready does not fall when rst_apb_n falls in test mode");
    end
  end

  always @(posedge rst_apb_n) begin
    if (apb_control_change >= 0)
      control_changes[apb_control_change].t_end = $realtime + RESEND_NS;
    if (apb_map_entry >= 0)
      map_deadline[apb_map_entry] = $realtime + RESEND_NS;
  end

  always @(posedge clk_apb)
    if (resets_started && test_mode && !rst_apb_n && apb_pready !== 1'b0)
      fail("apb_pready is high while rst_apb_n is low in test mode");

  // PORTS CLOSE ON AN EDGE
  // A change of map_ready or apb_pready is judged at the next falling edge of its clock, after
  // every process of its time step has run, because the order of events within a step is not
  // fixed. apb_pready may also follow the requester's own inputs. Nothing is judged in
  // test_mode, where the reset pins drive the logic directly.
  real  core_rise_time = -1.0;
  real  apb_rise_time = -1.0;
  real  ready_changes [$];
  real  pready_changes [$];
  real  request_changes [$];
  logic ready_last = 1'b0;
  logic ready_before = 1'b0;            // map_ready before its last change
  real  ready_change_time = -1.0;
  logic pready_last = 1'b0;
  logic pready_before = 1'b0;
  real  pready_change_time = -1.0;
  real  core_drop_time = -1.0;
  real  apb_drop_time = -1.0;
  int   core_close_edges = -1;          // clk_core edges since rst_core_n fell, -1 once map_ready is low
  int   apb_close_edges = -1;
  int   core_drops_between = 0;         // falls between edges with the port open
  int   apb_drops_between = 0;
  bit   port_drops_needed = 1'b0;
  real  change_time;

  function automatic bit request_changed_at(input real at);
    foreach (request_changes[i])
      if (same_time(request_changes[i], at))
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk_core) begin
    core_rise_time = $realtime;
    if (core_close_edges >= 0 && !same_time($realtime, core_drop_time))
      core_close_edges++;
  end

  always @(posedge clk_apb) begin
    apb_rise_time = $realtime;
    if (apb_close_edges >= 0 && !same_time($realtime, apb_drop_time))
      apb_close_edges++;
  end

  always @(map_ready) begin
    ready_before = ready_last;
    ready_last = map_ready;
    ready_change_time = $realtime;
    if (resets_started && !test_mode)
      ready_changes.push_back($realtime);
    if (map_ready === 1'b0)
      core_close_edges = -1;
  end

  always @(apb_pready) begin
    pready_before = pready_last;
    pready_last = apb_pready;
    pready_change_time = $realtime;
    if (resets_started && !test_mode)
      pready_changes.push_back($realtime);
    if (apb_pready === 1'b0)
      apb_close_edges = -1;
  end

  always @(apb_psel or apb_penable or apb_pwrite or apb_paddr or apb_pwdata or apb_pstrb or apb_pprot)
    request_changes.push_back($realtime);

  always @(negedge clk_core) begin
    while (ready_changes.size() != 0) begin
      change_time = ready_changes.pop_front();
      if (!same_time(change_time, core_rise_time))
        fail($sformatf("map_ready changes at %0.3f ns, between clk_core edges", change_time));
    end
    if (core_close_edges >= 3) begin
      if (map_ready === 1'b1)
        fail($sformatf("map_ready is still high at the third clk_core edge after rst_core_n fell at %0.3f ns", core_drop_time));
      core_close_edges = -1;
    end
  end

  always @(negedge clk_apb) begin
    while (pready_changes.size() != 0) begin
      change_time = pready_changes.pop_front();
      if (!same_time(change_time, apb_rise_time) && !request_changed_at(change_time))
        fail($sformatf("apb_pready changes at %0.3f ns, between clk_apb edges", change_time));
    end
    while (request_changes.size() != 0 && request_changes[0] < $realtime - apb_period)
      void'(request_changes.pop_front());
    if (apb_close_edges >= 3) begin
      if (apb_pready === 1'b1)
        fail($sformatf("apb_pready is still high at the third clk_apb edge after rst_apb_n fell at %0.3f ns", apb_drop_time));
      apb_close_edges = -1;
    end
  end

  // The port's level just before the pin fell is taken 1 ps later, once its own change, if
  // any, has been recorded. A port that closed with the pin needs no further watch.
  always @(negedge rst_core_n) begin
    core_drop_time = $realtime;
    #0.001;
    if (resets_started && !test_mode) begin
      if (!same_time(core_rise_time, core_drop_time)
          && (same_time(ready_change_time, core_drop_time) ? ready_before : map_ready) === 1'b1)
        core_drops_between++;
      if (!(same_time(ready_change_time, core_drop_time) && map_ready === 1'b0))
        core_close_edges = 0;
    end
  end

  always @(negedge rst_apb_n) begin
    apb_drop_time = $realtime;
    #0.001;
    if (resets_started && !test_mode) begin
      if (!same_time(apb_rise_time, apb_drop_time)
          && (same_time(pready_change_time, apb_drop_time) ? pready_before : apb_pready) === 1'b1)
        apb_drops_between++;
      if (!(same_time(pready_change_time, apb_drop_time) && apb_pready === 1'b0))
        apb_close_edges = 0;
    end
  end

  // FRAME STARTS AT THE PINS
  // A frame start is FAS_WORD on a lane followed by 28 and the lane marker, which names the
  // logical lane, so 40 bits identify it in scrambled traffic. Every physical lane whose
  // logical lane is in the phase group of the marker must show it in the same clk_tx cycle.
  localparam logic [31:0] FAS_WORD = 32'hF6F6_F628;
  logic [LANES-1:0] fas_lanes = '0;     // lanes with FAS_WORD in the last sending cycle
  int               frame_starts = 0;
  int               sending_cycles = 0;
  int               last_start_cycle = -1;      // -1 after a reset
  int               last_start_phase = 0;

  function automatic bit starts_fit(input logic [63:0] lane_map, input logic [LANES-1:0] marked,
                                    input logic [LANES-1:0][3:0] markers, input int phase);
    for (int p = 0; p < LANES; p++) begin
      if ((lane_map[4 * p +: 2] == 2'(phase)) != marked[p])
        return 1'b0;
      if (marked[p] && markers[p] != lane_map[4 * p +: 4])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void check_frame_starts(input logic [511:0] data);
    logic [LANES-1:0]       marked = '0;
    logic [LANES-1:0][3:0]  markers;
    int                     phase = -1;
    bit                     fits = 1'b0;
    int                     spacing;

    if (data == '0) begin
      fas_lanes = '0;
      if (core_reset_pending || tx_reset_pending)
        last_start_cycle = -1;
      return;
    end
    sending_cycles++;

    if (fas_lanes != '0) begin
      for (int p = 0; p < LANES; p++) begin
        markers[p] = data[32 * p + 16 +: 4];
        if (fas_lanes[p] && data[32 * p + 20 +: 12] == 12'h280)
          marked[p] = 1'b1;
      end
      for (int p = 0; p < LANES && phase < 0; p++)
        if (marked[p])
          phase = int'(markers[p]) % 4;
    end

    if (phase >= 0) begin
      for (int j = (map_position > 0 ? map_position - 1 : 0); j < map_list.size() && !fits; j++)
        if (map_from[j] <= $realtime)
          fits = starts_fit(map_list[j], marked, markers, phase);
      if (!fits) begin
        fail($sformatf("frame start of phase %0d on physical lanes %04x only, with markers %h", phase, marked, markers));
      end else begin
        spacing = sending_cycles - 1 - last_start_cycle;
        if (last_start_cycle >= 0 && (spacing % FRAME_WORDS != 0 || phase != (last_start_phase + spacing / FRAME_WORDS) % 4))
          fail($sformatf("frame start of phase %0d comes %0d lane words after one of phase %0d", phase, spacing, last_start_phase));
        frame_starts++;
        last_start_cycle = sending_cycles - 1;
        last_start_phase = phase;
      end
    end

    for (int p = 0; p < LANES; p++)
      fas_lanes[p] = data[32 * p +: 32] == FAS_WORD;
  endfunction

  always @(negedge clk_tx)
    if (resets_started)
      check_frame_starts(tx_data);

  // +trace_apb prints the bus at every clk_apb edge of a transfer
  bit trace_apb = 1'b0;

  always @(posedge clk_apb)
    if (trace_apb && apb_psel)
      $display("APB %0.1f ns: penable %b pwrite %b paddr %03x pwdata %08x pstrb %h | pready %b pslverr %b prdata %08x",
               $realtime, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_pstrb, apb_pready, apb_pslverr, apb_prdata);

  // APB
  // Transfers are queued and carried out by one driver process. Verilator copies a timed task
  // into every caller, so the callers only queue operations and wait, to hold the build time down.
  localparam int OP_WRITE       = 0;
  localparam int OP_EXPECT      = 1;
  localparam int OP_READ        = 2;
  localparam int OP_HISTORY     = 3;
  localparam int OP_STATUS      = 4;
  localparam int OP_APPLY       = 5;
  localparam int OP_TABLE_WRITE = 6;
  localparam int OP_TABLE_READ  = 7;
  localparam int OP_RAW         = 8;

  typedef struct {
    int          kind;
    logic [11:0] address;
    logic [31:0] data;         // write data, expected data, or the expected sticky bits
    logic [3:0]  strobe;
    int          slice;
    int          entry;
    bit          low_half;
    int          allowed;      // pslverr: 0 never, 1 at once, 2 either way
    int          history;
    string       name;
  } apb_op_t;

  apb_op_t     apb_ops [$];
  real         apb_last_edge = -1.0;
  localparam real APB_DRIVE_NS = 1.0;
  logic [1:0]  queued_slice = '0;
  logic [31:0] reply_data = '0;
  bit          reply_error = 1'b0;
  bit          reply_aborted = 1'b0;
  int          reply_waits = 0;
  int          reply_late_waits = 0;   // wait cycles with the register file surely out of reset
  bit          reply_in_reset = 1'b0;  // apb_pready high at an edge with the register file surely in reset
  bit          reply_cut = 1'b0;       // rst_apb_n fell during the transfer
  real         reply_start = 0.0;
  real         reply_end = 0.0;

  initial begin
    apb_op_t op;
    bit      must_reset;
    bit      may_reset;
    forever begin
      wait (apb_ops.size() != 0);
      op = apb_ops[0];
      reply_data = '0;
      reply_error = 1'b0;
      reply_aborted = 1'b0;
      reply_waits = 0;
      reply_late_waits = 0;
      reply_in_reset = 1'b0;

      // Inputs change a little after the clk_apb edge. Verilator lets a timed process's
      // nonblocking write at an edge reach the design's flops at that same edge, so the
      // driver never writes at the edge itself.
      if (!same_time($realtime, apb_last_edge + APB_DRIVE_NS)) begin
        @(posedge clk_apb);
        #(APB_DRIVE_NS);
      end

      // setup
      apb_reset_seen = !rst_apb_n;
      reply_start = $realtime;
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = op_writes(op.kind);
      apb_paddr   = op.address;
      apb_pwdata  = op_writes(op.kind) ? op.data : $urandom();
      apb_pstrb   = op_writes(op.kind) ? op.strobe : 4'h0;
      apb_pprot   = 3'($urandom());

      // access
      @(posedge clk_apb);
      #(APB_DRIVE_NS);
      apb_penable = 1'b1;
      // The register file serves the transfer until its reset state rises, so the requester
      // gives up only at an edge where rst_apb_n is low and that state must be high.
      forever begin
        @(posedge clk_apb);
        must_reset = apb_must_reset || (test_mode && !rst_apb_n);
        may_reset = apb_may_reset || (test_mode && !rst_apb_n);
        reply_cut = apb_reset_seen;
        if (apb_pready === 1'b1 && must_reset)
          reply_in_reset = 1'b1;
        if (!rst_apb_n && must_reset) begin
          reply_aborted = 1'b1;
          break;
        end
        if (apb_pready === 1'b1) begin
          reply_data = apb_prdata;
          reply_error = apb_pslverr;
          break;
        end
        if (apb_pready !== 1'b0)
          fail($sformatf("apb_pready is %b in an access to %03x", apb_pready, op.address));
        reply_waits++;
        if (!may_reset)
          reply_late_waits++;
        if (reply_waits > 300) begin
          fail($sformatf("APB access to %03x never ends", op.address));
          reply_aborted = 1'b1;
          break;
        end
      end
      reply_end = $realtime;
      apb_last_edge = $realtime;
      #(APB_DRIVE_NS);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      op_done(op);
      void'(apb_ops.pop_front());
    end
  end

  function automatic bit same_time(input real first, input real second);
    return first - second < 0.0005 && second - first < 0.0005;
  endfunction

  function automatic bit op_writes(input int kind);
    return kind == OP_WRITE || kind == OP_APPLY || kind == OP_TABLE_WRITE;
  endfunction

  task automatic apb_flush();
    wait (apb_ops.size() == 0);
  endtask

  function automatic void queue_op(input int kind, input logic [11:0] address, input logic [31:0] data, input string name = "");
    apb_op_t op;
    op.kind = kind;
    op.address = address;
    op.data = data;
    op.strobe = 4'hF;
    op.slice = 0;
    op.entry = 0;
    op.low_half = 1'b0;
    op.allowed = 0;
    op.history = 0;
    op.name = name;
    apb_ops.push_back(op);
  endfunction

  function automatic void queue_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    queue_op(OP_WRITE, address, data);
    apb_ops[apb_ops.size() - 1].strobe = strobe;
    if (address == ADDR_TABLE_SLICE && strobe[0])
      queued_slice = data[1:0];
  endfunction

  function automatic void queue_history(input logic [11:0] address, input int history, input string name);
    queue_op(OP_HISTORY, address, '0, name);
    apb_ops[apb_ops.size() - 1].history = history;
  endfunction

  function automatic void queue_table(input int kind, input int slice, input int entry, input bit low_half,
                                      input logic [31:0] data, input logic [3:0] strobe, input int allowed);
    if (queued_slice != 2'(slice))
      queue_write(ADDR_TABLE_SLICE, slice);
    queue_op(kind, ADDR_TABLE_BASE + 12'(8 * entry + 4 * low_half), data);
    apb_ops[apb_ops.size() - 1].slice = slice;
    apb_ops[apb_ops.size() - 1].entry = entry;
    apb_ops[apb_ops.size() - 1].low_half = low_half;
    apb_ops[apb_ops.size() - 1].strobe = strobe;
    apb_ops[apb_ops.size() - 1].allowed = allowed;
  endfunction

  function automatic void queue_apply(input int allowed);
    queue_op(OP_APPLY, ADDR_LANE_MAP_APPLY, 32'h1);
    apb_ops[apb_ops.size() - 1].allowed = allowed;
  endfunction

  // checks and shadows once a transfer has ended
  function automatic void op_done(input apb_op_t op);
    bit plain = op.kind == OP_WRITE || op.kind == OP_EXPECT || op.kind == OP_READ || op.kind == OP_HISTORY || op.kind == OP_STATUS;
    // A register access waits only while the register file may be in reset.
    if (plain && (reply_aborted || reply_error || reply_late_waits != 0 || reply_in_reset))
      fail($sformatf("register access to %03x: aborted %0d, pslverr %0d, %0d wait cycles, %0d of them out of reset, ended in reset %0d",
                     op.address, reply_aborted, reply_error, reply_waits, reply_late_waits, reply_in_reset));
    // Shadows were set back when rst_apb_n fell, so only raw transfers may straddle a fall.
    if (reply_cut && !reply_aborted && op.kind != OP_RAW)
      fail($sformatf("bench: a transfer to %03x ended after rst_apb_n fell", op.address));
    case (op.kind)
      OP_WRITE:       register_written(op.address, op.data, op.strobe);
      OP_EXPECT:      if (reply_data !== op.data) fail($sformatf("%s reads %08x, expected %08x", op.name, reply_data, op.data));
      OP_HISTORY:     if (reply_data[31:16] != 0 || !held(op.history, reply_start - STATUS_AGE_NS, reply_end, int'(reply_data)))
                        fail($sformatf("%s reads %0d, which the bench never saw in force", op.name, reply_data));
      OP_STATUS:      status_read(op.data);
      OP_APPLY:       apply_done(op.allowed);
      OP_TABLE_WRITE: table_write_done(op);
      OP_TABLE_READ:  table_read_done(op);
      default:        ;
    endcase
  endfunction

  function automatic void register_written(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] merged;
    if (address == ADDR_CONTROL) begin
      merged = shadow_control;
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          merged[8 * b +: 8] = data[8 * b +: 8];
      merged = merged & 32'h1;
      if (merged[0] != shadow_control[0])
        control_change(reply_end, reply_end + CONTROL_NS, rst_core_n ? shadow_control[0] : merged[0], merged[0], 1'b0);
      shadow_control = merged;
    end
    for (int b = 0; b < 4; b++) begin
      if (address == ADDR_LANE_MAP_LO && strobe[b])
        shadow_map_lo[8 * b +: 8] = data[8 * b +: 8];
      if (address == ADDR_LANE_MAP_HI && strobe[b])
        shadow_map_hi[8 * b +: 8] = data[8 * b +: 8];
    end
    if (address == ADDR_TABLE_SLICE && strobe[0])
      shadow_table_slice = data[1:0];
  endfunction

  function automatic void status_read(input logic [31:0] sticky);
    real from_ns = reply_start - STATUS_AGE_NS;
    if (reply_data[31:6] != 0)
      fail($sformatf("STATUS reads %08x, with bits above 5 set", reply_data));
    if (reply_data[STATUS_SOF_ERROR] != sticky[STATUS_SOF_ERROR])
      fail($sformatf("STATUS.sof_error reads %0d, expected %0d", reply_data[STATUS_SOF_ERROR], sticky[STATUS_SOF_ERROR]));
    if (reply_data[STATUS_UNDERFLOW] != sticky[STATUS_UNDERFLOW])
      fail($sformatf("STATUS.underflow reads %0d, expected %0d", reply_data[STATUS_UNDERFLOW], sticky[STATUS_UNDERFLOW]));
    if (!held(HISTORY_ALIGNED, from_ns, reply_end, int'(reply_data[STATUS_ALIGNED])))
      fail($sformatf("STATUS.aligned reads %0d", reply_data[STATUS_ALIGNED]));
    if (!held(HISTORY_CORE_RESET, from_ns, reply_end, int'(reply_data[STATUS_CORE_IN_RESET])))
      fail($sformatf("STATUS.core_in_reset reads %0d", reply_data[STATUS_CORE_IN_RESET]));
    if (!held(HISTORY_TX_RESET, from_ns, reply_end, int'(reply_data[STATUS_TX_IN_RESET])))
      fail($sformatf("STATUS.tx_in_reset reads %0d", reply_data[STATUS_TX_IN_RESET]));
  endfunction

  // apply, delayed while a crossing is in flight
  function automatic void apply_done(input int allowed);
    if (reply_aborted || (allowed == 0 && reply_error) || (allowed == 1 && !reply_error))
      fail($sformatf("apply: aborted %0d, pslverr %0d", reply_aborted, reply_error));
    if (allowed == 1 && reply_waits != 0)
      fail("an apply during the lane reset waits instead of ending at once");
    if (!reply_aborted && !reply_error) begin
      shadow_active = {shadow_map_hi, shadow_map_lo};
      map_expect(shadow_active, reply_start, reply_end + 16.0 * apb_period + 3.0 * tx_period);
    end
  endfunction

  function automatic void table_write_done(input apb_op_t op);
    table_write_t record;
    if (reply_aborted || (op.allowed == 0 && reply_error) || (op.allowed == 1 && !reply_error))
      fail($sformatf("table write to slice %0d entry %0d: aborted %0d, pslverr %0d", op.slice, op.entry, reply_aborted, reply_error));
    if (op.allowed == 1 && reply_waits != 0)
      fail("a table write during the core reset waits instead of ending at once");
    if (reply_aborted || (reply_error && op.allowed != 2))
      return;
    record.slice = op.slice;
    record.entry = op.entry;
    record.data = op.low_half ? {32'h0, op.data} : {op.data, 32'h0};
    record.mask = '0;
    for (int b = 0; b < 4; b++)
      if (op.strobe[b])
        record.mask[(op.low_half ? 0 : 32) + 8 * b +: 8] = 8'hFF;
    record.t_start = reply_start;
    record.t_end = reply_end;
    record.maybe = reply_error;
    table_writes.push_back(record);
  endfunction

  function automatic void table_read_done(input apb_op_t op);
    if (reply_aborted || (op.allowed == 0 && reply_error) || (op.allowed == 1 && !reply_error))
      fail($sformatf("table read of slice %0d entry %0d: aborted %0d, pslverr %0d", op.slice, op.entry, reply_aborted, reply_error));
    if (op.allowed == 1 && reply_waits != 0)
      fail("a table read during the core reset waits instead of ending at once");
    if (reply_error && reply_data !== 32'h0)
      fail($sformatf("table read with pslverr returns %08x, not 0", reply_data));
    if (!reply_error && !reply_aborted && !table_read_ok(op.slice, op.entry, op.low_half, reply_data))
      fail($sformatf("table read of slice %0d entry %0d half %0d returns %08x", op.slice, op.entry, op.low_half, reply_data));
  endfunction

  // the entry as the host sees it, with writes that may or may not have landed
  function automatic bit table_read_ok(input int slice, input int entry, input bit low_half, input logic [31:0] data);
    logic [63:0] values [$];
    logic [63:0] masks  [$];
    int          count;
    values.push_back(64'h0);
    masks.push_back(64'h0);
    foreach (table_writes[i]) begin
      if (table_writes[i].slice != slice || table_writes[i].entry != entry)
        continue;
      count = values.size();
      for (int c = 0; c < count; c++) begin
        logic [63:0] value = (values[c] & ~table_writes[i].mask) | (table_writes[i].data & table_writes[i].mask);
        logic [63:0] mask = masks[c] | table_writes[i].mask;
        if (table_writes[i].maybe) begin
          values.push_back(value);
          masks.push_back(mask);
        end else begin
          values[c] = value;
          masks[c] = mask;
        end
      end
    end
    foreach (values[c]) begin
      logic [31:0] value = low_half ? values[c][31:0] : values[c][63:32];
      logic [31:0] mask = low_half ? masks[c][31:0] : masks[c][63:32];
      if ((data & mask) == (value & mask))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // REGISTER TASKS
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    queue_write(address, data, strobe);
    apb_flush();
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] wanted, input string name);
    queue_op(OP_EXPECT, address, wanted, name);
    apb_flush();
  endtask

  function automatic void queue_register_checks();
    queue_op(OP_EXPECT, ADDR_ID, ID_VALUE, "ID");
    queue_op(OP_EXPECT, ADDR_CONTROL, shadow_control, "CONTROL");
    queue_op(OP_EXPECT, ADDR_LANE_MAP_LO, shadow_map_lo, "LANE_MAP_LO");
    queue_op(OP_EXPECT, ADDR_LANE_MAP_HI, shadow_map_hi, "LANE_MAP_HI");
    queue_op(OP_EXPECT, ADDR_ACTIVE_MAP_LO, shadow_active[31:0], "ACTIVE_MAP_LO");
    queue_op(OP_EXPECT, ADDR_ACTIVE_MAP_HI, shadow_active[63:32], "ACTIVE_MAP_HI");
    queue_op(OP_EXPECT, ADDR_TABLE_SLICE, {30'h0, shadow_table_slice}, "TABLE_SLICE");
  endfunction

  task automatic check_registers();
    apb_flush();
    queue_register_checks();
    apb_flush();
  endtask

  // counts and status against recent history
  task automatic check_counts(input bit sof_sticky, input bit underflow_sticky);
    logic [31:0] sticky = '0;
    sticky[STATUS_SOF_ERROR] = sof_sticky;
    sticky[STATUS_UNDERFLOW] = underflow_sticky;
    queue_history(ADDR_FRAME_COUNT, HISTORY_FRAME_COUNT, "FRAME_COUNT");
    queue_history(ADDR_SOF_ERROR_COUNT, HISTORY_SOF_ERRORS, "SOF_ERROR_COUNT");
    queue_history(ADDR_UNDERFLOW_COUNT, HISTORY_UNDERFLOWS, "UNDERFLOW_COUNT");
    queue_op(OP_STATUS, ADDR_STATUS, sticky);
    apb_flush();
  endtask

  task automatic apply_map(input int allowed);
    queue_apply(allowed);
    apb_flush();
  endtask

  task automatic set_map(input logic [63:0] lane_map);
    queue_write(ADDR_LANE_MAP_LO, lane_map[31:0]);
    queue_write(ADDR_LANE_MAP_HI, lane_map[63:32]);
    queue_apply(0);
    apb_flush();
  endtask

  task automatic select_slice(input int slice);
    if (queued_slice != 2'(slice))
      queue_write(ADDR_TABLE_SLICE, slice);
    apb_flush();
  endtask

  task automatic table_write(input int slice, input int entry, input bit low_half, input logic [31:0] data,
                             input logic [3:0] strobe, input int allowed);
    queue_table(OP_TABLE_WRITE, slice, entry, low_half, data, strobe, allowed);
    apb_flush();
  endtask

  task automatic table_read(input int slice, input int entry, input bit low_half, input int allowed);
    queue_table(OP_TABLE_READ, slice, entry, low_half, '0, 4'h0, allowed);
    apb_flush();
  endtask

  // a transfer with no checks, for the runs that cut one short
  task automatic raw_transfer(input bit write, input logic [11:0] address);
    queue_op(write ? OP_WRITE : OP_RAW, address, '0);
    apb_ops[apb_ops.size() - 1].kind = OP_RAW;
    apb_flush();
  endtask

  task automatic wait_status_bit(input int bit_index, input bit value);
    for (int tries = 0; tries < 100; tries++) begin
      queue_op(OP_READ, ADDR_STATUS, '0);
      apb_flush();
      if (reply_data[bit_index] == value)
        return;
    end
    fail($sformatf("STATUS bit %0d never reads %0d", bit_index, value));
  endtask

  // SETTINGS
  logic [63:0] table_plan [int];          // slice * 256 + entry

  function automatic logic [63:0] plan_value(input int slice, input int entry);
    if (table_plan.exists(slice * 256 + entry))
      return table_plan[slice * 256 + entry];
    return {8'h00, 8'(entry * 7 + slice), 8'h00, 8'(slice), 8'(entry), 24'h5A_C3_0F ^ 24'(entry * 9731 + slice * 77)};
  endfunction

  // queued only, so that the writes go on while traffic runs
  function automatic void queue_entries(input int first, input int last);
    for (int entry = first; entry <= last; entry++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        logic [63:0] value = plan_value(slice, entry % 256);
        queue_table(OP_TABLE_WRITE, slice, entry % 256, 1'b0, value[63:32], 4'hF, 0);
        queue_table(OP_TABLE_WRITE, slice, entry % 256, 1'b1, value[31:0], 4'hF, 0);
      end
    end
  endfunction

  task automatic load_vectors();
    $readmemh("tb/vectors/setting.hex", vector_setting);
    $readmemh("tb/vectors/lanes.hex", vector_lanes);
    $readmemh("tb/vectors/input_head.hex", vector_inputs);
    if (vector_setting[3] != VECTOR_ENTRIES)
      fail("tb/vectors/setting.hex does not hold the expected number of table entries");
    for (int s = 0; s < SLICES; s++)
      for (int e = 0; e < VECTOR_ENTRIES; e++)
        table_plan[s * 256 + e] = vector_setting[4 + s * VECTOR_ENTRIES + e];
  endtask

  // vector setting, most entries written while traffic runs
  task automatic program_setting(input int last_entry);
    queue_entries(0, 1);
    queue_write(ADDR_CONTROL, 32'h1);
    queue_write(ADDR_LANE_MAP_LO, vector_setting[2][31:0]);
    queue_write(ADDR_LANE_MAP_HI, vector_setting[2][63:32]);
    queue_apply(0);
    apb_flush();
    queue_entries(2, last_entry);
  endtask

  task automatic start_source(input logic [31:0] seed, input int mode);
    source_state = seed;
    source_next();
    source_mode = mode;
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_frame_word(input int frame, input int position);
    if (model_aligned && (model_frame > frame || (model_frame == frame && model_position > position)))
      fail($sformatf("bench: frame %0d word %0d had passed before the step that waits for it", frame, position));
    wait (model_aligned && (model_frame > frame || (model_frame == frame && model_position >= position)));
  endtask

  task automatic wait_sent(input int index);
    wait (lanes_sending && sent_sequence == model_sequence && next_index > index);
  endtask

  task automatic wait_offered_word(input real offset);
    do begin
      @(posedge clk_core);
      #(offset);
    end while (map_ready !== 1'b1 || map_valid !== 1'b1);
  endtask

  // PARTS
  // A run may hold a second part, folded in from a run of its own. The end-of-run checks are
  // made for each part on the counts since the part's start-up.
  function automatic tally_t tally_now();
    tally_t now;
    now.words_taken = words_taken;
    now.words_checked = words_checked;
    now.pt_checked = pt_checked;
    now.restarts = restarts;
    now.frame_starts = frame_starts;
    now.core_drops = core_drops_between;
    now.apb_drops = apb_drops_between;
    now.words_lost = words_lost;
    return now;
  endfunction

  function automatic void end_part();
    tally_t now = tally_now();
    int     core_drops = now.core_drops - part_base.core_drops;
    int     apb_drops = now.apb_drops - part_base.apb_drops;
    int     lost = now.words_lost - part_base.words_lost;
    if (now.words_checked == part_base.words_checked)
      fail($sformatf("no lane word was checked in part %s", part_name));
    if (now.pt_checked == part_base.pt_checked)
      fail($sformatf("the pass-through was not checked in part %s", part_name));
    $display("ports: rst_core_n fell %0d times between clk_core edges with map_ready high, rst_apb_n %0d times between clk_apb edges with apb_pready high, %0d words lost in core resets",
             core_drops, apb_drops, lost);
    if (port_drops_needed && (core_drops == 0 || apb_drops == 0))
      fail($sformatf("bench: part %s did not drop both rst_core_n and rst_apb_n between edges with the port open", part_name));
    if (port_drops_needed && lost == 0)
      fail($sformatf("bench: no word was taken between a fall of rst_core_n and the core reset in part %s", part_name));
    $display("part %s: %0d words taken, %0d lane words and %0d pass-through cycles checked, %0d lane starts, %0d frame starts, %0.0f to %0.0f ns",
             part_name, now.words_taken - part_base.words_taken, now.words_checked - part_base.words_checked,
             now.pt_checked - part_base.pt_checked, now.restarts - part_base.restarts,
             now.frame_starts - part_base.frame_starts, part_start_ns, $realtime);
  endfunction

  // time after which all four clocks repeat their edges from time 0
  function automatic longint clock_pattern_ps();
    longint periods [4];
    longint pattern = 1;
    periods = '{longint'(core_period * 1000.0), longint'(tx_period * 1000.0),
                longint'(pt_period * 1000.0), longint'(apb_period * 1000.0)};
    foreach (periods[i]) begin
      longint a = pattern;
      longint b = periods[i];
      while (b != 0) begin
        longint rest = a % b;
        a = b;
        b = rest;
      end
      pattern = pattern / a * periods[i];
    end
    return pattern;
  endfunction

  // The setting goes back to its reset values first, so that no window of the earlier
  // oh_enable or lane map is still open when the next part starts. The part then starts where
  // the clock pattern repeats, so its stimulus meets every clock in the phase of its own run.
  task automatic next_part(input string name);
    longint pattern = clock_pattern_ps();
    real    now_ns;
    real    wait_ns;
    longint now_ps;
    end_part();

    // setting back to reset values
    if (shadow_control != '0)
      queue_write(ADDR_CONTROL, 32'h0);
    if (shadow_active != LANE_MAP_DEFAULT) begin
      queue_write(ADDR_LANE_MAP_LO, LANE_MAP_DEFAULT[31:0]);
      queue_write(ADDR_LANE_MAP_HI, LANE_MAP_DEFAULT[63:32]);
      queue_apply(0);
    end
    apb_flush();
    #(CONTROL_NS);

    // $realtime goes through a real first, because Verilator rounds it to whole ns inside a cast.
    now_ns = $realtime;
    now_ps = longint'(now_ns * 1000.0);
    wait_ns = real'((now_ps / pattern + 1) * pattern - now_ps) / 1000.0;
    #(wait_ns);
    part_name = name;
    part_start_ns = $realtime;
    watchdog_ns = WATCHDOG_NS;
    port_drops_needed = 1'b0;
  endtask

  // source and lane checker as at time 0
  function automatic void clear_run_state();
    source_position = 0;
    source_sof_at = -1;
    source_skip_sof = 1'b0;
    source_restart = 1'b0;
    source_hold = 1'b0;
    source_starve = 1'b0;
    source_stop_fill = -1;
    start_sequence = model_sequence;
    core_reset_pending = 1'b0;
    tx_reset_pending = 1'b0;
    tx_limit_state = 0;
    late_start_reported = 1'b0;
    tx_pin_word = -1;
    tx_resume_word = -1;
    tx_resume_frame = -1;
    resume_word = -1;
    resume_frame = -1;
    lane_quiet = 1'b0;
  endfunction

  // RESETS
  // Called again for a part folded into a run, start_up drops every pin with the earlier
  // part's traffic running and leaves the reset monitors to set the shadows, maps and
  // histories. The bench's own state goes back to that of time 0 once the lanes are quiet.
  task automatic start_up();
    bit again = resets_started;
    if (again)
      source_mode = SOURCE_OFF;
    rst_core_n = 1'b0;
    rst_tx_n = 1'b0;
    rst_apb_n = 1'b0;
    if (!again) begin
      shadow_control = '0;
      shadow_map_lo = LANE_MAP_DEFAULT[31:0];
      shadow_map_hi = LANE_MAP_DEFAULT[63:32];
      shadow_active = LANE_MAP_DEFAULT;
      shadow_table_slice = '0;
      map_expect(LANE_MAP_DEFAULT, 0.0, 0.0);
      for (int kind = HISTORY_FRAME_COUNT; kind <= HISTORY_TX_RESET; kind++)
        note(kind, 0);
    end
    #30.3;
    if (again)
      clear_run_state();
    rst_apb_n = 1'b1;
    #3.1;
    rst_tx_n = 1'b1;
    #2.7;
    rst_core_n = 1'b1;
    resets_started = 1'b1;
    @(posedge clk_apb);
    if (again)
      part_base = tally_now();
  endtask

  task automatic pulse(input int which, input real width);
    case (which)
      0: rst_core_n = 1'b0;
      1: rst_tx_n = 1'b0;
      default: rst_apb_n = 1'b0;
    endcase
    #(width);
    case (which)
      0: rst_core_n = 1'b1;
      1: rst_tx_n = 1'b1;
      default: rst_apb_n = 1'b1;
    endcase
  endtask

  // the source must give exactly the model's words
  int source_check_words = 32;                 // a variable, so that Verilator keeps the loop

  function automatic void check_source_words();
    logic [31:0]  state = vector_setting[0][31:0];
    logic [511:0] word;
    for (int i = 0; i < source_check_words; i++) begin
      for (int d = 0; d < source_check_words / 2; d++) begin
        state = xorshift(state);
        word = {word[479:0], state};
      end
      if (word != vector_inputs[i])
        fail($sformatf("source word %0d differs from tb/vectors/input_head.hex", i));
    end
  endfunction

  // RUN: WORKLOAD
  task automatic run_workload();
    int frame_cycles;
    tx_period = 1.215;
    watchdog_ns = 100000.0;
    load_vectors();
    start_up();
    check_registers();
    check_counts(1'b0, 1'b0);
    program_setting(measure_frames + 4);

    check_source_words();

    vectors_on = 1'b1;
    start_source(vector_setting[0][31:0], SOURCE_FULL);
    wait (measure_done);
    frame_cycles = int'($ceil((measure_end - measure_start) / core_period / measure_frames));
    $display("FIGURE frame_cycles %0d", frame_cycles);
    $display("workload: mark reached at %0.1f ns, %0d frames in %0.1f ns", mark_time, measure_frames, measure_end - measure_start);
    check_registers();
    check_counts(1'b0, 1'b0);
    queue_write(12'h100, 32'hFFFF_FFFF);
    queue_op(OP_EXPECT, 12'h100, 32'h0, "unlisted address 100");
    queue_op(OP_EXPECT, 12'h7FC, 32'h0, "unlisted address 7FC");
    apb_flush();
    if (underflows_seen != 0)
      fail($sformatf("%0d lane underflows in the workload", underflows_seen));
    if (vector_words_checked != VECTOR_FRAMES * LANES * VECTOR_WINDOW)
      fail($sformatf("%0d lane words compared with the model, expected %0d", vector_words_checked, VECTOR_FRAMES * LANES * VECTOR_WINDOW));
  endtask

  // RUN: BURST
  task automatic run_burst();
    tx_period = 1.01;
    start_up();
    start_source(32'h0BAD_F00D, SOURCE_FULL);
    wait (mark_seen);
    $display("burst: mark after %0d frame boundaries, %0d map_ready-low cycles before it, fill about %0d",
             boundaries_before_mark, lows_before_mark, mark_fill);
    if (LANE_STAGE_DEPTH == 2 && lows_before_mark != 0)
      fail($sformatf("map_ready low for %0d cycles before the mark at LANE_STAGE_DEPTH 2", lows_before_mark));
    if (LANE_STAGE_DEPTH == 1 && lows_before_mark != boundaries_before_mark)
      fail($sformatf("map_ready low for %0d cycles over %0d frame boundaries at LANE_STAGE_DEPTH 1", lows_before_mark, boundaries_before_mark));
    if (boundaries_before_mark < 3)
      fail("the burst reached the mark before three frame boundaries, so it proves little");
    if (mark_fill < HIGH_WATER_MARK - 8)
      fail($sformatf("map_ready fell with about %0d lane words in flight, below the mark of %0d", mark_fill, HIGH_WATER_MARK));
    wait_core_cycles(300);
    if (underflows_seen != 0)
      fail("underflow in the burst");
  endtask

  // RUN: RESET_CORE
  task automatic run_reset_core();
    tx_period = 1.215;
    load_vectors();
    start_up();
    program_setting(VECTOR_ENTRIES - 1);
    start_source(32'h1234_5678, SOURCE_FULL);
    apb_flush();
    wait_frame_word(model_frame + 1, 300);
    wait_sent(next_index + 100);

    // a framing error first, so that the reset has a count to clear
    source_sof_at = (source_position + 50) % FRAME_WORDS;
    if (source_sof_at == 0)
      source_sof_at = 1;
    wait (sof_error_total == 1);
    #(STATUS_AGE_NS);
    check_counts(1'b1, 1'b0);
    reg_write(ADDR_STATUS, 32'h1 << STATUS_SOF_ERROR);
    check_counts(1'b0, 1'b0);

    // one cycle, the mapper carries on mid-frame
    #0.33;
    pulse(0, core_period);
    wait_frame_word(0, 500);
    wait_sent(400);
    check_registers();
    check_counts(1'b0, 1'b0);
    wait_frame_word(1, 200);

    // long, the mapper starts a new frame
    #0.71;
    pulse(0, 80.0);
    source_restart = 1'b1;
    wait_frame_word(1, 400);
    wait_sent(FRAME_WORDS + 200);
    check_registers();
    check_counts(1'b0, 1'b0);

    // test mode with scan_en low, traffic must carry on
    #0.37;
    test_mode = 1'b1;
    wait_core_cycles(400);
    if (!lanes_sending || map_ready !== 1'b1)
      fail("traffic stops when test_mode rises with every reset pin high");
    check_counts(1'b0, 1'b0);

    // each reset in test mode, taken from its pin
    #0.41;
    pulse(0, 3.0);
    source_restart = 1'b1;
    wait_frame_word(0, 300);
    wait_sent(200);
    #0.23;
    pulse(1, 4.0);
    wait (!tx_reset_pending);
    wait_sent(next_index + 200);
    #0.19;
    pulse(2, 15.0);
    check_registers();
    check_counts(1'b0, 1'b0);
    lane_reset_at_start();
    test_mode = 1'b0;
    wait_sent(next_index + 200);
    check_registers();
    if (underflows_seen != 0)
      fail("a core reset was counted as an underflow by the lanes");
  endtask

  // LANE RESET AT A START
  // In test mode a lane reset can cover a single clk_tx edge. The time from the take of the word
  // that gives every lane 32 lane words to the first lane word sent is measured on one start. On
  // the next two starts the pulse covers the second or third clk_tx edge before that first word
  // would go out, and the lanes must stay at zero until they start again after the exchange.
  task automatic lane_reset_at_start();
    real latency = 0.0;
    for (int trial = 0; trial < 3; trial++) begin
      #0.43;
      rst_core_n = 1'b0;
      rst_tx_n = 1'b0;
      #4.0;
      rst_core_n = 1'b1;
      rst_tx_n = 1'b1;
      source_restart = 1'b1;
      fill_time = -1.0;
      fill_watch = 1'b1;
      wait (fill_time >= 0.0);
      if (trial == 0) begin
        wait (lanes_sending);
        latency = start_time - fill_time;
        if (latency < 4.0 * tx_period)
          fail($sformatf("bench: the lanes started %0.3f ns after the word that filled them", latency));
      end else begin
        #(fill_time + latency - 3.0 * tx_period - 0.05 - $realtime);
        rst_tx_n = 1'b0;
        @(posedge clk_tx);
        #0.3;
        rst_tx_n = 1'b1;
        wait (!tx_reset_pending);
      end
      wait_sent(next_index + 100);
    end
  endtask

  // RUN: RESET_TX
  task automatic run_reset_tx();
    tx_period = 1.215;
    load_vectors();
    start_up();
    program_setting(VECTOR_ENTRIES - 1);
    start_source(32'h2345_6789, SOURCE_FULL);
    apb_flush();
    wait_sent(FRAME_WORDS / 2);

    // an underflow first, so that the reset has a count to clear
    source_mode = SOURCE_OFF;
    wait (!lanes_sending);
    wait_core_cycles(50);
    source_mode = SOURCE_FULL;
    wait_sent(next_index + 200);
    #(STATUS_AGE_NS);
    check_counts(1'b0, 1'b1);
    reg_write(ADDR_STATUS, 32'h1 << STATUS_UNDERFLOW);
    check_counts(1'b0, 1'b0);

    #0.29;
    pulse(1, tx_period);
    wait (!tx_reset_pending);
    wait_sent(next_index + 300);
    check_registers();
    check_counts(1'b0, 1'b0);

    #0.53;
    pulse(1, 50.0 * tx_period);
    wait (!tx_reset_pending);
    wait_sent(next_index + 300);
    check_registers();
    check_counts(1'b0, 1'b0);

    // the count and the sticky bit work again after the lane reset
    source_mode = SOURCE_OFF;
    wait (!lanes_sending);
    wait_core_cycles(50);
    source_mode = SOURCE_FULL;
    wait_sent(next_index + 200);
    #(STATUS_AGE_NS);
    check_counts(1'b0, 1'b1);
    reg_expect(ADDR_UNDERFLOW_COUNT, 32'd1, "UNDERFLOW_COUNT after the lane reset");
    reg_write(ADDR_STATUS, 32'h1 << STATUS_UNDERFLOW);
    check_counts(1'b0, 1'b0);
    if (restarts != 5)
      fail($sformatf("the lanes started %0d times, expected 5", restarts));
  endtask

  // RUN: RESET_APB
  task automatic run_reset_apb();
    tx_period = 1.215;
    load_vectors();
    start_up();
    program_setting(VECTOR_ENTRIES - 1);
    start_source(32'h3456_789A, SOURCE_FULL);
    apb_flush();
    wait_sent(FRAME_WORDS / 2);

    @(posedge clk_apb);
    #3.7;
    pulse(2, apb_period);
    check_registers();
    check_counts(1'b0, 1'b0);
    table_read(0, 1, 1'b0, 0);
    table_read(0, 1, 1'b1, 0);
    wait_sent(next_index + 600);

    reg_write(ADDR_CONTROL, 32'h1);
    set_map(vector_setting[2]);
    wait_sent(next_index + 300);
    #4.1;
    pulse(2, 30.0 * apb_period);
    check_registers();
    check_counts(1'b0, 1'b0);
    table_read(3, 2, 1'b1, 0);
    wait_sent(next_index + 600);
    if (restarts != 1)
      fail("an APB reset stopped the lanes");
  endtask

  // RUN: RESET_EDGES
  task automatic run_reset_edges();
    tx_period = 1.215;
    port_drops_needed = 1'b1;
    load_vectors();
    start_up();
    program_setting(VECTOR_ENTRIES - 1);
    start_source(32'h4567_89AB, SOURCE_FULL);
    apb_flush();
    wait_sent(300);

    // core reset between edges while a word is offered
    wait_offered_word(0.4);
    pulse(0, 6.0);
    source_restart = 1'b1;
    wait_sent(200);

    // core reset while a table read waits for clk_core
    select_slice(1);
    fork
      table_read(1, 9, 1'b0, 2);
      begin
        wait (apb_psel && apb_penable);
        #2.3;
        rst_core_n = 1'b0;
      end
    join
    table_write(2, 9, 1'b1, 32'hC0FF_EE00, 4'hF, 2);
    #40;
    rst_core_n = 1'b1;
    source_restart = 1'b1;
    wait_sent(200);

    // core reset while a table write waits for clk_core
    select_slice(3);
    fork
      table_write(3, 9, 1'b0, 32'h1234_ABCD, 4'hF, 2);
      begin
        wait (apb_psel && apb_penable);
        #11.3;
        pulse(0, 20.0);
        source_restart = 1'b1;
      end
    join
    table_read(3, 9, 1'b0, 0);
    wait_sent(200);

    // lane reset between edges while a word is offered
    wait_offered_word(0.6);
    pulse(1, 3.0);
    wait (!tx_reset_pending);
    wait_sent(next_index + 200);

    // lane reset while an apply crosses
    reg_write(ADDR_LANE_MAP_LO, 32'h0123_4567);
    reg_write(ADDR_LANE_MAP_HI, 32'h89AB_CDEF);
    fork
      apply_map(0);
      begin
        wait (apb_psel && apb_penable);
        @(posedge clk_apb);
        #0.8;
        pulse(1, 25.0);
      end
    join
    wait (!tx_reset_pending);
    wait_sent(next_index + 200);
    check_registers();

    // lane reset between edges in the ACCESS phase of an apply
    reg_write(ADDR_LANE_MAP_LO, 32'h4567_0123);
    fork
      apply_map(2);
      begin
        wait (apb_psel && apb_penable);
        #4.0;
        pulse(1, 25.0);
      end
    join
    wait (!tx_reset_pending);
    wait_sent(next_index + 200);
    check_registers();

    // APB reset between edges while a mapper word is offered
    wait_offered_word(0.3);
    pulse(2, 20.0);
    wait_sent(next_index + 200);
    check_registers();

    // APB reset between edges in the ACCESS phase of a register read, which the register file
    // still serves at the next edge
    fork
      raw_transfer(1'b0, ADDR_ID);
      begin
        wait (apb_psel && apb_penable);
        #3.0;
        rst_apb_n = 1'b0;
      end
    join
    if (reply_aborted || reply_error || reply_waits != 0 || reply_data !== ID_VALUE)
      fail($sformatf("a register read at the first clk_apb edge after rst_apb_n fell: aborted %0d, pslverr %0d, %0d wait cycles, data %08x",
                     reply_aborted, reply_error, reply_waits, reply_data));
    #25;
    rst_apb_n = 1'b1;

    // APB reset while a table read waits for clk_core
    // The read starts once the register file is out of reset, so that it reaches clk_core.
    repeat (5) @(posedge clk_apb);
    fork
      raw_transfer(1'b0, ADDR_TABLE_BASE + 12'd16);
      begin
        wait (apb_psel && apb_penable);
        #13.0;
        rst_apb_n = 1'b0;
      end
    join
    if (reply_in_reset)
      fail("apb_pready is high in a table read while the register file is in reset");
    #25;
    rst_apb_n = 1'b1;
    check_registers();
    wait_sent(next_index + 300);
    check_counts(1'b0, 1'b0);
  endtask

  // RUN: RESET_ACCESS
  task automatic run_reset_access();
    tx_period = 1.215;
    load_vectors();
    start_up();
    program_setting(VECTOR_ENTRIES - 1);
    start_source(32'h5678_9ABC, SOURCE_FULL);
    apb_flush();
    wait_sent(300);

    // table accesses during a core reset
    rst_core_n = 1'b0;
    wait_status_bit(STATUS_CORE_IN_RESET, 1'b1);
    table_read(0, 3, 1'b0, 1);
    table_write(0, 3, 1'b0, 32'hDEAD_BEEF, 4'hF, 1);
    table_write(1, 20, 1'b1, 32'h0BAD_0BAD, 4'hF, 1);
    rst_core_n = 1'b1;
    source_restart = 1'b1;
    wait_status_bit(STATUS_CORE_IN_RESET, 1'b0);
    table_write(1, 20, 1'b1, 32'h600D_600D, 4'hF, 0);
    table_read(1, 20, 1'b1, 0);
    table_read(0, 3, 1'b0, 0);
    wait_sent(300);

    // apply during a lane reset
    reg_write(ADDR_LANE_MAP_LO, 32'h3210_7654);
    rst_tx_n = 1'b0;
    wait_status_bit(STATUS_TX_IN_RESET, 1'b1);
    apply_map(1);
    check_registers();
    rst_tx_n = 1'b1;
    wait_status_bit(STATUS_TX_IN_RESET, 1'b0);
    apply_map(0);
    wait (!tx_reset_pending);
    wait_sent(next_index + 300);
    check_registers();

    // APB reset, then a transfer at the first edge after it
    @(posedge clk_apb);
    #1.3;
    rst_apb_n = 1'b0;
    raw_transfer(1'b0, ADDR_ID);
    if (reply_in_reset)
      fail("apb_pready is high in a register read while rst_apb_n is low and the register file in reset");
    repeat (5) @(posedge clk_apb);
    #2.2;
    rst_apb_n = 1'b1;
    @(posedge clk_apb);
    apb_last_edge = $realtime;
    #(APB_DRIVE_NS);
    reg_expect(ADDR_ID, ID_VALUE, "ID in the first transfer after the APB reset");
    check_registers();
    wait_sent(next_index + 300);
    check_counts(1'b0, 1'b0);

    // The copies from clk_core must read their reset values before the first renewal, so the
    // reads below start at the first clk_apb edge after the reset, like the ID read above.
    if (frames_started == 0)
      fail("bench: no frame was counted before the APB resets");
    apb_reset_then_expect(ADDR_FRAME_COUNT, 32'h0, 1, "FRAME_COUNT in the first transfer after the APB reset");
    wait_sent(next_index + 100);
    apb_reset_then_expect(ADDR_STATUS, 32'h0, 1, "STATUS in the first transfer after the APB reset");
    check_registers();
    wait_sent(next_index + 100);
    check_counts(1'b0, 1'b0);

    // The same reads with their SETUP phase after the fourth clk_apb edge. The register file has
    // left reset at that edge or leaves it at the next, so the ACCESS phase is its first or
    // second cycle out of reset, and the reset values must still be read.
    apb_reset_then_expect(ADDR_FRAME_COUNT, 32'h0, 4, "FRAME_COUNT in the second cycle after the APB reset");
    wait_sent(next_index + 100);
    apb_reset_then_expect(ADDR_STATUS, 32'h0, 4, "STATUS in the second cycle after the APB reset");
    check_registers();
    wait_sent(next_index + 100);
    check_counts(1'b0, 1'b0);
  endtask

  // The transfer's SETUP phase follows the given rising clk_apb edge after rst_apb_n rises.
  task automatic apb_reset_then_expect(input logic [11:0] address, input logic [31:0] wanted, input int edges, input string name);
    @(posedge clk_apb);
    #1.3;
    pulse(2, 3.0 * apb_period);
    repeat (edges) @(posedge clk_apb);
    apb_last_edge = $realtime;
    #(APB_DRIVE_NS);
    reg_expect(address, wanted, name);
  endtask

  // RUN: LANE_SWAP
  task automatic run_lane_swap();
    logic [63:0] first_map;
    logic [63:0] swapped;
    tx_period = 1.215;
    start_up();
    for (int p = 0; p < LANES; p++)
      first_map[4 * p +: 4] = 4'((7 * p + 2) % 16);
    set_map(first_map);
    start_source(32'h6789_ABCD, SOURCE_FULL);
    wait_sent(FRAME_WORDS / 2);

    // lanes 3 and 12 exchanged, one apply
    swapped = first_map;
    swapped[4 * 3 +: 4] = first_map[4 * 12 +: 4];
    swapped[4 * 12 +: 4] = first_map[4 * 3 +: 4];
    reg_write(ADDR_LANE_MAP_LO, swapped[31:0]);
    reg_expect(ADDR_ACTIVE_MAP_LO, first_map[31:0], "ACTIVE_MAP_LO before the apply");
    reg_write(ADDR_LANE_MAP_HI, swapped[63:32]);
    wait_sent(next_index + 100);
    apply_map(0);
    wait_sent(next_index + 300);
    check_registers();

    // a second apply while the first still crosses, then a map that repeats a lane
    set_map(64'h0123_4567_89AB_CDEF);
    reg_write(ADDR_LANE_MAP_LO, 32'h5555_5555);
    apply_map(0);
    wait_sent(next_index + 300);
    reg_expect(ADDR_LANE_MAP_APPLY, 32'h0, "LANE_MAP_APPLY after the crossings");
    check_registers();
    set_map(LANE_MAP_DEFAULT);
    wait_sent(next_index + 200);
    check_counts(1'b0, 1'b0);
  endtask

  // RUN: TABLE
  task automatic run_table();
    int frame;
    tx_period = 1.215;
    load_vectors();
    table_plan[2 * 256 + 6] = 64'hFF11_8022_3344_5566;
    table_plan[0 * 256 + 4] = 64'h00A0_00A1_A2A3_A4A5;
    start_up();
    program_setting(20);
    start_source(32'h789A_BCDE, SOURCE_FULL);

    // readback, and byte strobes on an entry no frame uses here
    table_write(2, 40, 1'b0, 32'h1122_3344, 4'hF, 0);
    table_write(2, 40, 1'b0, 32'hAABB_CCDD, 4'b0101, 0);
    table_write(2, 40, 1'b1, 32'h5566_7788, 4'b1000, 0);
    table_read(2, 40, 1'b0, 0);
    table_read(2, 40, 1'b1, 0);
    for (int slice = 0; slice < SLICES; slice++)
      table_read(slice, 5, 1'b0, 0);

    // host reads across a prefetch
    frame = model_frame + 1;
    wait_frame_word(frame, PREFETCH_WORD - 40);
    for (int i = 0; i < 8; i++)
      table_read(i % SLICES, 40 + i % 2, i % 2, 0);

    // host writes to the entry being read, before, across and after its prefetch
    frame = model_frame + 1;
    if (frame + 1 > 16)
      fail("bench: the table run is late for its entries");
    select_slice(1);
    wait_frame_word(frame, PREFETCH_WORD - 200);
    table_write(1, frame + 1, 1'b0, 32'h0011_0022, 4'hF, 0);
    table_write(1, frame + 1, 1'b1, 32'h3344_5566, 4'hF, 0);
    select_slice(3);
    wait_frame_word(frame, PREFETCH_WORD - 30);
    table_write(3, frame + 1, 1'b0, 32'h0077_0088, 4'hF, 0);
    select_slice(0);
    wait_frame_word(frame, PREFETCH_WORD + 120);
    table_write(0, frame + 1, 1'b1, 32'h9999_9999, 4'hF, 0);
    table_read(0, frame + 1, 1'b1, 0);

    // oh_enable off for a frame and on again
    frame = model_frame + 1;
    wait_frame_word(frame, 100);
    reg_write(ADDR_CONTROL, 32'h0);
    wait_frame_word(frame + 1, 100);
    reg_write(ADDR_CONTROL, 32'h1);
    wait_sent((frame + 3) * FRAME_WORDS + 10);
    check_registers();
    check_counts(1'b0, 1'b0);
  endtask

  // RUN: SOF_ERRORS
  task automatic run_sof_errors();
    tx_period = 1.215;
    start_up();
    source_position = FRAME_WORDS - 37;
    start_source(32'h89AB_CDEF, SOURCE_GAPS);
    wait_frame_word(0, 400);
    source_mode = SOURCE_FULL;
    check_counts(1'b0, 1'b0);

    // map_sof on word 100, then a word 0 without it
    wait (source_position == 10);
    source_sof_at = 100;
    wait_frame_word(1, 200);
    source_skip_sof = 1'b1;
    wait_frame_word(2, 100);
    #(STATUS_AGE_NS);
    check_counts(1'b1, 1'b0);
    reg_expect(ADDR_SOF_ERROR_COUNT, 32'd2, "SOF_ERROR_COUNT");
    reg_write(ADDR_STATUS, 32'h1 << STATUS_SOF_ERROR);
    check_counts(1'b0, 1'b0);

    // underflow, the mapper stops until the lanes run dry
    wait_sent(2 * FRAME_WORDS + 100);
    source_mode = SOURCE_OFF;
    wait (!lanes_sending);
    wait_core_cycles(50);
    source_mode = SOURCE_FULL;
    wait_sent(next_index + 200);
    #(STATUS_AGE_NS);
    if (underflows_seen != 1)
      fail($sformatf("%0d underflows seen, expected 1", underflows_seen));
    check_counts(1'b0, 1'b1);
    reg_write(ADDR_STATUS, 32'h1 << STATUS_UNDERFLOW);
    check_counts(1'b0, 1'b0);
    reg_expect(ADDR_SOF_ERROR_COUNT, 32'd2, "SOF_ERROR_COUNT at the end");
  endtask

  // RUN: UNDERFLOW
  task automatic wait_source_held();
    for (int cycles = 0; !source_hold; cycles++) begin
      if (cycles == 8000) begin
        fail("bench: the source never reached its stopping point");
        source_hold = 1'b1;
      end
      @(posedge clk_core);
    end
  endtask

  task automatic wait_lanes_idle();
    while (lanes_sending)
      @(posedge clk_tx);
  endtask

  // The mapper stops with each phase group in turn the only emptiest one, at each pointer
  // position mod 16 and from a full and a nearly empty buffer. It then refills to 28 and
  // to 32 lane words, so that both sides of the start threshold are seen with the mapper quiet.
  task automatic run_underflow();
    int  episodes = 0;
    int  starts;
    bit  started;
    bit  all_starved = 1'b0;
    tx_period = 1.215;
    watchdog_ns = 60000.0;
    foreach (starved[group, position])
      starved[group][position] = 1'b0;
    start_up();
    start_source(32'hA5C3_0F17, SOURCE_FULL);

    while (!all_starved) begin
      source_hold = 1'b0;
      if (episodes % 3 == 0) begin
        while (!lanes_sending || pushed_least() - next_index < HIGH_WATER_MARK - 8)
          @(posedge clk_core);
      end else begin
        wait_sent(next_index + 8);
      end

      // starve one group
      source_starve = 1'b1;
      wait_source_held();
      wait_lanes_idle();
      $display("underflow: group %0d alone emptiest at lane word %0d", starved_group, next_index);

      // just below the start threshold
      starts = restarts;
      source_stop_fill = START_THRESHOLD - 4;
      source_hold = 1'b0;
      wait_source_held();
      #150;
      if (restarts != starts)
        fail($sformatf("the lanes start with %0d lane words in the emptiest lane", START_THRESHOLD - 4));

      // at the threshold
      source_stop_fill = START_THRESHOLD;
      source_hold = 1'b0;
      wait_source_held();
      started = 1'b0;
      for (int cycles = 0; cycles < 100 && !started; cycles++) begin
        @(posedge clk_tx);
        started = restarts != starts;
      end
      if (!started)
        fail($sformatf("the lanes stay idle with %0d lane words in every lane", START_THRESHOLD));
      wait_lanes_idle();

      episodes++;
      all_starved = 1'b1;
      foreach (starved[group, position])
        all_starved &= starved[group][position];
    end

    source_hold = 1'b0;
    wait_sent(next_index + 200);
    #(STATUS_AGE_NS);
    if (underflows_seen != 2 * episodes)
      fail($sformatf("%0d underflows seen in %0d episodes, expected two each", underflows_seen, episodes));
    check_counts(1'b0, 1'b1);
    reg_write(ADDR_STATUS, 32'h1 << STATUS_UNDERFLOW);
    check_counts(1'b0, 1'b0);
    reg_expect(ADDR_UNDERFLOW_COUNT, 32'(2 * episodes), "UNDERFLOW_COUNT after the starved episodes");
  endtask

  // RUN: MULTIFRAME
  task automatic run_multiframe();
    tx_period = 1.005;
    watchdog_ns = 320000.0;
    start_up();
    start_source(32'h9ABC_DEF0, SOURCE_FULL);

    // entries around the MFAS wrap, then oh_enable for the last frames
    wait_frame_word(200, 0);
    queue_entries(250, 259);
    apb_flush();
    wait_frame_word(249, 100);
    reg_write(ADDR_CONTROL, 32'h1);
    wait_frame_word(255, 300);
    check_counts(1'b0, 1'b0);
    wait_sent(258 * FRAME_WORDS + 8);
    check_registers();
    check_counts(1'b0, 1'b0);
    if (underflows_seen != 0)
      fail("underflow in the multiframe run");
  endtask

  // LANE RESTART
  // The lanes restart at the first word taken after the exchange, rounded up to a multiple of 4.
  function automatic void check_tx_restart();
    int expected = FRAME_WORDS * tx_resume_frame + 4 * ((tx_resume_word + 3) / 4);
    $display("%s: rst_tx_n at %0.3f ns after word %0d, the core resumed at word %0d of frame %0d, the lanes at lane word %0d",
             part_name, tx_reset_time, tx_pin_word, tx_resume_word, tx_resume_frame, last_start_index);
    if (tx_resume_word < 0)
      fail($sformatf("the lanes send lane word %0d after the lane reset at %0.3f ns, before the core has taken a word again",
                     last_start_index, tx_reset_time));
    else if (last_start_index != expected)
      fail($sformatf("after the lane reset the lanes restart at lane word %0d, expected %0d", last_start_index, expected));
  endfunction

  // RESET HELPERS
  // A reset pin is dropped for width ns inside one clk_apb period, at least 3 ns clear of both
  // edges, at a moment when its port is open.
  task automatic pulse_inside_apb_period(input int which, input real width);
    real edge_time;
    bit  placed = 1'b0;
    while (!placed) begin
      @(posedge clk_apb);
      edge_time = $realtime;
      #3.0;
      while (which == 0 && map_ready !== 1'b1 && $realtime - edge_time < 4.0)
        @(negedge clk_core);
      placed = $realtime - edge_time + width <= 7.0
               && (which == 0 ? map_ready === 1'b1 : which == 2 ? apb_pready === 1'b1 : 1'b1);
    end
    pulse(which, width);
  endtask

  // The first frame whose table entry is fetched after the resend window must have been
  // judged with oh_enable 1 alone, so that zero table bytes would have failed it.
  task automatic expect_table_frame(input real release_ns);
    int frame;
    #(release_ns + RESEND_NS + 1.0 - $realtime);
    wait (model_aligned);
    frame = model_frame + 1;
    if (prefetch_time.exists(frame) && prefetch_time[frame] <= release_ns + RESEND_NS)
      frame++;
    wait_sent(FRAME_WORDS * frame + 8);
    if (oh_enable_possible(prefetch_time[frame], word0_time[frame] + 20.0) != 2'b10)
      fail($sformatf("bench: frame %0d after the core reset was not held to oh_enable 1", frame));
  endtask

  // Returns just after the clk_core edge that took word k of a frame with k mod 4 = residue.
  task automatic wait_taken_word(input int residue);
    real edge_time;
    do begin
      @(posedge clk_core);
      edge_time = $realtime;
      #0.3;
    end while (!(model_aligned && same_time(last_take_time, edge_time)
                 && ((model_position + FRAME_WORDS - 1) % FRAME_WORDS) % 4 == residue));
  endtask

  // PART: MAP_RESET, IN RUN LANE_SWAP
  task automatic run_map_reset();
    logic [63:0] swapped;
    tx_period = 1.215;
    start_up();
    start_source(32'h2468_ACE0, SOURCE_FULL);
    wait_sent(FRAME_WORDS / 2);

    // physical lanes 0 and 8 exchanged, only the low half written
    swapped = LANE_MAP_DEFAULT;
    swapped[3:0] = 4'd8;
    swapped[35:32] = 4'd0;
    reg_write(ADDR_LANE_MAP_LO, swapped[31:0]);
    wait_sent(next_index + 100);
    check_registers();

    // one-cycle and long lane resets
    #0.37;
    pulse(1, tx_period);
    wait (!tx_reset_pending);
    #(RESEND_NS);
    wait_sent(next_index + 200);
    check_registers();

    #0.61;
    pulse(1, 60.0 * tx_period);
    wait (!tx_reset_pending);
    #(RESEND_NS);
    wait_sent(next_index + 200);
    check_registers();

    // apply refused during a lane reset
    #0.23;
    rst_tx_n = 1'b0;
    wait_status_bit(STATUS_TX_IN_RESET, 1'b1);
    apply_map(1);
    check_registers();
    rst_tx_n = 1'b1;
    wait (!tx_reset_pending);
    #(RESEND_NS);
    wait_sent(next_index + 200);
    check_registers();

    // the exchange applied
    set_map(swapped);
    #(20.0 * apb_period);
    wait_sent(next_index + 200);
    if (map_list[map_position] !== swapped)
      fail($sformatf("the lanes do not carry the applied map %016x", swapped));
    check_registers();
    check_counts(1'b0, 1'b0);
  endtask

  // PART: CORE_CONTROL, IN RUN RESET_CORE
  // CONTROL is cleared during a core reset, 21 clk_apb cycles into a reset of 680 ns and then
  // just after the fall of one of 150 ns. No frame after the reset may be built with the
  // oh_enable of before the reset, and the first one is judged with oh_enable 0 alone.
  task automatic run_core_control();
    real widths [2] = '{680.0, 150.0};
    real writes [2] = '{200.0, 10.0};
    tx_period = 1.215;
    load_vectors();
    start_up();
    program_setting(VECTOR_ENTRIES - 1);
    start_source(32'h3141_5926, SOURCE_FULL);
    apb_flush();
    foreach (widths[i]) begin
      real fall_ns;
      wait_sent(next_index + 3 * FRAME_WORDS);
      @(posedge clk_apb);
      #0.6;
      fall_ns = $realtime;
      rst_core_n = 1'b0;
      #(writes[i]);
      reg_write(ADDR_CONTROL, 32'h0);
      #(fall_ns + widths[i] - $realtime);
      rst_core_n = 1'b1;
      source_restart = 1'b1;
      expect_control_frame(1'b0);
      reg_write(ADDR_CONTROL, 32'h1);
    end
    check_registers();
  endtask

  // The first frame after a core reset must have been judged with one oh_enable value alone.
  task automatic expect_control_frame(input bit value);
    wait (model_aligned);
    wait_sent(8);
    if (oh_enable_possible(prefetch_time[0], word0_time[0] + 20.0) != (value ? 2'b10 : 2'b01))
      fail($sformatf("bench: the first frame after the core reset was not held to oh_enable %0d", value));
  endtask

  // PART: MAP_APPLY_RESET, IN RUN LANE_SWAP
  // rst_tx_n falls as an apply's setup cycle starts, so the apply ends normally before
  // STATUS.tx_in_reset shows the lane reset. After the reset the lanes must carry the default
  // map until the applied one arrives, never the map of before the reset. From one trial to the
  // next the apply starts a clk_apb cycle later and the reset lasts 2.3 ns longer, so that the
  // fall meets the link in each of its phases and the rise meets clk_apb in several.
  task automatic run_map_apply_reset();
    logic [63:0] first_map;
    logic [63:0] second_map;
    tx_period = 1.215;
    start_up();
    start_source(32'h1598_7530, SOURCE_FULL);
    wait_sent(FRAME_WORDS / 2);

    // physical lanes 0 and 8 exchanged, then 1 and 9 as well
    first_map = LANE_MAP_DEFAULT;
    first_map[3:0] = 4'd8;
    first_map[35:32] = 4'd0;
    second_map = first_map;
    second_map[7:4] = 4'd9;
    second_map[39:36] = 4'd1;
    set_map(first_map);
    wait_sent(next_index + FRAME_WORDS);

    for (int trial = 0; trial < 8; trial++) begin
      logic [63:0] next_map = trial % 2 == 0 ? second_map : first_map;
      real         fall_ns;
      queue_write(ADDR_LANE_MAP_LO, next_map[31:0]);
      queue_write(ADDR_LANE_MAP_HI, next_map[63:32]);
      apb_flush();
      repeat (trial) @(posedge clk_apb);

      queue_apply(0);
      wait (apb_psel === 1'b1 && apb_paddr == ADDR_LANE_MAP_APPLY);
      fall_ns = $realtime;
      rst_tx_n = 1'b0;
      apb_flush();
      if (reply_error || reply_end - fall_ns > 2.0 * apb_period)
        fail("bench: the apply did not end normally within two clk_apb cycles of the lane reset");
      #(fall_ns + 148.4 + 2.3 * trial - $realtime);
      rst_tx_n = 1'b1;
      wait (!tx_reset_pending);
      wait_sent(next_index + 300);
      if (map_list[map_position] !== next_map)
        fail($sformatf("the lanes do not carry the map %016x applied at the lane reset", next_map));
    end
    check_registers();
    check_counts(1'b0, 1'b0);
  endtask

  // PART: RESET_SHORT, IN RUN RESET_EDGES
  task automatic run_reset_short();
    real phases [3] = '{0.1, 0.5, 0.9};
    tx_period = 1.215;
    port_drops_needed = 1'b1;
    load_vectors();
    start_up();
    program_setting(VECTOR_ENTRIES - 1);
    start_source(32'h1357_9BDF, SOURCE_FULL);
    apb_flush();
    wait_sent(FRAME_WORDS / 2);

    // core reset of 2 ns inside one clk_apb period
    pulse_inside_apb_period(0, 2.0);
    source_restart = 1'b1;
    expect_table_frame($realtime);
    check_registers();

    // lane reset of 1.8 ns inside one clk_apb period
    pulse_inside_apb_period(1, 1.8);
    wait (!tx_reset_pending);
    #(RESEND_NS);
    wait_sent(next_index + 200);
    check_registers();

    // core resets of 1.2 ns at three phases of clk_tx, one with the mapper carrying on mid-frame
    foreach (phases[i]) begin
      @(posedge clk_tx);
      #(phases[i]);
      pulse(0, 1.2);
      source_restart = i != 1;
      expect_table_frame($realtime);
    end
    check_registers();

    // APB reset of 2 ns inside one clk_apb period, with the bus idle
    apb_flush();
    pulse_inside_apb_period(2, 2.0);
    #(RESEND_NS);
    wait_sent(next_index + 200);
    check_registers();
    check_counts(1'b0, 1'b0);
  endtask

  // PART: RESET_TX_PHASE, IN RUN RESET_TX
  // rst_tx_n falls just after the core took word k of a frame, with k mod 4 of 2, 1, 3 and 0 in
  // turn. The core resumes 9 to 11 words after that word, depending on the phase of clk_tx at the
  // pin and on the idle cycles in between, so the pin is moved within the clk_core cycle from one
  // pulse to the next. Later pulses stop at the word that the last distance would carry onto a
  // residue not yet seen, and go on until the core has resumed at words 1, 2 and 3 mod 4.
  task automatic run_reset_tx_phase();
    int          residues [4] = '{2, 1, 3, 0};
    real         widths [4] = '{5.0, 1.215, 30.0, 2.0};
    real         delays [4] = '{0.0, 0.15, 0.3, 0.45};    // clk_core periods after the take
    bit          stopped [4] = '{0, 0, 0, 0};
    bit          resumed [4] = '{0, 0, 0, 0};
    logic [63:0] lane_map;
    int          pulses = 0;
    int          distance = 10;
    int          target;
    int          stop;
    int          starts;
    tx_period = 1.215;
    start_up();
    for (int p = 0; p < LANES; p++)
      lane_map[4 * p +: 4] = 4'((11 * p + 5) % 16);
    set_map(lane_map);
    start_source(32'h0F1E_2D3C, SOURCE_FULL);
    wait_sent(FRAME_WORDS + 100);

    while (pulses < 4 || (pulses < 8 && !(resumed[1] && resumed[2] && resumed[3]))) begin
      // stop word
      if (pulses < 4) begin
        stop = residues[pulses];
      end else begin
        target = !resumed[1] ? 1 : !resumed[2] ? 2 : 3;
        stop = (target - distance % 4 + 4) % 4;
      end

      wait_taken_word(stop);
      #(delays[pulses % 4] * core_period);
      pulse(1, widths[pulses % 4]);
      pulses++;
      if (tx_pin_word >= 0)
        stopped[tx_pin_word % 4] = 1'b1;
      wait (!tx_reset_pending);
      if (tx_resume_word >= 0) begin
        resumed[tx_resume_word % 4] = 1'b1;
        distance = (tx_resume_word - tx_pin_word + FRAME_WORDS) % FRAME_WORDS;
      end

      // two frame starts on all four slices
      starts = frame_starts;
      wait (frame_starts >= starts + 2);
      wait_sent(next_index + 20);
    end
    if (!(stopped[0] && stopped[1] && stopped[2] && stopped[3]))
      fail("bench: rst_tx_n never fell after a word 0, 1, 2 and 3 mod 4");
    if (!(resumed[1] && resumed[2] && resumed[3]))
      fail("bench: the core never resumed at a word 1, 2 and 3 mod 4");
    check_registers();
    check_counts(1'b0, 1'b0);
    if (restarts - part_base.restarts != pulses + 1)
      fail($sformatf("the lanes started %0d times in %0d lane resets", restarts - part_base.restarts, pulses));
  endtask

  // PART: RESET_TX_TEST, IN RUN RESET_TX
  // Lane resets in test mode while the lanes send, each covering a single clk_tx edge, at
  // different distances from the last restart and phases of clk_core, with a map that is not
  // the default. The pin changes well clear of the clk_tx edges. A last pulse covers three edges.
  task automatic run_reset_tx_test();
    real         phases [6] = '{0.25, 0.55, 0.85, 0.40, 0.70, 0.10};    // clk_tx periods after an edge
    int          gaps [6] = '{150, 37, 210, 64, 123, 90};              // lane words between pulses
    logic [63:0] lane_map;
    int          edges;
    int          pulses = 0;
    tx_period = 1.215;
    start_up();
    for (int p = 0; p < LANES; p++)
      lane_map[4 * p +: 4] = 4'((7 * p + 3) % 16);
    set_map(lane_map);
    start_source(32'h5A17_C0DE, SOURCE_FULL);
    wait_sent(FRAME_WORDS / 2);
    #0.31;
    test_mode = 1'b1;

    // one edge each
    foreach (phases[i]) begin
      wait_sent(next_index + gaps[i]);
      @(posedge clk_tx);
      #(phases[i] * tx_period);
      if (!lanes_sending)
        fail($sformatf("bench: the lanes were not sending when the lane reset at %0.3f ns fell", $realtime));
      edges = lane_reset_edges;
      rst_tx_n = 1'b0;
      @(posedge clk_tx);
      #(0.3 * tx_period);
      rst_tx_n = 1'b1;
      pulses++;
      if (lane_reset_edges != edges + 1)
        fail($sformatf("bench: the lane reset at %0.3f ns covered %0d clk_tx edges, not one", tx_reset_time, lane_reset_edges - edges));
      wait (!tx_reset_pending);
    end

    // three edges
    wait_sent(next_index + 100);
    @(posedge clk_tx);
    #(0.5 * tx_period);
    edges = lane_reset_edges;
    rst_tx_n = 1'b0;
    repeat (3) @(posedge clk_tx);
    #(0.5 * tx_period);
    rst_tx_n = 1'b1;
    pulses++;
    if (lane_reset_edges != edges + 3)
      fail($sformatf("bench: the lane reset at %0.3f ns covered %0d clk_tx edges, not three", tx_reset_time, lane_reset_edges - edges));
    wait (!tx_reset_pending);

    test_mode = 1'b0;
    wait_sent(next_index + 200);
    check_registers();
    check_counts(1'b0, 1'b0);
    if (restarts - part_base.restarts != pulses + 1)
      fail($sformatf("the lanes started %0d times in %0d lane resets", restarts - part_base.restarts, pulses));
  endtask

  // Each run is a process of its own, so that Verilator compiles it as a function of its own.
  bit run_started = 1'b0;
  bit run_finished = 1'b0;

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "burst") begin
      run_burst();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_core") begin
      run_reset_core();
      next_part("core_control");
      run_core_control();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_tx") begin
      run_reset_tx();
      next_part("reset_tx_phase");
      run_reset_tx_phase();
      next_part("reset_tx_test");
      run_reset_tx_test();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_apb") begin
      run_reset_apb();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_edges") begin
      run_reset_edges();
      next_part("reset_short");
      run_reset_short();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_access") begin
      run_reset_access();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "lane_swap") begin
      run_lane_swap();
      next_part("map_reset");
      run_map_reset();
      next_part("map_apply_reset");
      run_map_apply_reset();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "table") begin
      run_table();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "sof_errors") begin
      run_sof_errors();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "multiframe") begin
      run_multiframe();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "underflow") begin
      run_underflow();
      run_finished = 1'b1;
    end
  end

  initial begin
    string known;
    known = " workload burst reset_core reset_tx reset_apb reset_edges reset_access lane_swap table sof_errors multiframe underflow ";
    wait (run_started);
    if (!string_has(known, {" ", test_name, " "})) begin
      fail($sformatf("unknown run %s", test_name));
      finish_run();
    end
  end

  function automatic bit string_has(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    part_name = test_name;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    trace_apb = $test$plusargs("trace_apb");
    build_keystream();

    run_started = 1'b1;
    wait (run_finished);

    end_part();
    $display("run %s: %0d words taken, %0d lane words and %0d pass-through cycles checked, %0d lane starts, %0d frame starts, %0.0f ns",
             test_name, words_taken, words_checked, pt_checked, restarts, frame_starts, $realtime);
    finish_run();
  end

endmodule
