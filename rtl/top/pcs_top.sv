// ----------------------------------------------------------------------------
// pcs_top.sv : four-lane receive PCS top with deskew and registers
// ----------------------------------------------------------------------------

module pcs_top (
  input  logic         core_clk,
  input  logic         apb_clk,
  input  logic         core_rst_n,
  input  logic         apb_rst_n,
  input  logic [127:0] phy_data,
  input  logic [3:0]   phy_valid,
  output logic [127:0] lane_data,
  output logic [3:0]   lane_valid,
  output logic [11:0]  lane_type,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic       core_reset_n;
  logic [3:0] lane_reset_n;
  logic       apb_reset_n;
  logic       core_active_apb;

  pcs_reset_control u_reset_control (
    .core_clk        (core_clk),
    .apb_clk         (apb_clk),
    .core_rst_n      (core_rst_n),
    .apb_rst_n       (apb_rst_n),
    .scan_mode       (scan_mode),
    .core_reset_n    (core_reset_n),
    .lane_reset_n    (lane_reset_n),
    .apb_reset_n     (apb_reset_n),
    .core_active_apb (core_active_apb)
  );

  // ==========================================================================
  // Lane partitions
  // ==========================================================================
  logic [31:0] partition_data [4];
  logic [3:0]  partition_valid;
  logic [2:0]  partition_type [4];
  logic [3:0]  partition_cw_start;
  logic [3:0]  partition_block_lock;
  logic [3:0]  partition_cw_lock;
  logic [3:0]  partition_mode;
  logic [3:0]  partition_corrected;
  logic [3:0]  partition_uncorrectable;
  logic [3:0]  cw_hold;

  // Chains 0 to 3 run through the partitions in lane order
  logic [3:0]  scan_chain [5];

  assign scan_chain[0] = scan_in[3:0];

  pcs_lane u_lane0 (
    .core_clk           (core_clk),
    .core_rst_n         (lane_reset_n[0]),
    .phy_data           (phy_data[31:0]),
    .phy_valid          (phy_valid[0]),
    .cw_hold            (cw_hold[0]),
    .out_data           (partition_data[0]),
    .out_valid          (partition_valid[0]),
    .out_type           (partition_type[0]),
    .out_cw_start       (partition_cw_start[0]),
    .stat_block_lock    (partition_block_lock[0]),
    .stat_cw_lock       (partition_cw_lock[0]),
    .stat_mode          (partition_mode[0]),
    .stat_corrected     (partition_corrected[0]),
    .stat_uncorrectable (partition_uncorrectable[0]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_chain[0]),
    .scan_out           (scan_chain[1])
  );

  pcs_lane u_lane1 (
    .core_clk           (core_clk),
    .core_rst_n         (lane_reset_n[1]),
    .phy_data           (phy_data[63:32]),
    .phy_valid          (phy_valid[1]),
    .cw_hold            (cw_hold[1]),
    .out_data           (partition_data[1]),
    .out_valid          (partition_valid[1]),
    .out_type           (partition_type[1]),
    .out_cw_start       (partition_cw_start[1]),
    .stat_block_lock    (partition_block_lock[1]),
    .stat_cw_lock       (partition_cw_lock[1]),
    .stat_mode          (partition_mode[1]),
    .stat_corrected     (partition_corrected[1]),
    .stat_uncorrectable (partition_uncorrectable[1]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_chain[1]),
    .scan_out           (scan_chain[2])
  );

  pcs_lane u_lane2 (
    .core_clk           (core_clk),
    .core_rst_n         (lane_reset_n[2]),
    .phy_data           (phy_data[95:64]),
    .phy_valid          (phy_valid[2]),
    .cw_hold            (cw_hold[2]),
    .out_data           (partition_data[2]),
    .out_valid          (partition_valid[2]),
    .out_type           (partition_type[2]),
    .out_cw_start       (partition_cw_start[2]),
    .stat_block_lock    (partition_block_lock[2]),
    .stat_cw_lock       (partition_cw_lock[2]),
    .stat_mode          (partition_mode[2]),
    .stat_corrected     (partition_corrected[2]),
    .stat_uncorrectable (partition_uncorrectable[2]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_chain[2]),
    .scan_out           (scan_chain[3])
  );

  pcs_lane u_lane3 (
    .core_clk           (core_clk),
    .core_rst_n         (lane_reset_n[3]),
    .phy_data           (phy_data[127:96]),
    .phy_valid          (phy_valid[3]),
    .cw_hold            (cw_hold[3]),
    .out_data           (partition_data[3]),
    .out_valid          (partition_valid[3]),
    .out_type           (partition_type[3]),
    .out_cw_start       (partition_cw_start[3]),
    .stat_block_lock    (partition_block_lock[3]),
    .stat_cw_lock       (partition_cw_lock[3]),
    .stat_mode          (partition_mode[3]),
    .stat_corrected     (partition_corrected[3]),
    .stat_uncorrectable (partition_uncorrectable[3]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_chain[3]),
    .scan_out           (scan_chain[4])
  );

  // The top's own flops join chains 0 to 3 after lane 3, and chain 4 holds
  // the APB flops. Both are stitched in the netlist.
  assign scan_out[3:0] = scan_chain[4];
  assign scan_out[4]   = 1'b0;

  // ==========================================================================
  // Capture of partition outputs
  // ==========================================================================
  logic [31:0] capture_data [4];
  logic [3:0]  capture_valid;
  logic [2:0]  capture_type [4];
  logic [3:0]  capture_cw_start;
  logic [3:0]  capture_block_lock;
  logic [3:0]  capture_cw_lock;
  logic [3:0]  capture_mode;
  logic [3:0]  capture_corrected;
  logic [3:0]  capture_uncorrectable;

  pcs_lane_capture u_capture0 (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .lane_data          (partition_data[0]),
    .lane_valid         (partition_valid[0]),
    .lane_type          (partition_type[0]),
    .lane_cw_start      (partition_cw_start[0]),
    .lane_block_lock    (partition_block_lock[0]),
    .lane_cw_lock       (partition_cw_lock[0]),
    .lane_mode          (partition_mode[0]),
    .lane_corrected     (partition_corrected[0]),
    .lane_uncorrectable (partition_uncorrectable[0]),
    .word_data          (capture_data[0]),
    .word_valid         (capture_valid[0]),
    .word_type          (capture_type[0]),
    .word_cw_start      (capture_cw_start[0]),
    .block_lock         (capture_block_lock[0]),
    .cw_lock            (capture_cw_lock[0]),
    .mode               (capture_mode[0]),
    .corrected          (capture_corrected[0]),
    .uncorrectable      (capture_uncorrectable[0])
  );

  pcs_lane_capture u_capture1 (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .lane_data          (partition_data[1]),
    .lane_valid         (partition_valid[1]),
    .lane_type          (partition_type[1]),
    .lane_cw_start      (partition_cw_start[1]),
    .lane_block_lock    (partition_block_lock[1]),
    .lane_cw_lock       (partition_cw_lock[1]),
    .lane_mode          (partition_mode[1]),
    .lane_corrected     (partition_corrected[1]),
    .lane_uncorrectable (partition_uncorrectable[1]),
    .word_data          (capture_data[1]),
    .word_valid         (capture_valid[1]),
    .word_type          (capture_type[1]),
    .word_cw_start      (capture_cw_start[1]),
    .block_lock         (capture_block_lock[1]),
    .cw_lock            (capture_cw_lock[1]),
    .mode               (capture_mode[1]),
    .corrected          (capture_corrected[1]),
    .uncorrectable      (capture_uncorrectable[1])
  );

  pcs_lane_capture u_capture2 (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .lane_data          (partition_data[2]),
    .lane_valid         (partition_valid[2]),
    .lane_type          (partition_type[2]),
    .lane_cw_start      (partition_cw_start[2]),
    .lane_block_lock    (partition_block_lock[2]),
    .lane_cw_lock       (partition_cw_lock[2]),
    .lane_mode          (partition_mode[2]),
    .lane_corrected     (partition_corrected[2]),
    .lane_uncorrectable (partition_uncorrectable[2]),
    .word_data          (capture_data[2]),
    .word_valid         (capture_valid[2]),
    .word_type          (capture_type[2]),
    .word_cw_start      (capture_cw_start[2]),
    .block_lock         (capture_block_lock[2]),
    .cw_lock            (capture_cw_lock[2]),
    .mode               (capture_mode[2]),
    .corrected          (capture_corrected[2]),
    .uncorrectable      (capture_uncorrectable[2])
  );

  pcs_lane_capture u_capture3 (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .lane_data          (partition_data[3]),
    .lane_valid         (partition_valid[3]),
    .lane_type          (partition_type[3]),
    .lane_cw_start      (partition_cw_start[3]),
    .lane_block_lock    (partition_block_lock[3]),
    .lane_cw_lock       (partition_cw_lock[3]),
    .lane_mode          (partition_mode[3]),
    .lane_corrected     (partition_corrected[3]),
    .lane_uncorrectable (partition_uncorrectable[3]),
    .word_data          (capture_data[3]),
    .word_valid         (capture_valid[3]),
    .word_type          (capture_type[3]),
    .word_cw_start      (capture_cw_start[3]),
    .block_lock         (capture_block_lock[3]),
    .cw_lock            (capture_cw_lock[3]),
    .mode               (capture_mode[3]),
    .corrected          (capture_corrected[3]),
    .uncorrectable      (capture_uncorrectable[3])
  );

  // ==========================================================================
  // Bond control
  // ==========================================================================
  logic [3:0] write_enable;
  logic [3:0] commit_hold;
  logic [3:0] rewind;
  logic [3:0] read_request;
  logic [3:0] readable;
  logic [3:0] empty;
  logic [1:0] bond_request;
  logic [1:0] relock_request;
  logic [1:0] relock_ack;
  logic [1:0] bond_effective;
  logic [1:0] skew_error;
  logic [1:0] deskew_drop;

  pcs_bond_control u_bond0 (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .bond_request_apb   (bond_request[0]),
    .relock_request_apb (relock_request[0]),
    .lane_valid         (capture_valid[1:0]),
    .lane_cw_start      (capture_cw_start[1:0]),
    .lane_cw_lock       (capture_cw_lock[1:0]),
    .readable           (readable[1:0]),
    .empty              (empty[1:0]),
    .write_enable       (write_enable[1:0]),
    .commit_hold        (commit_hold[1:0]),
    .rewind             (rewind[1:0]),
    .read_request       (read_request[1:0]),
    .cw_hold            (cw_hold[0]),
    .relock_ack         (relock_ack[0]),
    .bond_effective     (bond_effective[0]),
    .skew_error         (skew_error[0]),
    .deskew_drop        (deskew_drop[0])
  );

  assign cw_hold[1] = cw_hold[0];

  pcs_bond_control u_bond1 (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .bond_request_apb   (bond_request[1]),
    .relock_request_apb (relock_request[1]),
    .lane_valid         (capture_valid[3:2]),
    .lane_cw_start      (capture_cw_start[3:2]),
    .lane_cw_lock       (capture_cw_lock[3:2]),
    .readable           (readable[3:2]),
    .empty              (empty[3:2]),
    .write_enable       (write_enable[3:2]),
    .commit_hold        (commit_hold[3:2]),
    .rewind             (rewind[3:2]),
    .read_request       (read_request[3:2]),
    .cw_hold            (cw_hold[2]),
    .relock_ack         (relock_ack[1]),
    .bond_effective     (bond_effective[1]),
    .skew_error         (skew_error[1]),
    .deskew_drop        (deskew_drop[1])
  );

  assign cw_hold[3] = cw_hold[2];

  // ==========================================================================
  // Deskew buffers
  // ==========================================================================
  logic [3:0]  buffer_valid;
  logic [34:0] buffer_word [4];

  pcs_deskew_buffer u_buffer0 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_mode    (scan_mode),
    .write_enable (write_enable[0]),
    .write_word   ({capture_type[0], capture_data[0]}),
    .commit_hold  (commit_hold[0]),
    .rewind       (rewind[0]),
    .read_request (read_request[0]),
    .readable     (readable[0]),
    .empty        (empty[0]),
    .word_valid   (buffer_valid[0]),
    .word         (buffer_word[0])
  );

  pcs_deskew_buffer u_buffer1 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_mode    (scan_mode),
    .write_enable (write_enable[1]),
    .write_word   ({capture_type[1], capture_data[1]}),
    .commit_hold  (commit_hold[1]),
    .rewind       (rewind[1]),
    .read_request (read_request[1]),
    .readable     (readable[1]),
    .empty        (empty[1]),
    .word_valid   (buffer_valid[1]),
    .word         (buffer_word[1])
  );

  pcs_deskew_buffer u_buffer2 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_mode    (scan_mode),
    .write_enable (write_enable[2]),
    .write_word   ({capture_type[2], capture_data[2]}),
    .commit_hold  (commit_hold[2]),
    .rewind       (rewind[2]),
    .read_request (read_request[2]),
    .readable     (readable[2]),
    .empty        (empty[2]),
    .word_valid   (buffer_valid[2]),
    .word         (buffer_word[2])
  );

  pcs_deskew_buffer u_buffer3 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_mode    (scan_mode),
    .write_enable (write_enable[3]),
    .write_word   ({capture_type[3], capture_data[3]}),
    .commit_hold  (commit_hold[3]),
    .rewind       (rewind[3]),
    .read_request (read_request[3]),
    .readable     (readable[3]),
    .empty        (empty[3]),
    .word_valid   (buffer_valid[3]),
    .word         (buffer_word[3])
  );

  // ==========================================================================
  // East outputs
  // ==========================================================================

  pcs_east_output u_output0 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_mode  (scan_mode),
    .word_valid (buffer_valid[0]),
    .word       (buffer_word[0]),
    .lane_data  (lane_data[31:0]),
    .lane_valid (lane_valid[0]),
    .lane_type  (lane_type[2:0])
  );

  pcs_east_output u_output1 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_mode  (scan_mode),
    .word_valid (buffer_valid[1]),
    .word       (buffer_word[1]),
    .lane_data  (lane_data[63:32]),
    .lane_valid (lane_valid[1]),
    .lane_type  (lane_type[5:3])
  );

  pcs_east_output u_output2 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_mode  (scan_mode),
    .word_valid (buffer_valid[2]),
    .word       (buffer_word[2]),
    .lane_data  (lane_data[95:64]),
    .lane_valid (lane_valid[2]),
    .lane_type  (lane_type[8:6])
  );

  pcs_east_output u_output3 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_mode  (scan_mode),
    .word_valid (buffer_valid[3]),
    .word       (buffer_word[3]),
    .lane_data  (lane_data[127:96]),
    .lane_valid (lane_valid[3]),
    .lane_type  (lane_type[11:9])
  );

  // ==========================================================================
  // Counts
  // ==========================================================================
  logic        count_request;
  logic [3:0]  count_select_apb;
  logic        count_clear_apb;
  logic [7:0]  lock_lost_mask_apb;
  logic [7:0]  lock_lost_mask;
  logic [7:0]  lock_lost_value;
  logic [3:0]  count_select;
  logic        count_clear;
  logic        count_ack;
  logic [31:0] bank_count;
  logic [31:0] selected_count;
  logic [31:0] count_holding;

  pcs_count_bank u_count_bank (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .corrected      (capture_corrected),
    .uncorrectable  (capture_uncorrectable),
    .deskew_drop    (deskew_drop),
    .clear          (count_clear),
    .select         (count_select),
    .selected_count (bank_count)
  );

  pcs_lock_lost u_lock_lost (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .lane_block_lock (partition_block_lock),
    .lane_cw_lock    (partition_cw_lock),
    .block_lock      (capture_block_lock),
    .cw_lock         (capture_cw_lock),
    .select          (count_select),
    .clear           (count_clear),
    .mask            (lock_lost_mask),
    .selected_value  (lock_lost_value)
  );

  // LOCK_LOST shares the snapshot path, where no count is selected
  assign selected_count = bank_count | {20'd0, lock_lost_value, 4'd0};

  pcs_count_handshake u_count_handshake (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_mode      (scan_mode),
    .request_apb    (count_request),
    .select_apb     (count_select_apb),
    .clear_apb      (count_clear_apb),
    .mask_apb       (lock_lost_mask_apb),
    .selected_count (selected_count),
    .select         (count_select),
    .clear          (count_clear),
    .mask           (lock_lost_mask),
    .ack            (count_ack),
    .holding        (count_holding)
  );

  // ==========================================================================
  // Register block
  // ==========================================================================
  logic [15:0] status_core;

  assign status_core = {capture_mode, capture_cw_lock, capture_block_lock, skew_error, bond_effective};

  pcs_apb_regs u_apb_regs (
    .clk             (apb_clk),
    .rst_n           (apb_reset_n),
    .scan_mode       (scan_mode),
    .core_active     (core_active_apb),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .status_core     (status_core),
    .bond_request    (bond_request),
    .relock_request  (relock_request),
    .relock_ack_core (relock_ack),
    .count_request   (count_request),
    .count_select    (count_select_apb),
    .count_clear     (count_clear_apb),
    .lock_lost_mask  (lock_lost_mask_apb),
    .count_ack_core  (count_ack),
    .count_holding   (count_holding)
  );

  // Protection bits and the spare scan input are not used
  logic unused_inputs;

  assign unused_inputs = ^{apb_pprot, scan_in[4]};

endmodule
