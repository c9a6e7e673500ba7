// ----------------------------------------------------------------------------
// pcs_east_output.sv : one lane's east output registers
// ----------------------------------------------------------------------------

module pcs_east_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        word_valid,
  input  logic [34:0] word,
  output logic [31:0] lane_data,
  output logic        lane_valid,
  output logic [2:0]  lane_type
);

  // Valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= word_valid;
    end
  end

  // Data and flags hold their last word while the lane is idle. The gate
  // also opens in reset so that the pins never float unknown.
  logic output_clk;
  logic output_enable;

  assign output_enable = word_valid | !rst_n;

  pcs_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      lane_data <= 32'd0;
      lane_type <= 3'd0;
    end else begin
      lane_data <= word[31:0];
      lane_type <= word[34:32];
    end
  end

endmodule
