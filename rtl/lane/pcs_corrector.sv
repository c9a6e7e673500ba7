// ----------------------------------------------------------------------------
// pcs_corrector.sv : buffer read, byte correction and payload extraction
// ----------------------------------------------------------------------------

module pcs_corrector #(
  parameter int DECODE_CYCLES = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        mode,

  // Codeword to deliver, known with its syndromes
  input  logic        start_valid,
  input  logic        start_first,
  input  logic [1:0]  start_slot,
  input  logic        cancel,

  // Decoder result
  input  logic        decode_valid,
  input  logic [1:0]  decode_status,
  input  logic [7:0]  decode_position0,
  input  logic [7:0]  decode_value0,
  input  logic [7:0]  decode_position1,
  input  logic [7:0]  decode_value1,
  output logic        decode_delivered,
  output logic        corrected,
  output logic        uncorrectable,

  // Buffer read port
  output logic        read_enable,
  output logic [5:0]  read_address_even,
  output logic [5:0]  read_address_odd,
  input  logic [63:0] read_data_even,
  input  logic [63:0] read_data_odd,

  // Corrected payload words
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic [2:0]  word_type,
  output logic        word_cw_start,
  output logic        word_restart
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int OUTPUT_WORDS = 47;

  localparam logic [1:0] STATUS_CORRECTED     = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd2;

  // ==========================================================================
  // Delivery tag
  // ==========================================================================
  // The first read goes out one cycle before the decoder answers, so word 0
  // meets its corrections in the cycle after the read data arrives.
  logic [DECODE_CYCLES-3:0] tag_delay;
  logic                     tag_valid;
  logic                     tag_first;
  logic [1:0]               tag_slot;
  logic                     read_start;

  assign read_start = tag_delay[DECODE_CYCLES-3] & tag_valid & !cancel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_delay <= '0;
      tag_valid <= 1'b0;
    end else begin
      tag_delay <= {tag_delay[DECODE_CYCLES-4:0], start_valid};
      if (start_valid) begin
        tag_valid <= 1'b1;
      end else if (cancel | read_start) begin
        tag_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      tag_first <= start_first;
      tag_slot  <= start_slot;
    end
  end

  // ==========================================================================
  // Read sequence
  // ==========================================================================
  logic        reading;
  logic [5:0]  word;
  logic [10:0] block_start;
  logic [1:0]  part;
  logic [1:0]  read_slot;
  logic        codeword_first;
  logic [10:0] span_start;
  logic [4:0]  entry;
  logic [3:0]  even_half;
  logic [3:0]  odd_half;
  logic [1:0]  last_part;

  assign last_part  = mode ? 2'd3 : 2'd1;
  assign span_start = block_start + {4'd0, part, 5'd0};
  assign entry      = span_start[10:6];
  assign even_half  = 4'((entry + 5'(entry[0])) >> 1);
  assign odd_half   = 4'((entry + 5'(!entry[0])) >> 1);

  assign read_enable       = reading;
  assign read_address_even = {read_slot, even_half};
  assign read_address_odd  = {read_slot, odd_half};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else if (read_start) begin
      reading <= 1'b1;
    end else if (word == 6'(OUTPUT_WORDS - 1)) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      word           <= 6'd0;
      block_start    <= 11'd0;
      part           <= 2'd0;
      read_slot      <= tag_slot;
      codeword_first <= tag_first;
    end else if (reading) begin
      word <= word + 6'd1;
      if (part == last_part) begin
        part        <= 2'd0;
        block_start <= mode ? block_start + 11'd132 : block_start + 11'd66;
      end else begin
        part <= part + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Decoder result
  // ==========================================================================
  logic       awaiting_decode;
  logic       fix_enable;
  logic [7:0] fix_position0;
  logic [7:0] fix_value0;
  logic [7:0] fix_position1;
  logic [7:0] fix_value1;
  logic       codeword_uncorrectable;
  logic       early_flag;
  logic       previous_uncorrectable;

  assign decode_delivered = decode_valid & awaiting_decode;
  assign corrected        = decode_delivered & (decode_status == STATUS_CORRECTED);
  assign uncorrectable    = decode_delivered & (decode_status == STATUS_UNCORRECTABLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awaiting_decode        <= 1'b0;
      previous_uncorrectable <= 1'b0;
    end else if (read_start) begin
      awaiting_decode <= 1'b1;
    end else if (decode_delivered) begin
      awaiting_decode        <= 1'b0;
      previous_uncorrectable <= uncorrectable;
    end
  end

  // Words 0 and 1 of a TBT3 codeword carry the flag when the descrambler
  // history is not trusted
  always_ff @(posedge clk) begin
    if (decode_delivered) begin
      fix_enable             <= corrected;
      fix_position0          <= decode_position0;
      fix_value0             <= decode_value0;
      fix_position1          <= decode_position1;
      fix_value1             <= decode_value1;
      codeword_uncorrectable <= uncorrectable;
      early_flag             <= !mode & (codeword_first | previous_uncorrectable);
    end
  end

  // ==========================================================================
  // Stage 1: read data
  // ==========================================================================
  logic       stage1_valid;
  logic       stage1_swap;
  logic [5:0] stage1_offset;
  logic [4:0] stage1_entry;
  logic       stage1_word_first;
  logic       stage1_block_first;
  logic       stage1_early;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= reading;
    end
  end

  always_ff @(posedge clk) begin
    stage1_swap        <= entry[0];
    stage1_offset      <= span_start[5:0];
    stage1_entry       <= entry;
    stage1_word_first  <= (word == 6'd0);
    stage1_block_first <= (part == 2'd0);
    stage1_early       <= (word < 6'd2);
  end

  // ==========================================================================
  // Stage 2: coarse shift and correction bytes
  // ==========================================================================
  // The read pair is cut to the 72 bits that hold the span, and each error
  // value is placed as a byte index into that cut. Word 0 passes here in the
  // cycle in which the decoder answers, so it takes the decoder's outputs
  // directly.
  logic         window_clk;
  logic [103:0] pair;
  logic [71:0]  window;
  logic         stage2_valid;
  logic [4:0]   stage2_shift;
  logic         stage2_word_first;
  logic         stage2_block_first;
  logic         stage2_early;

  assign pair = stage1_swap ? {read_data_even[39:0], read_data_odd} : {read_data_odd[39:0], read_data_even};

  pcs_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_mode),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= stage1_offset[5] ? pair[103:32] : pair[71:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_shift       <= stage1_offset[4:0];
    stage2_word_first  <= stage1_word_first;
    stage2_block_first <= stage1_block_first;
    stage2_early       <= stage1_early;
  end

  // Error bytes inside the cut
  logic       source_enable;
  logic [7:0] source_position [2];
  logic [7:0] source_value    [2];
  logic       stage2_hit      [2];
  logic [3:0] stage2_byte     [2];
  logic [7:0] stage2_value    [2];

  assign source_enable      = decode_delivered ? corrected : fix_enable;
  assign source_position[0] = decode_delivered ? decode_position0 : fix_position0;
  assign source_position[1] = decode_delivered ? decode_position1 : fix_position1;
  assign source_value[0]    = decode_delivered ? decode_value0 : fix_value0;
  assign source_value[1]    = decode_delivered ? decode_value1 : fix_value1;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      logic [4:0] relative;
      logic [4:0] cut_byte;

      relative        = source_position[q][7:3] - stage1_entry;
      cut_byte        = {relative[0], source_position[q][2:0]} - {1'b0, stage1_offset[5], 2'b00};
      stage2_hit[q]   <= source_enable & (relative[4:1] == 4'd0) & (cut_byte <= 5'd8);
      stage2_byte[q]  <= cut_byte[3:0];
      stage2_value[q] <= source_value[q];
    end
  end

  // ==========================================================================
  // Stage 3: correction and extraction
  // ==========================================================================
  logic [71:0] fix_mask;

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      fix_mask[8 * k +: 8] = 8'h00;
      for (int q = 0; q < 2; q++) begin
        if (stage2_hit[q] & (stage2_byte[q] == 4'(k))) begin
          fix_mask[8 * k +: 8] = fix_mask[8 * k +: 8] ^ stage2_value[q];
        end
      end
    end
  end

  // Header and payload of the span
  logic [35:0]  span;
  logic [31:0]  payload;
  logic         header_control;
  logic         block_control;
  logic         held_control;

  assign span           = 36'((window ^ fix_mask) >> stage2_shift);
  assign payload        = mode ? span[35:4] : span[33:2];
  assign header_control = mode ? (span[3:0] == 4'b0011) : (span[1:0] == 2'b01);
  assign block_control  = stage2_block_first ? header_control : held_control;

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      held_control <= block_control;
    end
  end

  // ==========================================================================
  // Word register
  // ==========================================================================
  logic word_clk;

  pcs_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_mode),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= stage2_valid;
    end
  end

  always_ff @(posedge word_clk) begin
    word_data     <= payload;
    word_type[0]  <= block_control;
    word_type[1]  <= stage2_block_first;
    word_type[2]  <= codeword_uncorrectable | (early_flag & stage2_early);
    word_cw_start <= stage2_word_first;
    word_restart  <= stage2_word_first & codeword_first;
  end

endmodule
