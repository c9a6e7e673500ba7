// ----------------------------------------------------------------------------
// pcs_top_reset_x_tb.sv : pcs_top control outputs known after reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module pcs_top_reset_x_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================
  localparam real CORE_PERIOD   = 1.0;
  localparam real APB_PERIOD    = 10.0;
  localparam real RESET_NS      = 40.0;
  localparam int  SETTLE_CYCLES = 40;
  localparam int  CHECK_CYCLES  = 2000;

  logic core_clk = 1'b0;
  logic apb_clk  = 1'b0;
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(APB_PERIOD / 2) apb_clk = ~apb_clk;

  // ==========================================================================
  // Design, every input at 0
  // ==========================================================================
  logic         core_rst_n = 1'b0;
  logic         apb_rst_n  = 1'b0;
  logic [127:0] lane_data;
  logic [3:0]   lane_valid;
  logic [11:0]  lane_type;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [4:0]   scan_out;

  pcs_top dut (
    .core_clk    (core_clk),
    .apb_clk     (apb_clk),
    .core_rst_n  (core_rst_n),
    .apb_rst_n   (apb_rst_n),
    .phy_data    (128'd0),
    .phy_valid   (4'd0),
    .lane_data   (lane_data),
    .lane_valid  (lane_valid),
    .lane_type   (lane_type),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (5'd0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Control outputs of the top and of each lane
  // ==========================================================================
  localparam int WATCHED = 10;
  string       names  [WATCHED];
  logic [31:0] values [WATCHED];

  initial begin
    names[0] = "lane_valid";
    names[1] = "lane_type";
    names[2] = "apb_pready";
    names[3] = "apb_pslverr";
    names[4] = "u_lane0 valid and status";
    names[5] = "u_lane1 valid and status";
    names[6] = "u_lane2 valid and status";
    names[7] = "u_lane3 valid and status";
    names[8] = "lane cw_hold";
    names[9] = "lane core_rst_n";
  end

  assign values[0] = 32'(lane_valid);
  assign values[1] = 32'(lane_type);
  assign values[2] = 32'(apb_pready);
  assign values[3] = 32'(apb_pslverr);
  assign values[4] = 32'({dut.u_lane0.out_valid, dut.u_lane0.out_type, dut.u_lane0.out_cw_start,
                          dut.u_lane0.stat_block_lock, dut.u_lane0.stat_cw_lock, dut.u_lane0.stat_mode,
                          dut.u_lane0.stat_corrected, dut.u_lane0.stat_uncorrectable});
  assign values[5] = 32'({dut.u_lane1.out_valid, dut.u_lane1.out_type, dut.u_lane1.out_cw_start,
                          dut.u_lane1.stat_block_lock, dut.u_lane1.stat_cw_lock, dut.u_lane1.stat_mode,
                          dut.u_lane1.stat_corrected, dut.u_lane1.stat_uncorrectable});
  assign values[6] = 32'({dut.u_lane2.out_valid, dut.u_lane2.out_type, dut.u_lane2.out_cw_start,
                          dut.u_lane2.stat_block_lock, dut.u_lane2.stat_cw_lock, dut.u_lane2.stat_mode,
                          dut.u_lane2.stat_corrected, dut.u_lane2.stat_uncorrectable});
  assign values[7] = 32'({dut.u_lane3.out_valid, dut.u_lane3.out_type, dut.u_lane3.out_cw_start,
                          dut.u_lane3.stat_block_lock, dut.u_lane3.stat_cw_lock, dut.u_lane3.stat_mode,
                          dut.u_lane3.stat_corrected, dut.u_lane3.stat_uncorrectable});
  assign values[8] = 32'({dut.u_lane0.cw_hold, dut.u_lane1.cw_hold, dut.u_lane2.cw_hold, dut.u_lane3.cw_hold});
  assign values[9] = 32'({dut.u_lane0.core_rst_n, dut.u_lane1.core_rst_n, dut.u_lane2.core_rst_n,
                          dut.u_lane3.core_rst_n});

  // ==========================================================================
  // Reset, settle and check
  // ==========================================================================
  int unknown_samples = 0;

  initial begin
    #(RESET_NS);
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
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
      $display("PASS reset_x pcs_top: no unknown control output in %0d core cycles after a %0d-cycle settle",
               CHECK_CYCLES, SETTLE_CYCLES);
    end else begin
      $display("FAIL reset_x pcs_top: %0d unknown samples", unknown_samples);
      $fatal(1, "unknown control outputs after reset");
    end
    $finish;
  end

endmodule
