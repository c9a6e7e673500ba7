// ----------------------------------------------------------------------------
// pcs_output_stage.sv : descrambled word and lane output registers
// ----------------------------------------------------------------------------

module pcs_output_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        mode,
  input  logic        word_valid,
  input  logic [31:0] word_tbt3,
  input  logic [31:0] word_usb4,
  input  logic [2:0]  word_type,
  input  logic        word_cw_start,
  input  logic        corrected,
  input  logic        uncorrectable,
  input  logic        block_locked,
  input  logic        cw_locked,
  output logic [31:0] out_data,
  output logic        out_valid,
  output logic [2:0]  out_type,
  output logic        out_cw_start,
  output logic        stat_block_lock,
  output logic        stat_cw_lock,
  output logic        stat_mode,
  output logic        stat_corrected,
  output logic        stat_uncorrectable
);

  // ------------------------------------------------------------------------
  // Descrambled word
  // ------------------------------------------------------------------------
  logic        descrambled_clk;
  logic        descrambled_valid;
  logic [31:0] descrambled_data;
  logic [2:0]  descrambled_type;
  logic        descrambled_cw_start;

  pcs_clock_gate u_descrambled_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_mode),
    .gated_clk   (descrambled_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descrambled_valid <= 1'b0;
    end else begin
      descrambled_valid <= word_valid;
    end
  end

  always_ff @(posedge descrambled_clk) begin
    descrambled_data     <= mode ? word_usb4 : word_tbt3;
    descrambled_type     <= word_type;
    descrambled_cw_start <= word_cw_start;
  end

  // ------------------------------------------------------------------------
  // Lane outputs
  // ------------------------------------------------------------------------
  logic output_clk;

  pcs_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (descrambled_valid),
    .test_enable (scan_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= descrambled_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      out_type     <= 3'd0;
      out_cw_start <= 1'b0;
    end else begin
      out_valid    <= descrambled_valid;
      out_type     <= descrambled_valid ? descrambled_type : 3'd0;
      out_cw_start <= descrambled_valid & descrambled_cw_start;
    end
  end

  // ------------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_block_lock    <= 1'b0;
      stat_cw_lock       <= 1'b0;
      stat_mode          <= 1'b0;
      stat_corrected     <= 1'b0;
      stat_uncorrectable <= 1'b0;
    end else begin
      stat_block_lock    <= block_locked;
      stat_cw_lock       <= cw_locked;
      stat_mode          <= mode;
      stat_corrected     <= corrected;
      stat_uncorrectable <= uncorrectable;
    end
  end

endmodule
