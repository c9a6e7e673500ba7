// ----------------------------------------------------------------------------
// pcs_lane.sv : lane partition, lock, RS-FEC correction and descrambling
// ----------------------------------------------------------------------------

module pcs_lane #(
  parameter int LOCK_OFFSETS = 33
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
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        scan_mode,
  output logic [3:0]  scan_out
);

  // Fixed latency of the decoder arrays; the corrector issues its first read
  // one cycle before the decoder answers
  localparam int DECODE_CYCLES = 5;

  // Chains are stitched in the netlist
  assign scan_out = 4'd0;

  // ==========================================================================
  // Input stage
  // ==========================================================================
  logic        relock_hold;
  logic        word_valid;
  logic [31:0] word_data;
  logic [31:0] word_previous;

  pcs_input_stage u_input_stage (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .phy_data      (phy_data),
    .phy_valid     (phy_valid),
    .cw_hold       (cw_hold),
    .relock_hold   (relock_hold),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_previous (word_previous)
  );

  // ==========================================================================
  // Block lock
  // ==========================================================================
  logic              block_locked;
  logic              mode;
  logic signed [8:0] block_start_next;
  logic              block_drop;

  pcs_block_lock #(
    .LOCK_OFFSETS (LOCK_OFFSETS)
  ) u_block_lock (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .in_valid         (word_valid),
    .in_data          (word_data),
    .in_previous      (word_previous),
    .drop             (block_drop),
    .locked           (block_locked),
    .mode             (mode),
    .block_start_next (block_start_next)
  );

  // ==========================================================================
  // Aligner
  // ==========================================================================
  logic        slip;
  logic        beat_valid;
  logic        beat_first;
  logic        beat_last;
  logic [1:0]  beat_count;
  logic [5:0]  beat_index;
  logic [47:0] beat_bytes;

  pcs_aligner u_aligner (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .mode             (mode),
    .run              (block_locked),
    .block_start_next (block_start_next),
    .slip             (slip),
    .in_valid         (word_valid),
    .in_data          (word_data),
    .in_previous      (word_previous),
    .beat_valid       (beat_valid),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .beat_count       (beat_count),
    .beat_index       (beat_index),
    .beat_bytes       (beat_bytes)
  );

  // ==========================================================================
  // Syndrome array and codeword lock
  // ==========================================================================
  logic        syndrome_valid;
  logic [31:0] syndrome;
  logic        cw_locked;
  logic        deliver;
  logic        deliver_first;
  logic        decode_delivered;
  logic        corrected;
  logic        uncorrectable;

  pcs_syndrome u_syndrome (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .mode         (mode),
    .in_valid     (beat_valid),
    .in_first     (beat_first),
    .in_last      (beat_last),
    .in_bytes     (beat_bytes),
    .in_count     (beat_count),
    .out_valid    (syndrome_valid),
    .out_syndrome (syndrome)
  );

  pcs_cw_lock u_cw_lock (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .mode                 (mode),
    .block_locked         (block_locked),
    .cw_hold              (relock_hold),
    .syndrome_valid       (syndrome_valid),
    .syndrome_zero        (syndrome == 32'd0),
    .decode_valid         (decode_delivered),
    .decode_uncorrectable (uncorrectable),
    .cw_locked            (cw_locked),
    .slip                 (slip),
    .deliver              (deliver),
    .deliver_first        (deliver_first),
    .block_drop           (block_drop)
  );

  // ==========================================================================
  // Decoder arrays
  // ==========================================================================
  logic       decode_valid;
  logic [1:0] decode_status;
  logic [7:0] decode_position0;
  logic [7:0] decode_value0;
  logic [7:0] decode_position1;
  logic [7:0] decode_value1;

  pcs_fec_decoder u_fec_decoder (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .mode          (mode),
    .in_valid      (syndrome_valid),
    .in_syndrome   (syndrome),
    .out_valid     (decode_valid),
    .out_status    (decode_status),
    .out_position0 (decode_position0),
    .out_value0    (decode_value0),
    .out_position1 (decode_position1),
    .out_value1    (decode_value1)
  );

  // ==========================================================================
  // Codeword buffer and corrector
  // ==========================================================================
  logic [1:0]  completed_slot;
  logic        read_enable;
  logic [5:0]  read_address_even;
  logic [5:0]  read_address_odd;
  logic [63:0] read_data_even;
  logic [63:0] read_data_odd;
  logic        word_out_valid;
  logic [31:0] word_corrected;
  logic [2:0]  word_type;
  logic        word_cw_start;
  logic        word_restart;

  pcs_cw_buffer u_cw_buffer (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_mode         (scan_mode),
    .beat_valid        (beat_valid),
    .beat_last         (beat_last),
    .beat_count        (beat_count),
    .beat_index        (beat_index),
    .beat_bytes        (beat_bytes),
    .completed_slot    (completed_slot),
    .read_enable       (read_enable),
    .read_address_even (read_address_even),
    .read_address_odd  (read_address_odd),
    .read_data_even    (read_data_even),
    .read_data_odd     (read_data_odd)
  );

  pcs_corrector #(
    .DECODE_CYCLES (DECODE_CYCLES)
  ) u_corrector (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_mode         (scan_mode),
    .mode              (mode),
    .start_valid       (deliver),
    .start_first       (deliver_first),
    .start_slot        (completed_slot),
    .cancel            (relock_hold | !block_locked),
    .decode_valid      (decode_valid),
    .decode_status     (decode_status),
    .decode_position0  (decode_position0),
    .decode_value0     (decode_value0),
    .decode_position1  (decode_position1),
    .decode_value1     (decode_value1),
    .decode_delivered  (decode_delivered),
    .corrected         (corrected),
    .uncorrectable     (uncorrectable),
    .read_enable       (read_enable),
    .read_address_even (read_address_even),
    .read_address_odd  (read_address_odd),
    .read_data_even    (read_data_even),
    .read_data_odd     (read_data_odd),
    .word_valid        (word_out_valid),
    .word_data         (word_corrected),
    .word_type         (word_type),
    .word_cw_start     (word_cw_start),
    .word_restart      (word_restart)
  );

  // ==========================================================================
  // Descramblers and output stage
  // ==========================================================================
  logic [31:0] word_tbt3;
  logic [31:0] word_usb4;

  pcs_descrambler_tbt3 u_descrambler_tbt3 (
    .clk        (core_clk),
    .in_valid   (word_out_valid & !mode),
    .in_restart (word_restart),
    .in_data    (word_corrected),
    .out_data   (word_tbt3)
  );

  pcs_descrambler_usb4 u_descrambler_usb4 (
    .clk      (core_clk),
    .in_valid (word_out_valid & mode),
    .in_first (word_cw_start),
    .in_data  (word_corrected),
    .out_data (word_usb4)
  );

  pcs_output_stage u_output_stage (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_mode          (scan_mode),
    .mode               (mode),
    .word_valid         (word_out_valid),
    .word_tbt3          (word_tbt3),
    .word_usb4          (word_usb4),
    .word_type          (word_type),
    .word_cw_start      (word_cw_start),
    .corrected          (corrected),
    .uncorrectable      (uncorrectable),
    .block_locked       (block_locked),
    .cw_locked          (cw_locked),
    .out_data           (out_data),
    .out_valid          (out_valid),
    .out_type           (out_type),
    .out_cw_start       (out_cw_start),
    .stat_block_lock    (stat_block_lock),
    .stat_cw_lock       (stat_cw_lock),
    .stat_mode          (stat_mode),
    .stat_corrected     (stat_corrected),
    .stat_uncorrectable (stat_uncorrectable)
  );

endmodule
