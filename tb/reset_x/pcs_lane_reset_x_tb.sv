// ----------------------------------------------------------------------------
// pcs_lane_reset_x_tb.sv : pcs_lane outputs known after reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module pcs_lane_reset_x_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================
  localparam real CORE_PERIOD   = 1.0;
  localparam real RESET_NS      = 40.0;
  localparam int  SETTLE_CYCLES = 8;
  localparam int  CHECK_CYCLES  = 2000;

  logic core_clk = 1'b0;
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // ==========================================================================
  // Design, every input at 0
  // ==========================================================================
  logic        core_rst_n = 1'b0;
  logic [31:0] out_data;
  logic        out_valid;
  logic [2:0]  out_type;
  logic        out_cw_start;
  logic        stat_block_lock;
  logic        stat_cw_lock;
  logic        stat_mode;
  logic        stat_corrected;
  logic        stat_uncorrectable;
  logic [3:0]  scan_out;

  pcs_lane dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .phy_data           (32'd0),
    .phy_valid          (1'b0),
    .cw_hold            (1'b0),
    .out_data           (out_data),
    .out_valid          (out_valid),
    .out_type           (out_type),
    .out_cw_start       (out_cw_start),
    .stat_block_lock    (stat_block_lock),
    .stat_cw_lock       (stat_cw_lock),
    .stat_mode          (stat_mode),
    .stat_corrected     (stat_corrected),
    .stat_uncorrectable (stat_uncorrectable),
    .scan_en            (1'b0),
    .scan_in            (4'd0),
    .scan_mode          (1'b0),
    .scan_out           (scan_out)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  localparam int WATCHED = 8;
  string      names  [WATCHED];
  logic [3:0] values [WATCHED];

  initial begin
    names[0] = "out_valid";
    names[1] = "out_type";
    names[2] = "out_cw_start";
    names[3] = "stat_block_lock";
    names[4] = "stat_cw_lock";
    names[5] = "stat_mode";
    names[6] = "stat_corrected";
    names[7] = "stat_uncorrectable";
  end

  assign values[0] = 4'(out_valid);
  assign values[1] = 4'(out_type);
  assign values[2] = 4'(out_cw_start);
  assign values[3] = 4'(stat_block_lock);
  assign values[4] = 4'(stat_cw_lock);
  assign values[5] = 4'(stat_mode);
  assign values[6] = 4'(stat_corrected);
  assign values[7] = 4'(stat_uncorrectable);

  // ==========================================================================
  // Reset, settle and check
  // ==========================================================================
  int unknown_samples = 0;

  initial begin
    #(RESET_NS);
    core_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      for (int i = 0; i < WATCHED; i++) begin
        if ((^values[i]) === 1'bx) begin
          if (unknown_samples < 10) begin
            $display("reset_x: %s is %b at %0t ns", names[i], values[i], $time);
          end
          unknown_samples++;
        end
      end
    end

    if (unknown_samples == 0) begin
      $display("PASS reset_x pcs_lane: no unknown control output in %0d core cycles after a %0d-cycle settle",
               CHECK_CYCLES, SETTLE_CYCLES);
    end else begin
      $display("FAIL reset_x pcs_lane: %0d unknown samples", unknown_samples);
      $fatal(1, "unknown control outputs after reset");
    end
    $finish;
  end

endmodule
