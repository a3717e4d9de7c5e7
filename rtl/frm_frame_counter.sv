// Frame position of every taken word, alignment and the framing status.

module frm_frame_counter
  import frm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [WORD_BITS-1:0] word_data,
  input  logic                 word_valid,
  input  logic                 word_sof,
  output logic [WORD_BITS-1:0] stage1_data,
  output logic                 stage1_valid,
  output logic                 stage1_frame_start,   // word 0
  output logic                 stage1_row_start,     // word 0 of any row
  output logic                 stage1_frame_end,     // word 955
  output logic [1:0]           stage1_lane_phase,    // (word + MFAS) mod 4
  output logic                 stage1_lane_start,    // word mod 4 is 0
  output logic [7:0]           stage1_mfas,
  output logic                 prefetch,
  output logic [7:0]           prefetch_entry,
  output logic                 aligned,
  output logic [31:0]          frame_count,
  output logic [15:0]          sof_error_count
);

  // Position of the next word to be counted
  logic [1:0] row;
  logic [7:0] row_word;
  logic [7:0] mfas;
  logic [1:0] lane_phase;

  logic counted;
  logic frame_start;
  logic row_start;
  logic frame_end;
  logic prefetch_word;
  logic framing_error;

  // DECODE
  assign counted       = word_valid && (aligned || word_sof);
  assign row_start     = (row_word == 8'd0);
  assign frame_start   = row_start && (row == 2'd0);
  assign frame_end     = (row_word == 8'(ROW_WORDS - 1)) && (row == 2'(ROWS - 1));
  assign prefetch_word = row_start && (row == 2'(PREFETCH_WORD / ROW_WORDS));
  assign framing_error = word_valid && aligned && (word_sof != frame_start);

  // POSITION
  always_ff @(posedge clk) begin
    if (rst) begin
      aligned    <= 1'b0;
      row        <= '0;
      row_word   <= '0;
      mfas       <= '0;
      lane_phase <= '0;
    end else if (counted) begin
      aligned <= 1'b1;
      if (row_word == 8'(ROW_WORDS - 1)) begin
        row_word <= '0;
        row      <= row + 2'd1;
      end else begin
        row_word <= row_word + 8'd1;
      end
      if (frame_end) begin
        mfas       <= mfas + 8'd1;
        lane_phase <= lane_phase + 2'd2;
      end else begin
        lane_phase <= lane_phase + 2'd1;
      end
    end
  end

  // STAGE 1 REGISTERS
  always_ff @(posedge clk) begin
    stage1_data <= word_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid       <= 1'b0;
      stage1_frame_start <= 1'b0;
      stage1_row_start   <= 1'b0;
      stage1_frame_end   <= 1'b0;
      stage1_lane_phase  <= '0;
      stage1_lane_start  <= 1'b0;
      stage1_mfas        <= '0;
    end else begin
      stage1_valid       <= counted;
      stage1_frame_start <= frame_start;
      stage1_row_start   <= row_start;
      stage1_frame_end   <= frame_end;
      stage1_lane_phase  <= lane_phase;
      stage1_lane_start  <= (lane_phase == mfas[1:0]);
      stage1_mfas        <= mfas;
    end
  end

  // TABLE PREFETCH
  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch       <= 1'b0;
      prefetch_entry <= '0;
    end else begin
      prefetch       <= (!aligned && !counted) || (counted && prefetch_word);
      prefetch_entry <= aligned ? mfas + 8'd1 : 8'd0;
    end
  end

  // STATUS COUNTS
  // The frame count carries into its upper half from a registered flag, to
  // keep a 32-bit increment out of one cycle.
  logic frame_low_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count    <= '0;
      frame_low_full <= 1'b0;
    end else if (counted && frame_start) begin
      frame_count[15:0] <= frame_count[15:0] + 16'd1;
      if (frame_low_full) begin
        frame_count[31:16] <= frame_count[31:16] + 16'd1;
      end
      frame_low_full <= (frame_count[15:0] == 16'hFFFE);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sof_error_count <= '0;
    end else if (framing_error && (sof_error_count != 16'hFFFF)) begin
      sof_error_count <= sof_error_count + 16'd1;
    end
  end

endmodule
