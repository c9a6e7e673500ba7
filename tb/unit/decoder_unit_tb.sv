// ----------------------------------------------------------------------------
// decoder_unit_tb.sv : syndrome array and decoder against reference vectors
// ----------------------------------------------------------------------------

module decoder_unit_tb;

  import pcs_gf_pkg::*;

  // ------------------------------------------------------------------------
  // Parameters
  // ------------------------------------------------------------------------
  localparam int MAX_CASES     = 4096;
  localparam int DECODE_CYCLES = 5;
  localparam int CLOCK_PERIOD  = 1000;

  // ------------------------------------------------------------------------
  // Vectors
  // ------------------------------------------------------------------------
  logic [2047:0] case_memory [MAX_CASES];
  logic [1023:0] beat_memory [MAX_CASES];
  logic [31:0]   case_count_memory [1];
  int            case_count;
  string         vector_folder;

  function automatic logic [7:0] record_byte(input int case_index, input int position);
    return case_memory[case_index][8 * position +: 8];
  endfunction

  // ------------------------------------------------------------------------
  // Clock and reset
  // ------------------------------------------------------------------------
  logic clk;
  logic rst_n;
  int   cycle;

  initial begin
    clk = 1'b0;
    forever begin
      #(CLOCK_PERIOD / 2) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ------------------------------------------------------------------------
  // Devices under test
  // ------------------------------------------------------------------------
  logic        syndrome_mode;
  logic        syndrome_in_valid;
  logic        syndrome_in_first;
  logic        syndrome_in_last;
  logic [47:0] syndrome_in_bytes;
  logic [1:0]  syndrome_in_count;
  logic        syndrome_out_valid;
  logic [31:0] syndrome_out;

  logic        direct_phase;
  logic        direct_valid;
  logic        direct_mode;
  logic [31:0] direct_syndrome;
  int          direct_case;
  logic        chain_mode;

  logic        decoder_mode;
  logic        decoder_in_valid;
  logic [31:0] decoder_in_syndrome;
  logic        decoder_out_valid;
  logic [1:0]  decoder_status;
  logic [7:0]  decoder_position0;
  logic [7:0]  decoder_value0;
  logic [7:0]  decoder_position1;
  logic [7:0]  decoder_value1;

  pcs_syndrome u_syndrome (
    .clk          (clk),
    .rst_n        (rst_n),
    .mode         (syndrome_mode),
    .in_valid     (syndrome_in_valid),
    .in_first     (syndrome_in_first),
    .in_last      (syndrome_in_last),
    .in_bytes     (syndrome_in_bytes),
    .in_count     (syndrome_in_count),
    .out_valid    (syndrome_out_valid),
    .out_syndrome (syndrome_out)
  );

  assign decoder_mode        = direct_phase ? direct_mode : chain_mode;
  assign decoder_in_valid    = direct_phase ? direct_valid : syndrome_out_valid;
  assign decoder_in_syndrome = direct_phase ? direct_syndrome : syndrome_out;

  pcs_fec_decoder u_decoder (
    .clk           (clk),
    .rst_n         (rst_n),
    .mode          (decoder_mode),
    .in_valid      (decoder_in_valid),
    .in_syndrome   (decoder_in_syndrome),
    .out_valid     (decoder_out_valid),
    .out_status    (decoder_status),
    .out_position0 (decoder_position0),
    .out_value0    (decoder_value0),
    .out_position1 (decoder_position1),
    .out_value1    (decoder_value1)
  );

  // ------------------------------------------------------------------------
  // Field helpers, checked over every input
  // ------------------------------------------------------------------------
  logic [7:0] table_input;
  logic [7:0] table_inverse;
  logic       table_valid;
  logic [7:0] table_index;

  pcs_gf_inverse u_inverse (
    .value   (table_input),
    .inverse (table_inverse)
  );

  pcs_gf_position u_position (
    .locator (table_input),
    .valid   (table_valid),
    .index   (table_index)
  );

  task automatic check_field_helpers();
    logic [7:0] power;

    table_input = 8'h00;
    #1;
    if (table_inverse !== 8'h00 || table_valid !== 1'b0) begin
      report_error("inverse or position of zero is not zero");
    end

    power = 8'h01;
    for (int p = 0; p < 255; p++) begin
      table_input = power;
      #1;
      if (gf_mul(power, table_inverse) !== 8'h01) begin
        report_error($sformatf("inverse of %02h gives %02h", power, table_inverse));
      end
      if (table_valid !== (p < CODE_BYTES) || (p < CODE_BYTES && table_index !== 8'(CODE_BYTES - 1 - p))) begin
        report_error($sformatf("position of alpha^%0d gives %0d valid %0d", p, table_index, table_valid));
      end
      power = gf_mul(power, 8'h02);
    end
    $display("inverse and position checked over all 256 inputs");
  endtask

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------
  // Everything is sampled on the falling edge, where the inputs driven after
  // a rising edge and the registered outputs of that cycle are both stable.
  int last_beat_case  [$];
  int last_beat_cycle [$];
  int decode_case     [$];
  int decode_cycle    [$];
  int errors;
  int syndromes_checked;
  int decodes_checked;
  int status_seen [4];

  task automatic report_error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(negedge clk) begin
    int         case_index;
    int         issue_cycle;
    logic [7:0] position_low;
    logic [7:0] value_low;
    logic [7:0] position_high;
    logic [7:0] value_high;
    logic [31:0] expected_syndrome;

    // Syndrome array result
    if (rst_n && syndrome_in_valid && syndrome_in_last) begin
      last_beat_case.push_back(direct_case);
      last_beat_cycle.push_back(cycle);
    end
    if (rst_n && syndrome_out_valid) begin
      if (last_beat_case.size() == 0) begin
        report_error("syndrome out_valid without a final beat");
      end else begin
        case_index = last_beat_case.pop_front();
        issue_cycle = last_beat_cycle.pop_front();
        if (cycle != issue_cycle + 1) begin
          report_error($sformatf("case %0d syndrome out_valid in cycle %0d, final beat in cycle %0d", case_index,
                                 cycle, issue_cycle));
        end
        expected_syndrome = case_memory[case_index][8 * 199 +: 32];
        if (syndrome_out !== expected_syndrome) begin
          report_error($sformatf("case %0d mode %0d syndrome %08h expected %08h", case_index,
                                 record_byte(case_index, 0), syndrome_out, expected_syndrome));
        end
        syndromes_checked++;
        if (!direct_phase) begin
          decode_case.push_back(case_index);
          decode_cycle.push_back(cycle);
        end
      end
    end

    // Decoder input
    if (rst_n && direct_phase && direct_valid) begin
      decode_case.push_back(direct_case);
      decode_cycle.push_back(cycle);
    end

    // Decoder result, two errors compared in position order
    if (rst_n && decoder_out_valid) begin
      if (decode_case.size() == 0) begin
        report_error("decoder out_valid without an input");
      end else begin
        case_index = decode_case.pop_front();
        issue_cycle = decode_cycle.pop_front();
        if (cycle != issue_cycle + DECODE_CYCLES) begin
          report_error($sformatf("case %0d decoder out_valid in cycle %0d, input in cycle %0d", case_index, cycle,
                                 issue_cycle));
        end
        position_low  = decoder_position0;
        value_low     = decoder_value0;
        position_high = decoder_position1;
        value_high    = decoder_value1;
        if (decoder_value1 != 8'h00 && decoder_position1 < decoder_position0) begin
          position_low  = decoder_position1;
          value_low     = decoder_value1;
          position_high = decoder_position0;
          value_high    = decoder_value0;
        end
        if (decoder_status !== record_byte(case_index, 203)[1:0]
            || position_low !== record_byte(case_index, 204)
            || value_low !== record_byte(case_index, 205)
            || position_high !== record_byte(case_index, 206)
            || value_high !== record_byte(case_index, 207)) begin
          report_error($sformatf(
            "case %0d mode %0d errors %0d: status %0d %0d:%02h %0d:%02h expected %0d %0d:%02h %0d:%02h",
            case_index, record_byte(case_index, 0), record_byte(case_index, 208),
            decoder_status, position_low, value_low, position_high, value_high,
            record_byte(case_index, 203), record_byte(case_index, 204), record_byte(case_index, 205),
            record_byte(case_index, 206), record_byte(case_index, 207)));
        end
        status_seen[decoder_status]++;
        decodes_checked++;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------------
  // Inputs change a tenth of a period after the rising edge, away from both
  // the sampling edge of the devices and the checking edge of the bench.
  task automatic next_cycle();
    @(posedge clk);
    #(CLOCK_PERIOD / 10);
  endtask

  task automatic send_codeword(input int case_index);
    int         offset;
    int         beat;
    logic [7:0] code;
    int         count;

    offset = 0;
    beat = 0;
    code = beat_memory[case_index][7:0];
    while (code != 8'h00) begin
      count = int'(code[1:0]);
      syndrome_in_valid = 1'b0;
      repeat (int'(code[7:2])) begin
        next_cycle();
      end
      syndrome_mode     = record_byte(case_index, 0)[0];
      syndrome_in_valid = 1'b1;
      syndrome_in_first = (beat == 0);
      syndrome_in_last  = (offset + 2 * count == CODE_BYTES);
      syndrome_in_count = code[1:0];
      direct_case       = case_index;
      for (int i = 0; i < 6; i++) begin
        syndrome_in_bytes[8 * i +: 8] = (i < 2 * count) ? record_byte(case_index, 1 + offset + i) : 8'hA5;
      end
      if (offset + 2 * count == CODE_BYTES) begin
        chain_mode = record_byte(case_index, 0)[0];
      end
      next_cycle();
      offset += 2 * count;
      beat++;
      code = beat_memory[case_index][8 * beat +: 8];
    end
    syndrome_in_valid = 1'b0;
    if (offset != CODE_BYTES) begin
      report_error($sformatf("case %0d beat schedule covers %0d bytes", case_index, offset));
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_folder)) begin
      vector_folder = "tests/cases/unit_decoder";
    end
    $readmemh({vector_folder, "/cases.hex"}, case_memory);
    $readmemh({vector_folder, "/beats.hex"}, beat_memory);
    $readmemh({vector_folder, "/case_count.hex"}, case_count_memory);
    case_count = int'(case_count_memory[0]);
    if (case_count <= 0 || case_count > MAX_CASES) begin
      $fatal(1, "FAIL: no usable vectors in %s", vector_folder);
    end

    cycle             = 0;
    errors            = 0;
    syndromes_checked = 0;
    decodes_checked   = 0;
    rst_n             = 1'b0;
    direct_phase      = 1'b0;
    direct_valid      = 1'b0;
    direct_mode       = 1'b0;
    direct_syndrome   = '0;
    direct_case       = 0;
    chain_mode        = 1'b0;
    syndrome_mode     = 1'b0;
    syndrome_in_valid = 1'b0;
    syndrome_in_first = 1'b0;
    syndrome_in_last  = 1'b0;
    syndrome_in_bytes = '0;
    syndrome_in_count = 2'd0;
    check_field_helpers();

    repeat (4) begin
      next_cycle();
    end
    rst_n = 1'b1;
    next_cycle();

    // Chain: codewords back to back through the syndrome array
    for (int c = 0; c < case_count; c++) begin
      send_codeword(c);
    end
    repeat (DECODE_CYCLES + 4) begin
      next_cycle();
    end

    // Direct: one syndrome per cycle into the decoder
    direct_phase = 1'b1;
    for (int c = 0; c < case_count; c++) begin
      direct_valid    = 1'b1;
      direct_mode     = record_byte(c, 0)[0];
      direct_syndrome = case_memory[c][8 * 199 +: 32];
      direct_case     = c;
      next_cycle();
    end
    direct_valid = 1'b0;
    repeat (DECODE_CYCLES + 4) begin
      next_cycle();
    end

    // Summary
    if (syndromes_checked != case_count || decodes_checked != 2 * case_count
        || last_beat_case.size() != 0 || decode_case.size() != 0) begin
      report_error($sformatf("checked %0d syndromes and %0d decodes of %0d cases", syndromes_checked,
                             decodes_checked, case_count));
    end
    $display("cases %0d, syndromes checked %0d, decodes checked %0d (clean %0d, corrected %0d, uncorrectable %0d)",
             case_count, syndromes_checked, decodes_checked, status_seen[0], status_seen[1], status_seen[2]);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d mismatches", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
