// ----------------------------------------------------------------------------
// pcs_input_stage.sv : pin registers and previous PHY word
// ----------------------------------------------------------------------------

module pcs_input_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic [31:0] phy_data,
  input  logic        phy_valid,
  input  logic        cw_hold,
  output logic        relock_hold,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic [31:0] word_previous
);

  logic previous_clk;

  // ------------------------------------------------------------------------
  // Pin registers
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid  <= 1'b0;
      relock_hold <= 1'b0;
    end else begin
      word_valid  <= phy_valid;
      relock_hold <= cw_hold;
    end
  end

  // The pin register runs on the free clock. Behind a gate, its edge would
  // come later than the one that launches the next PHY word.
  always_ff @(posedge clk) begin
    word_data <= phy_data;
  end

  // ------------------------------------------------------------------------
  // Previous valid word
  // ------------------------------------------------------------------------
  pcs_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_mode),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    word_previous <= word_data;
  end

endmodule
