// ----------------------------------------------------------------------------
// pcs_lock_candidate.sv : header checker for one candidate offset
// ----------------------------------------------------------------------------

module pcs_lock_candidate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic        load_enable,
  input  logic        load_usb4,
  input  logic [7:0]  load_distance,
  input  logic        in_valid,
  input  logic [31:0] tbt3_good,
  input  logic [31:0] usb4_good,
  output logic        active,
  output logic        usb4,
  output logic        pass,
  output logic [7:0]  distance_next
);

  localparam int GOOD_TO_LOCK = 64;

  logic [7:0] distance;
  logic [6:0] good_count;
  logic       header_here;
  logic       header_good;

  // ------------------------------------------------------------------------
  // Header check
  // ------------------------------------------------------------------------
  // The distance counts bits from the next word's first bit to the last bit
  // of the candidate's next header.
  assign header_here = (distance[7:5] == 3'd0);
  assign header_good = usb4 ? usb4_good[distance[4:0]] : tbt3_good[distance[4:0]];
  assign pass        = active & in_valid & header_here & header_good & (good_count == 7'(GOOD_TO_LOCK - 1));

  always_comb begin
    if (!in_valid) begin
      distance_next = distance;
    end else if (header_here) begin
      distance_next = usb4 ? distance + 8'd100 : distance + 8'd34;
    end else begin
      distance_next = distance - 8'd32;
    end
  end

  // ------------------------------------------------------------------------
  // Candidate state
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (load) begin
      active <= load_enable;
    end else if (in_valid & header_here & !header_good) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      usb4       <= load_usb4;
      distance   <= load_distance;
      good_count <= 7'd0;
    end else begin
      distance <= distance_next;
      if (in_valid & header_here) begin
        good_count <= good_count + 7'd1;
      end
    end
  end

endmodule
