// ----------------------------------------------------------------------------
// pcs_lock_lost.sv : sticky record of lane lock loss
// ----------------------------------------------------------------------------

module pcs_lock_lost (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] lane_block_lock,
  input  logic [3:0] lane_cw_lock,
  input  logic [3:0] block_lock,
  input  logic [3:0] cw_lock,
  input  logic [3:0] select,
  input  logic       clear,
  input  logic [7:0] mask,
  output logic [7:0] selected_value
);

  localparam logic [3:0] INDEX_LOCK_LOST = 4'd3;

  // ==========================================================================
  // Loss events
  // ==========================================================================
  // The captured lock is the partition's output of the cycle before, so a
  // fall is seen while the capture still holds 1.
  logic [7:0] lock_fall;
  logic [7:0] clear_bits;
  logic       selected;
  logic [7:0] lock_lost;

  assign lock_fall  = {cw_lock & ~lane_cw_lock, block_lock & ~lane_block_lock};
  assign selected   = (select == INDEX_LOCK_LOST);
  assign clear_bits = mask & {8{clear & selected}};

  // A loss in the cycle of a clear keeps its bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_lost <= 8'hFF;
    end else begin
      lock_lost <= (lock_lost & ~clear_bits) | lock_fall;
    end
  end

  assign selected_value = selected ? lock_lost : 8'd0;

endmodule
