// ----------------------------------------------------------------------------
// pcs_deskew_buffer.sv : one lane's deskew SRAM and pointers
// ----------------------------------------------------------------------------

module pcs_deskew_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        write_enable,
  input  logic [34:0] write_word,
  input  logic        commit_hold,
  input  logic        rewind,
  input  logic        read_request,
  output logic        readable,
  output logic        empty,
  output logic        word_valid,
  output logic [34:0] word
);

  localparam int WORD_BITS = 35;

  // ==========================================================================
  // Pointers
  // ==========================================================================
  // Words between the commit and write pointers belong to a codeword that is
  // still waiting for its partner lane. Only committed words are read, and a
  // rewind discards the waiting words by moving the write pointer back.
  logic [6:0] write_pointer;
  logic [6:0] commit_pointer;
  logic [6:0] read_pointer;
  logic [6:0] write_pointer_next;
  logic [6:0] commit_pointer_next;

  always_comb begin
    if (rewind) begin
      write_pointer_next = commit_pointer;
    end else if (write_enable) begin
      write_pointer_next = write_pointer + 7'd1;
    end else begin
      write_pointer_next = write_pointer;
    end
  end

  assign commit_pointer_next = commit_hold ? commit_pointer : write_pointer_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer  <= 7'd0;
      commit_pointer <= 7'd0;
      read_pointer   <= 7'd0;
    end else begin
      write_pointer  <= write_pointer_next;
      commit_pointer <= commit_pointer_next;
      if (read_request) begin
        read_pointer <= read_pointer + 7'd1;
      end
    end
  end

  assign readable = (read_pointer != commit_pointer);
  assign empty    = (read_pointer == write_pointer);

  // ==========================================================================
  // Deskew SRAM
  // ==========================================================================
  logic [63:0] read_data;

  pcs_sram_64x64 u_sram (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_pointer[5:0]),
    .write_data    ({{(64 - WORD_BITS){1'b0}}, write_word}),
    .write_mask    ({{(64 - WORD_BITS){1'b0}}, {WORD_BITS{1'b1}}}),
    .read_enable   (read_request),
    .read_address  (read_pointer[5:0]),
    .read_data     (read_data)
  );

  // ==========================================================================
  // Read data register
  // ==========================================================================
  logic fetch_valid;
  logic word_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      word_valid  <= 1'b0;
    end else begin
      fetch_valid <= read_request;
      word_valid  <= fetch_valid;
    end
  end

  pcs_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_mode),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= read_data[WORD_BITS-1:0];
  end

  // Spare SRAM bits
  logic unused_read_data;

  assign unused_read_data = ^read_data[63:WORD_BITS];

endmodule
