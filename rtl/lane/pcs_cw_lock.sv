// ----------------------------------------------------------------------------
// pcs_cw_lock.sv : codeword lock hunt and loss rules
// ----------------------------------------------------------------------------

module pcs_cw_lock (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       mode,
  input  logic       block_locked,
  input  logic       cw_hold,
  input  logic       syndrome_valid,
  input  logic       syndrome_zero,
  input  logic       decode_valid,
  input  logic       decode_uncorrectable,
  output logic       cw_locked,
  output logic       slip,
  output logic       deliver,
  output logic       deliver_first,
  output logic       block_drop
);

  localparam int UNCORRECTABLE_TO_DROP = 4;

  logic       hunting;
  logic       candidate_pass;
  logic       candidate_fail;
  logic       lose;
  logic [5:0] failed_count;
  logic [5:0] failed_limit;
  logic [1:0] uncorrectable_count;

  // ------------------------------------------------------------------------
  // Candidate result
  // ------------------------------------------------------------------------
  assign hunting        = block_locked & !cw_locked & !cw_hold;
  assign candidate_pass = syndrome_valid & hunting & syndrome_zero;
  assign candidate_fail = syndrome_valid & hunting & !syndrome_zero;
  assign failed_limit   = mode ? 6'd24 : 6'd48;

  assign lose = cw_locked & decode_valid & decode_uncorrectable &
                (uncorrectable_count == 2'(UNCORRECTABLE_TO_DROP - 1));

  assign slip          = candidate_fail | lose;
  assign deliver       = syndrome_valid & block_locked & !cw_hold & (cw_locked | syndrome_zero);
  assign deliver_first = candidate_pass;

  // ------------------------------------------------------------------------
  // Lock state
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n | !block_locked | cw_hold | lose) begin
      cw_locked <= 1'b0;
    end else if (candidate_pass) begin
      cw_locked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | !block_locked | candidate_pass) begin
      uncorrectable_count <= 2'd0;
    end else if (cw_locked & decode_valid) begin
      uncorrectable_count <= decode_uncorrectable ? uncorrectable_count + 2'd1 : 2'd0;
    end
  end

  // Two rounds of failed candidates give up the block grid
  always_ff @(posedge clk) begin
    if (!rst_n | !block_locked | cw_locked) begin
      failed_count <= 6'd0;
      block_drop   <= 1'b0;
    end else if (candidate_fail) begin
      if (failed_count == failed_limit - 6'd1) begin
        failed_count <= 6'd0;
        block_drop   <= 1'b1;
      end else begin
        failed_count <= failed_count + 6'd1;
        block_drop   <= 1'b0;
      end
    end else begin
      block_drop <= 1'b0;
    end
  end

endmodule
