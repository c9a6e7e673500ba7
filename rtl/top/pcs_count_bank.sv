// ----------------------------------------------------------------------------
// pcs_count_bank.sv : saturating codeword and deskew error counts
// ----------------------------------------------------------------------------

module pcs_count_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  corrected,
  input  logic [3:0]  uncorrectable,
  input  logic [1:0]  deskew_drop,
  input  logic        clear,
  input  logic [3:0]  select,
  output logic [31:0] selected_count
);

  // ==========================================================================
  // Count map
  // ==========================================================================
  // Count k sits at register index k + 4 (byte address 0x010 + 4k)
  localparam int          COUNTS      = 10;
  localparam logic [3:0]  FIRST_INDEX = 4'd4;

  logic [COUNTS-1:0] event_pulse;
  logic [31:0]       count [COUNTS];

  assign event_pulse = {deskew_drop, uncorrectable, corrected};

  // ==========================================================================
  // Counters
  // ==========================================================================
  // A clear in the cycle of an event keeps that event, so the count restarts
  // at one.
  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTS; index++) begin
      if (!rst_n) begin
        count[index] <= 32'd0;
      end else if (clear && (select == FIRST_INDEX + 4'(index))) begin
        count[index] <= {31'd0, event_pulse[index]};
      end else if (event_pulse[index] && !(&count[index])) begin
        count[index] <= count[index] + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Snapshot select
  // ==========================================================================
  always_comb begin
    selected_count = 32'd0;
    for (int index = 0; index < COUNTS; index++) begin
      if (select == FIRST_INDEX + 4'(index)) begin
        selected_count = count[index];
      end
    end
  end

endmodule
