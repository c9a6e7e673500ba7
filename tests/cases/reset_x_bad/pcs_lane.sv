// ----------------------------------------------------------------------------
// pcs_lane.sv : lane stand-in whose valid flop has no reset
// ----------------------------------------------------------------------------

module pcs_lane #(
  parameter int LOCK_OFFSETS = 16
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [31:0] phy_data,
  input  logic        phy_valid,
  input  logic        cw_hold,
  output logic [31:0] out_data,
  output logic        out_valid,
  output logic [2:0]  out_type,
  output logic        out_cw_start,
  output logic        stat_block_lock,
  output logic        stat_cw_lock,
  output logic        stat_mode,
  output logic        stat_corrected,
  output logic        stat_uncorrectable,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  input  logic        scan_mode,
  output logic [3:0]  scan_out
);

  logic valid_hold;

  assign scan_out = 4'd0;

  // Status registers with reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_data           <= '0;
      out_type           <= '0;
      out_cw_start       <= 1'b0;
      stat_block_lock    <= 1'b0;
      stat_cw_lock       <= 1'b0;
      stat_mode          <= 1'b0;
      stat_corrected     <= 1'b0;
      stat_uncorrectable <= 1'b0;
    end else begin
      out_data           <= phy_data;
      out_type           <= {cw_hold, scan_en, scan_mode};
      out_cw_start       <= phy_valid;
      stat_block_lock    <= phy_valid;
      stat_cw_lock       <= phy_valid;
      stat_mode          <= ^scan_in;
      stat_corrected     <= 1'b0;
      stat_uncorrectable <= 1'b0;
    end
  end

  // Valid without reset holds its unknown start value for ever
  always_ff @(posedge core_clk) begin
    valid_hold <= valid_hold | phy_valid;
    out_valid  <= valid_hold;
  end

endmodule
