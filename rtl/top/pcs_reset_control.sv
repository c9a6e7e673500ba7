// ----------------------------------------------------------------------------
// pcs_reset_control.sv : reset synchronizers and core reset distribution
// ----------------------------------------------------------------------------

module pcs_reset_control (
  input  logic       core_clk,
  input  logic       apb_clk,
  input  logic       core_rst_n,
  input  logic       apb_rst_n,
  input  logic       scan_mode,
  output logic       core_reset_n,
  output logic [3:0] lane_reset_n,
  output logic       apb_reset_n,
  output logic       core_active_apb
);

  // ==========================================================================
  // Core domain
  // ==========================================================================
  logic core_sync_n;

  pcs_reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_sync_n)
  );

  // Registered copies, one for the top and one per partition. The keep
  // attribute stops synthesis from merging the identical flops.
  logic       core_reset_q;
  logic [3:0] lane_reset_q;

  (* keep *) always_ff @(posedge core_clk) begin
    core_reset_q <= core_sync_n;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane_reset
    (* keep *) always_ff @(posedge core_clk) begin
      lane_reset_q[lane] <= core_sync_n;
    end
  end

  // The copies are scan flops, so in test the reset port drives the logic
  // directly and shifting never resets a chain.
  assign core_reset_n = scan_mode ? core_sync_n : core_reset_q;
  assign lane_reset_n = scan_mode ? {4{core_sync_n}} : lane_reset_q;

  // ==========================================================================
  // APB domain
  // ==========================================================================
  pcs_reset_sync u_apb_sync (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (apb_reset_n)
  );

  // Core reset seen from the APB side
  logic core_apb_sync_n;

  pcs_reset_sync u_core_apb_sync (
    .clk       (apb_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_apb_sync_n)
  );

  // The synchronized core reset asserts asynchronously. It steers several
  // flops of the register block, so it passes a level synchronizer first
  // and those flops never see a changing input near the clock edge. The
  // synchronizer shows the core's state, which an APB reset leaves as it is,
  // so the APB reset does not clear it.
  pcs_sync_bit u_core_active_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (core_apb_sync_n),
    .q     (core_active_apb)
  );

endmodule
