// ----------------------------------------------------------------------------
// pcs_cw_buffer.sv : three-codeword buffer in two SRAMs
// ----------------------------------------------------------------------------

module pcs_cw_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        beat_valid,
  input  logic        beat_last,
  input  logic [1:0]  beat_count,
  input  logic [5:0]  beat_index,
  input  logic [47:0] beat_bytes,
  output logic [1:0]  completed_slot,
  input  logic        read_enable,
  input  logic [5:0]  read_address_even,
  input  logic [5:0]  read_address_odd,
  output logic [63:0] read_data_even,
  output logic [63:0] read_data_odd
);

  // Entry e of a codeword holds bytes 8e to 8e + 7. Even entries live in one
  // SRAM and odd entries in the other, at address {slot, e / 2}, so any
  // 36-bit span reads as one entry from each SRAM.
  localparam logic [1:0] COUNT_TWO = 2'd1;
  localparam logic [1:0] COUNT_SIX = 2'd3;

  // ------------------------------------------------------------------------
  // Write slot
  // ------------------------------------------------------------------------
  logic [1:0] write_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot     <= 2'd0;
      completed_slot <= 2'd0;
    end else if (beat_valid & beat_last) begin
      write_slot     <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
      completed_slot <= write_slot;
    end
  end

  // ------------------------------------------------------------------------
  // Beat placement
  // ------------------------------------------------------------------------
  // Beat j fills bytes 4j to 4j + 3, in the upper half of the entry for odd j.
  // The six-byte beat is always beat 48, which starts entry 24. The write is
  // registered so that the macro pins are driven straight from flops.
  logic        write_even;
  logic        write_odd;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic [2:0]  write_groups;
  logic [63:0] write_mask;
  logic        data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_even <= 1'b0;
      write_odd  <= 1'b0;
    end else begin
      write_even <= beat_valid & !beat_index[1];
      write_odd  <= beat_valid & beat_index[1];
    end
  end

  pcs_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_mode),
    .gated_clk   (data_clk)
  );

  // Mask groups are bytes 0 to 3, bytes 4 and 5, and bytes 6 and 7
  always_ff @(posedge data_clk) begin
    write_address <= {write_slot, beat_index[5:2]};
    if (beat_index[0]) begin
      write_data   <= {beat_bytes[31:0], 32'd0};
      write_groups <= (beat_count == COUNT_TWO) ? 3'b010 : 3'b110;
    end else begin
      write_data   <= {16'd0, beat_bytes};
      write_groups <= (beat_count == COUNT_SIX) ? 3'b011 : 3'b001;
    end
  end

  assign write_mask = {{16{write_groups[2]}}, {16{write_groups[1]}}, {32{write_groups[0]}}};

  // ------------------------------------------------------------------------
  // SRAMs
  // ------------------------------------------------------------------------
  pcs_sram_64x64 u_even (
    .clk           (clk),
    .write_enable  (write_even),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .read_enable   (read_enable),
    .read_address  (read_address_even),
    .read_data     (read_data_even)
  );

  pcs_sram_64x64 u_odd (
    .clk           (clk),
    .write_enable  (write_odd),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .read_enable   (read_enable),
    .read_address  (read_address_odd),
    .read_data     (read_data_odd)
  );

endmodule
