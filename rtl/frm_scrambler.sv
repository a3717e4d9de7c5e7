// Frame-synchronous scrambler, one keystream for the four slices.

module frm_scrambler
  import frm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  stage1_valid,
  input  logic                  stage1_frame_start,
  input  logic [WORD_BITS-1:0]  stage2_data,
  output logic [WORD_BITS-1:0]  stage3_data
);

  // KEYSTREAM CONSTANTS
  // Each bit of the next keystream word is an XOR of the last 16 bits of the
  // current one. Bit j of a word, counted from the MSB, sits at [127-j].
  function automatic logic [16*SLICE_BITS-1:0] next_word_taps();
    logic [15:0] term [SLICE_BITS+16];
    for (int t = 0; t < 16; t++) begin
      term[t] = 16'd1 << (15 - t);
    end
    for (int t = 16; t < SLICE_BITS + 16; t++) begin
      term[t] = term[t-1] ^ term[t-3] ^ term[t-12] ^ term[t-16];
    end
    for (int j = 0; j < SLICE_BITS; j++) begin
      next_word_taps[16*(SLICE_BITS-1 - j) +: 16] = term[16 + j];
    end
  endfunction

  // Word 0 starts 48 bits before the all-ones state, and those bits are
  // left at zero so that FAS passes unscrambled.
  function automatic logic [SLICE_BITS-1:0] frame_start_word();
    logic [SLICE_BITS-1:0] stream;
    stream = '0;
    for (int n = 0; n < SLICE_BITS - 8*FAS_COLUMNS; n++) begin
      if (n < 16) begin
        stream[n] = SCRAMBLER_SEED[15 - n];
      end else begin
        stream[n] = stream[n-1] ^ stream[n-3] ^ stream[n-12] ^ stream[n-16];
      end
    end
    for (int j = 0; j < SLICE_BITS; j++) begin
      frame_start_word[SLICE_BITS-1 - j] = (j < 8*FAS_COLUMNS) ? 1'b0 : stream[j - 8*FAS_COLUMNS];
    end
  endfunction

  localparam logic [16*SLICE_BITS-1:0] NEXT_TAPS  = next_word_taps();
  localparam logic [SLICE_BITS-1:0]    FIRST_WORD = frame_start_word();

  logic [SLICE_BITS-1:0] keystream;
  logic [SLICE_BITS-1:0] next_keystream;

  // KEYSTREAM GENERATOR
  // The keystream for the word entering stage 2 is formed a cycle early, so
  // the scrambling stage holds a single XOR.
  always_comb begin
    for (int j = 0; j < SLICE_BITS; j++) begin
      next_keystream[j] = ^(keystream[15:0] & NEXT_TAPS[16*j +: 16]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      keystream <= '0;
    end else if (stage1_valid) begin
      keystream <= stage1_frame_start ? FIRST_WORD : next_keystream;
    end
  end

  // XOR BANKS
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      stage3_data[WORD_BITS-1 - SLICE_BITS*s -: SLICE_BITS] <= stage2_data[WORD_BITS-1 - SLICE_BITS*s -: SLICE_BITS] ^ keystream;
    end
  end

endmodule
