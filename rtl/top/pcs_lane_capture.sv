// ----------------------------------------------------------------------------
// pcs_lane_capture.sv : registers one partition's outputs
// ----------------------------------------------------------------------------

module pcs_lane_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] lane_data,
  input  logic        lane_valid,
  input  logic [2:0]  lane_type,
  input  logic        lane_cw_start,
  input  logic        lane_block_lock,
  input  logic        lane_cw_lock,
  input  logic        lane_mode,
  input  logic        lane_corrected,
  input  logic        lane_uncorrectable,
  output logic [31:0] word_data,
  output logic        word_valid,
  output logic [2:0]  word_type,
  output logic        word_cw_start,
  output logic        block_lock,
  output logic        cw_lock,
  output logic        mode,
  output logic        corrected,
  output logic        uncorrectable
);

  // Word
  always_ff @(posedge clk) begin
    word_data <= lane_data;
    word_type <= lane_type;
  end

  // Qualifiers and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid    <= 1'b0;
      word_cw_start <= 1'b0;
      block_lock    <= 1'b0;
      cw_lock       <= 1'b0;
      mode          <= 1'b0;
      corrected     <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      word_valid    <= lane_valid;
      word_cw_start <= lane_cw_start;
      block_lock    <= lane_block_lock;
      cw_lock       <= lane_cw_lock;
      mode          <= lane_mode;
      corrected     <= lane_corrected;
      uncorrectable <= lane_uncorrectable;
    end
  end

endmodule
