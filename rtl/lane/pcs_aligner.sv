// ----------------------------------------------------------------------------
// pcs_aligner.sv : codeword-aligned beats from the PHY word stream
// ----------------------------------------------------------------------------

module pcs_aligner (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,
  input  logic              mode,
  input  logic              run,
  input  logic signed [8:0] block_start_next,
  input  logic              slip,
  input  logic              in_valid,
  input  logic [31:0]       in_data,
  input  logic [31:0]       in_previous,
  output logic              beat_valid,
  output logic              beat_first,
  output logic              beat_last,
  output logic [1:0]        beat_count,
  output logic [5:0]        beat_index,
  output logic [47:0]       beat_bytes
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int CODEWORD_BITS   = 1584;
  localparam int LAST_FULL_START = CODEWORD_BITS - 48;
  localparam int HALF_START      = CODEWORD_BITS - 32;

  localparam logic [1:0] COUNT_TWO  = 2'd1;
  localparam logic [1:0] COUNT_FOUR = 2'd2;
  localparam logic [1:0] COUNT_SIX  = 2'd3;

  // ==========================================================================
  // Codeword position
  // ==========================================================================
  // position is the codeword bit index of bit 0 of the word being aligned.
  // It is negative while the candidate start lies ahead.
  logic               running;
  logic signed [11:0] position;
  logic               full_beat;
  logic               half_beat;
  logic signed [11:0] position_advanced;
  logic signed [11:0] position_slipped;
  logic signed [11:0] block_bits;

  assign full_beat  = running & (position >= 0) & (position <= 12'(LAST_FULL_START + 31));
  assign half_beat  = running & (position >= 12'(HALF_START));
  assign block_bits = mode ? 12'sd132 : 12'sd66;

  always_comb begin
    position_advanced = position;
    if (in_valid) begin
      position_advanced = half_beat ? position + 12'sd32 - 12'(CODEWORD_BITS) : position + 12'sd32;
    end
  end

  // The slipped start must still lie ahead of the next word. If its first beat
  // has gone by, the candidate moves one codeword further.
  always_comb begin
    position_slipped = position_advanced - block_bits;
    if (position_slipped >= 12'sd32) begin
      position_slipped = position_slipped - 12'(CODEWORD_BITS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | !run) begin
      running  <= 1'b0;
      position <= 12'sd0;
    end else if (!running) begin
      running  <= 1'b1;
      position <= -12'(block_start_next);
    end else if (slip) begin
      position <= position_slipped;
    end else begin
      position <= position_advanced;
    end
  end

  // ==========================================================================
  // Beat control
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last  <= 1'b0;
      beat_count <= COUNT_FOUR;
      beat_index <= 6'd0;
    end else begin
      beat_valid <= in_valid & (full_beat | half_beat);
      beat_first <= full_beat & (position < 12'sd32);
      beat_last  <= half_beat;
      beat_index <= position[10:5];
      if (full_beat & half_beat) begin
        beat_count <= COUNT_SIX;
      end else if (half_beat) begin
        beat_count <= COUNT_TWO;
      end else begin
        beat_count <= COUNT_FOUR;
      end
    end
  end

  // ==========================================================================
  // Shifter
  // ==========================================================================
  // Codeword bit 32j sits at window bit 32 - (position mod 32), so a left
  // shift by position mod 32 brings the beat to bit 32.
  logic        beat_clk;
  logic [47:0] aligned;

  assign aligned = 48'(({16'd0, in_data, in_previous} << position[4:0]) >> 32);

  pcs_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (in_valid & running),
    .test_enable (scan_mode),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_bytes <= aligned;
  end

endmodule
