// ----------------------------------------------------------------------------
// pcs_top_tb.sv : self-checking testbench of the four-lane top
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module pcs_top_tb;

  // ==========================================================================
  // Bounds from the specification
  // ==========================================================================
  localparam int    EAST_BOUND      = 23;
  localparam int    LARGEST_SKEW    = 20;
  localparam real   APB_PERIOD_NS   = 10.0;
  localparam real   RESET_NS        = 40.0;
  localparam int    DRAIN_CYCLES    = 200;
  localparam int    APB_TIMEOUT     = 64;

  // A transfer presented as the APB reset ends waits up to this many more
  // wait states for the APB logic to leave reset
  localparam int    RELEASE_WAITS   = 3;

  // Relock: 200 core cycles once the request is in the core domain, plus two
  // synchronizers and a status read of 3 APB cycles each
  localparam int    RELOCK_BOUND    = 200 + 9 * 10;

  // Lock after a core reset: block hunt at the smallest LOCK_OFFSETS (25
  // groups of up to 64 USB4 headers, then 64 good headers) and 24 codeword
  // candidates, in valid words.
  localparam int    LOCK_BOUND_WORDS = (25 * 64 * 132 + 64 * 132) / 32 + (24 * (66 + 1584)) / 32 + 1 + EAST_BOUND;

  // Register map
  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_CONTROL  = 12'h004;
  localparam logic [11:0] ADDR_STATUS   = 12'h008;
  localparam logic [11:0] ADDR_CORRECTED     = 12'h010;
  localparam logic [11:0] ADDR_UNCORRECTABLE = 12'h020;
  localparam logic [11:0] ADDR_DESKEW        = 12'h030;
  localparam logic [11:0] ADDR_LOCK_LOST     = 12'h00C;
  localparam logic [31:0] ID_VALUE      = 32'h5043_5302;
  localparam logic [31:0] LOCK_LOST_RESET = 32'h0000_0FF0;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================
  real          period_ns;
  real          apb_phase_ns;
  logic         core_clk;
  logic         apb_clk;
  logic         core_rst_n;
  logic         apb_rst_n;
  logic [127:0] phy_data;
  logic [3:0]   phy_valid;
  logic [127:0] lane_data;
  logic [3:0]   lane_valid;
  logic [11:0]  lane_type;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         scan_mode;
  logic [4:0]   scan_in;
  logic [4:0]   scan_out;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    if (!$value$plusargs("apb_phase_ns=%f", apb_phase_ns)) apb_phase_ns = 0.3;
    apb_clk = 1'b0;
    #(apb_phase_ns);
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  pcs_top dut (
    .core_clk    (core_clk),
    .apb_clk     (apb_clk),
    .core_rst_n  (core_rst_n),
    .apb_rst_n   (apb_rst_n),
    .phy_data    (phy_data),
    .phy_valid   (phy_valid),
    .lane_data   (lane_data),
    .lane_valid  (lane_valid),
    .lane_type   (lane_type),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Checkers, one per lane
  // ==========================================================================
  logic       in_present;
  int         in_index;
  logic [3:0] checking;
  logic [3:0] flow_break;
  logic [3:0] relock_window;
  int         delivered_count [4];
  int         last_delivered [4];
  longint     last_word0_edge [4];

  pcs_stream_checker u_check0 (
    .clk (core_clk), .enable (checking[0]), .in_present (in_present), .in_index (in_index),
    .out_valid (lane_valid[0]), .out_data (lane_data[31:0]), .out_type (lane_type[2:0]), .out_cw_start (1'b0),
    .lock_gained (1'b0), .flow_break (flow_break[0]), .relock_window (relock_window[0]), .derive_start (1'b1),
    .delivered_count (delivered_count[0]), .last_delivered (last_delivered[0]), .last_word0_edge (last_word0_edge[0])
  );

  pcs_stream_checker u_check1 (
    .clk (core_clk), .enable (checking[1]), .in_present (in_present), .in_index (in_index),
    .out_valid (lane_valid[1]), .out_data (lane_data[63:32]), .out_type (lane_type[5:3]), .out_cw_start (1'b0),
    .lock_gained (1'b0), .flow_break (flow_break[1]), .relock_window (relock_window[1]), .derive_start (1'b1),
    .delivered_count (delivered_count[1]), .last_delivered (last_delivered[1]), .last_word0_edge (last_word0_edge[1])
  );

  pcs_stream_checker u_check2 (
    .clk (core_clk), .enable (checking[2]), .in_present (in_present), .in_index (in_index),
    .out_valid (lane_valid[2]), .out_data (lane_data[95:64]), .out_type (lane_type[8:6]), .out_cw_start (1'b0),
    .lock_gained (1'b0), .flow_break (flow_break[2]), .relock_window (relock_window[2]), .derive_start (1'b1),
    .delivered_count (delivered_count[2]), .last_delivered (last_delivered[2]), .last_word0_edge (last_word0_edge[2])
  );

  pcs_stream_checker u_check3 (
    .clk (core_clk), .enable (checking[3]), .in_present (in_present), .in_index (in_index),
    .out_valid (lane_valid[3]), .out_data (lane_data[127:96]), .out_type (lane_type[11:9]), .out_cw_start (1'b0),
    .lock_gained (1'b0), .flow_break (flow_break[3]), .relock_window (relock_window[3]), .derive_start (1'b1),
    .delivered_count (delivered_count[3]), .last_delivered (last_delivered[3]), .last_word0_edge (last_word0_edge[3])
  );

  // ==========================================================================
  // Per-lane access to the checkers
  // ==========================================================================
  task automatic lane_load(int lane, string name);
    case (lane)
      0: u_check0.load(name, 0);
      1: u_check1.load(name, 1);
      2: u_check2.load(name, 2);
      default: u_check3.load(name, 3);
    endcase
  endtask

  task automatic lane_restart(int lane, int index);
    case (lane)
      0: u_check0.restart(index);
      1: u_check1.restart(index);
      2: u_check2.restart(index);
      default: u_check3.restart(index);
    endcase
  endtask

  task automatic lane_configure(int lane, int bound, int either);
    case (lane)
      0: u_check0.configure(bound, 1, either);
      1: u_check1.configure(bound, 1, either);
      2: u_check2.configure(bound, 1, either);
      default: u_check3.configure(bound, 1, either);
    endcase
  endtask

  task automatic lane_link_restart(int lane);
    case (lane)
      0: u_check0.link_restart();
      1: u_check1.link_restart();
      2: u_check2.link_restart();
      default: u_check3.link_restart();
    endcase
  endtask

  task automatic lane_close_on_relock(int lane);
    case (lane)
      0: u_check0.close_on_relock(1);
      1: u_check1.close_on_relock(1);
      2: u_check2.close_on_relock(1);
      default: u_check3.close_on_relock(1);
    endcase
  endtask

  function automatic int lane_unlisted(int lane);
    case (lane)
      0: return u_check0.unlisted;
      1: return u_check1.unlisted;
      2: return u_check2.unlisted;
      default: return u_check3.unlisted;
    endcase
  endfunction

  function automatic int lane_errors(int lane);
    case (lane)
      0: return u_check0.errors;
      1: return u_check1.errors;
      2: return u_check2.errors;
      default: return u_check3.errors;
    endcase
  endfunction

  function automatic int lane_loaded(int lane);
    case (lane)
      0: return u_check0.loaded;
      1: return u_check1.loaded;
      2: return u_check2.loaded;
      default: return u_check3.loaded;
    endcase
  endfunction

  function automatic int lane_mode(int lane);
    case (lane)
      0: return u_check0.segment_mode(0);
      1: return u_check1.segment_mode(0);
      2: return u_check2.segment_mode(0);
      default: return u_check3.segment_mode(0);
    endcase
  endfunction

  function automatic int lane_latency(int lane);
    case (lane)
      0: return u_check0.max_latency;
      1: return u_check1.max_latency;
      2: return u_check2.max_latency;
      default: return u_check3.max_latency;
    endcase
  endfunction

  function automatic int lane_relocks(int lane);
    case (lane)
      0: return u_check0.relocks;
      1: return u_check1.relocks;
      2: return u_check2.relocks;
      default: return u_check3.relocks;
    endcase
  endfunction

  function automatic longint lane_lost(int lane);
    case (lane)
      0: return u_check0.lost_words();
      1: return u_check1.lost_words();
      2: return u_check2.lost_words();
      default: return u_check3.lost_words();
    endcase
  endfunction

  function automatic logic [35:0] lane_word(int lane, int index);
    case (lane)
      0: return u_check0.input_word(index);
      1: return u_check1.input_word(index);
      2: return u_check2.input_word(index);
      default: return u_check3.input_word(index);
    endcase
  endfunction

  // ==========================================================================
  // Run state
  // ==========================================================================
  string  case_name;
  string  test_name;
  string  case_list;
  string  test_list;
  string  case_names [$];
  string  test_names [$];
  int     errors;
  int     cycles;
  int     lanes_used;
  int     bonding_case;
  int     skew [4];
  int     bond_effective;
  int     play_index;
  int     playing;
  longint core_edge;
  longint core_reset_edge;
  longint first_valid [4];
  longint last_valid [4];
  longint valid_words [4];
  longint east_words [4];
  int     east_cleared [4];
  logic [31:0] east_data_previous [4];
  logic [2:0]  east_type_previous [4];
  longint apb_reset_edges;
  logic [3:0]  lane_silent;
  logic [3:0]  lane_drop;

  // A run may play several cases, and the checkers' totals span them all
  int     case_delivered [4];
  int     case_unlisted [4];
  int     every_cycle_valid;

  task automatic fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR: %s", message);
  endtask

  // ==========================================================================
  // Stream player
  // ==========================================================================
  // The PHY streams run on through every reset, from cycle 0 of the case.
  always @(posedge core_clk) begin
    logic [35:0] word;
    core_edge++;
    if (playing && play_index < cycles) begin
      for (int lane = 0; lane < 4; lane++) begin
        word = (lane < lanes_used) ? lane_word(lane, play_index) : '0;
        if (lane_silent[lane]) word = '0;
        if (lane_drop[lane] && word[32]) begin
          word            = '0;
          lane_drop[lane] = 1'b0;
        end
        phy_valid[lane]               <= word[32];
        phy_data[32 * lane +: 32]     <= word[31:0];
        if (word[32]) begin
          if (first_valid[lane] < 0) first_valid[lane] = play_index;
          last_valid[lane] = play_index;
          valid_words[lane]++;
        end
      end
      in_present <= 1'b1;
      in_index   <= play_index;
      play_index++;
    end else begin
      phy_valid  <= '0;
      phy_data   <= '0;
      in_present <= 1'b0;
      in_index   <= -1;
    end
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================
  always @(posedge core_clk) begin
    // Nothing leaves the east edge once core reset has acted
    if (!core_rst_n && core_edge - core_reset_edge > 4 && lane_valid != '0)
      fail($sformatf("lane_valid %b during core reset at edge %0d", lane_valid, core_edge));

    for (int lane = 0; lane < 4; lane++) if (lane_valid[lane]) east_words[lane]++;

    // East data holds while valid is low, and is 0 after a core reset. The
    // output clock gate is open in test mode.
    for (int lane = 0; lane < 4; lane++) begin
      if (!core_rst_n && core_edge - core_reset_edge > 4) east_cleared[lane] = 1;
      if (lane_valid[lane] || scan_mode) east_cleared[lane] = 0;
      if (!lane_valid[lane] && !scan_mode && core_edge - core_reset_edge > 4) begin
        if (east_cleared[lane] && (lane_data[32 * lane +: 32] != 0 || lane_type[3 * lane +: 3] != 0))
          fail($sformatf("lane %0d data or flags not 0 after core reset at edge %0d", lane, core_edge));
        if (!east_cleared[lane] && core_rst_n &&
            (lane_data[32 * lane +: 32] != east_data_previous[lane] || lane_type[3 * lane +: 3] != east_type_previous[lane]))
          fail($sformatf("lane %0d data or flags changed with lane_valid low at edge %0d", lane, core_edge));
      end
      east_data_previous[lane] = lane_data[32 * lane +: 32];
      east_type_previous[lane] = lane_type[3 * lane +: 3];
    end

    // Bonded lanes move in step
    for (int port = 0; port < 2; port++) begin
      if (bond_effective[port] && core_rst_n && !scan_mode && lane_valid[2 * port] != lane_valid[2 * port + 1])
        fail($sformatf("port %0d bonded but lane_valid %b at edge %0d", port, lane_valid, core_edge));
    end
  end

  // Pairing of bonded lanes: each codeword of lane 2p leaves with the same
  // codeword of lane 2p+1 in the same cycle. Sampled on the falling edge,
  // once the checkers have taken the rising one.
  int delivered_previous [4];
  always @(negedge core_clk) begin
    for (int port = 0; port < 2; port++) begin
      if (bond_effective[port] && checking[2 * port] && checking[2 * port + 1]) begin
        if ((delivered_count[2 * port] != delivered_previous[2 * port]) !=
            (delivered_count[2 * port + 1] != delivered_previous[2 * port + 1]))
          fail($sformatf("port %0d bonded: a codeword left on one lane alone at edge %0d", port, core_edge));
        else if (delivered_count[2 * port] != delivered_previous[2 * port] &&
                 (last_delivered[2 * port] != last_delivered[2 * port + 1] ||
                  last_word0_edge[2 * port] != last_word0_edge[2 * port + 1]))
          fail($sformatf("port %0d bonded: codeword %0d paired with codeword %0d", port,
                         last_delivered[2 * port], last_delivered[2 * port + 1]));
      end
    end

    // Past the largest skew every codeword of a bonded port is dropped
    for (int lane = 0; lane < 4; lane++) begin
      if (drops_allowed[lane] && checking[lane] && delivered_count[lane] != delivered_previous[lane])
        fail($sformatf("lane %0d delivered codeword %0d at edge %0d with a skew of %0d its port cannot remove", lane,
                       last_delivered[lane], core_edge, port_skew[lane / 2]));
    end
    for (int lane = 0; lane < 4; lane++) delivered_previous[lane] = delivered_count[lane];
  end

  // No ready while the APB logic is in reset
  always @(posedge apb_clk) begin
    if (!apb_rst_n) apb_reset_edges++;
    else apb_reset_edges = 0;
    if (apb_reset_edges > 1 && apb_pready) fail("apb_pready high during APB reset");
  end

  // ==========================================================================
  // APB
  // ==========================================================================
  longint access_start_edge;
  longint access_end_edge;
  int     present_now = 0;

  // One transfer from the next rising edge. Ends early when the APB reset
  // asserts (ended = 0), or fails after APB_TIMEOUT wait states. With
  // present_now set, the transfer is presented at once, so that the next
  // edge samples its setup phase, and the flag clears.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output logic error,
                            output int waits, output int ended);
    if (present_now != 0) begin
      // Just after any edge that the release met
      present_now = 0;
      #(0.001);
    end else @(posedge apb_clk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    apb_pstrb   <= write ? strobe : 4'b0000;
    apb_pprot   <= 3'($urandom);
    access_start_edge = core_edge;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waits     = 0;
    ended     = 0;
    read_data = '0;
    error     = 1'b0;
    forever begin
      @(posedge apb_clk);
      if (!apb_rst_n) break;
      if (apb_pready) begin
        read_data = apb_prdata;
        error     = apb_pslverr;
        ended     = 1;
        break;
      end
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB access to %03h hung for %0d wait states", address, waits));
        break;
      end
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    access_end_edge = core_edge;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data, output logic error,
                          output int waits);
    int ended;
    apb_access(1'b0, address, $urandom, 4'b0000, read_data, error, waits, ended);
    if (!ended && apb_rst_n) fail($sformatf("read of %03h did not end", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic error, output int waits);
    logic [31:0] unused;
    int ended;
    apb_access(1'b1, address, data, strobe, unused, error, waits, ended);
    if (!ended && apb_rst_n) fail($sformatf("write of %03h did not end", address));
  endtask

  // Plain register access that must end without an error
  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic error;
    int   waits;
    apb_read(address, value, error, waits);
    if (error) fail($sformatf("read of %03h gave PSLVERR", address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic error;
    int   waits;
    apb_write(address, value, 4'b1111, error, waits);
    if (error) fail($sformatf("write of %03h gave PSLVERR", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] read_data;
    read_register(address, read_data);
    if ((read_data & mask) != value)
      fail($sformatf("%s: %03h reads %08h, expected %08h under mask %08h", what, address, read_data, value, mask));
  endtask

  // ==========================================================================
  // Counts
  // ==========================================================================
  longint count_base_start [4];
  longint count_base_end [4];

  function automatic logic [11:0] count_address(int lane, int status);
    return ((status == 1) ? ADDR_CORRECTED : ADDR_UNCORRECTABLE) + 12'(4 * lane);
  endfunction

  // A count read must lie between the events certainly after its clear and
  // before the read, and those that may be. Deskew drops leave no trace at
  // the east pins, so the upper bound holds on unbonded lanes only.
  task automatic check_count(int lane, int status);
    logic [31:0] value;
    logic error;
    int   waits;
    int   lower;
    apb_read(count_address(lane, status), value, error, waits);
    judge_count(lane, status, value, error, waits, 10, lower);
  endtask

  // The lower end of the window is returned, -1 after an error
  task automatic judge_count(input int lane, input int status, input logic [31:0] value, input logic error,
                             input int waits, input int most_waits, output int lower);
    logic [11:0] address;
    int   upper;
    address = count_address(lane, status);
    lower   = -1;
    if (error) begin
      fail($sformatf("count %03h read gave PSLVERR with the core out of reset", address));
      return;
    end
    if (waits == 0 || waits > most_waits) fail($sformatf("count %03h read with %0d wait states", address, waits));
    case (lane)
      0: lower = u_check0.status_between(status, count_base_end[lane] + 1, access_start_edge - 1, 0);
      1: lower = u_check1.status_between(status, count_base_end[lane] + 1, access_start_edge - 1, 0);
      2: lower = u_check2.status_between(status, count_base_end[lane] + 1, access_start_edge - 1, 0);
      default: lower = u_check3.status_between(status, count_base_end[lane] + 1, access_start_edge - 1, 0);
    endcase
    case (lane)
      0: upper = u_check0.status_between(status, count_base_start[lane] - 1, access_end_edge + 1, 1);
      1: upper = u_check1.status_between(status, count_base_start[lane] - 1, access_end_edge + 1, 1);
      2: upper = u_check2.status_between(status, count_base_start[lane] - 1, access_end_edge + 1, 1);
      default: upper = u_check3.status_between(status, count_base_start[lane] - 1, access_end_edge + 1, 1);
    endcase
    // Old-grid frames delivered after a word skip decode as uncorrectable,
    // or as corrected about one time in three, and are counted
    upper += lane_unlisted(lane) - case_unlisted[lane];
    if (int'(value) < lower || (!bond_effective[lane / 2] && int'(value) > upper))
      fail($sformatf("count %03h reads %0d, events in its window %0d to %0d", address, value, lower, upper));
  endtask

  task automatic clear_corrected(int lane);
    logic error;
    int   waits;
    apb_write(ADDR_CORRECTED + 12'(4 * lane), $urandom, 4'b1111, error, waits);
    if (error) fail($sformatf("CORRECTED[%0d] clear gave PSLVERR", lane));
    if (waits == 0 || waits > 10) fail($sformatf("CORRECTED[%0d] clear with %0d wait states", lane, waits));
    count_base_start[lane] = access_start_edge;
    count_base_end[lane]   = access_end_edge;
  endtask

  // ==========================================================================
  // LOCK_LOST
  // ==========================================================================
  // Access with the core running: 1 to 10 wait states, no error, reserved
  // bits 0 on a read and PRDATA 0 on a write
  function automatic string access_kind(logic write);
    if (write) return "write";
    return "read";
  endfunction

  task automatic lock_lost_access(input logic write, input logic [31:0] data, input logic [3:0] strobe,
                                  output logic [31:0] value, input string what);
    logic error;
    int   waits;
    int   ended;
    apb_access(write, ADDR_LOCK_LOST, data, strobe, value, error, waits, ended);
    if (!ended) fail($sformatf("%s: LOCK_LOST %s did not end", what, access_kind(write)));
    else if (error || waits == 0 || waits > 10 || (value & ~(write ? 32'h0 : LOCK_LOST_RESET)) != 0)
      fail($sformatf("%s: LOCK_LOST %s gave PRDATA %08h, PSLVERR %0d, %0d wait states", what, access_kind(write),
                     value, error, waits));
  endtask

  task automatic read_lock_lost(output logic [31:0] value, input string what);
    lock_lost_access(1'b0, $urandom, 4'b0000, value, what);
  endtask

  task automatic write_lock_lost(input logic [31:0] data, input logic [3:0] strobe, input string what);
    logic [31:0] unused;
    lock_lost_access(1'b1, data, strobe, unused, what);
  endtask

  task automatic expect_lock_lost(input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_lock_lost(value, what);
    if (value != expected) fail($sformatf("%s: LOCK_LOST reads %08h, expected %08h", what, value, expected));
  endtask

  // Every bit cleared, and none set again before the read
  task automatic clear_lock_lost(input string what);
    write_lock_lost(32'hFFFF_FFFF, 4'b1111, what);
    expect_lock_lost(32'h0, what);
  endtask

  // Read and write while the APB side sees the core in reset
  task automatic check_lock_lost_in_reset(input string what);
    logic [31:0] value;
    logic        error;
    int          waits;
    int          ended;
    for (int write = 0; write < 2; write++) begin
      apb_access(1'(write), ADDR_LOCK_LOST, 32'hFFFF_FFFF, 4'b1111, value, error, waits, ended);
      if (!ended || !error || value != 0 || waits != 0)
        fail($sformatf("%s: LOCK_LOST %s gave PRDATA %08h, PSLVERR %0d, %0d wait states", what,
                       access_kind(1'(write)), value, error, waits));
    end
  endtask

  // ==========================================================================
  // Resets, relock and bonding
  // ==========================================================================
  int     control_bond;
  int     port_skew [2];
  int     drops_allowed [4];
  int     bond_pending [2];
  longint pending_edge [2];
  longint relock_write_edge;
  int     relock_busy_seen;

  assign flow_break = relock_window | {drops_allowed[3][0], drops_allowed[2][0], drops_allowed[1][0], drops_allowed[0][0]};

  // Latency bound and drop allowance of each lane from the effective bonding
  task automatic configure_lanes();
    for (int lane = 0; lane < lanes_used; lane++) begin
      if (bond_effective[lane / 2]) begin
        // Only the earlier lane waits for the skew
        if (skew[lane] > skew[lane ^ 1] && port_skew[lane / 2] <= LARGEST_SKEW) lane_configure(lane, EAST_BOUND, 1);
        else lane_configure(lane, EAST_BOUND + ((port_skew[lane / 2] > LARGEST_SKEW) ? LARGEST_SKEW : port_skew[lane / 2]), 1);
        drops_allowed[lane] = (port_skew[lane / 2] > LARGEST_SKEW) ? 1 : 0;
      end else begin
        lane_configure(lane, EAST_BOUND, 0);
        drops_allowed[lane] = 0;
      end
    end
  endtask

  task automatic core_reset_assert();
    core_rst_n      = 1'b0;
    checking        = '0;
    core_reset_edge = core_edge;
  endtask

  // Counts and effective bonding restart with the core; the pending
  // bonding applies at once because no lane is in codeword lock.
  task automatic core_reset_release();
    core_rst_n   = 1'b1;
    bond_pending = '{-1, -1};
    for (int lane = 0; lane < lanes_used; lane++) begin
      lane_restart(lane, play_index);
      count_base_start[lane] = core_edge;
      count_base_end[lane]   = core_edge;
    end
    bond_effective = control_bond;
    configure_lanes();
    checking = 4'((1 << lanes_used) - 1);
  endtask

  task automatic core_reset_pulse(real length_ns);
    core_reset_assert();
    #(length_ns);
    core_reset_release();
  endtask

  // APB reset alone: CONTROL clears, traffic and effective bonding stay
  task automatic apb_reset_pulse(real length_ns);
    apb_rst_n = 1'b0;
    #(length_ns);
    apb_rst_n    = 1'b1;
    control_bond = 0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Until every lane listed has delivered more codewords, or the lock bound
  task automatic wait_deliveries(int lanes, int more, string what);
    int target [4];
    int done;
    longint limit;
    for (int lane = 0; lane < 4; lane++) target[lane] = delivered_count[lane] + more;
    limit = core_edge + 2 * LOCK_BOUND_WORDS + more * 160;
    done  = 0;
    while (!done && core_edge < limit && play_index < cycles) begin
      @(negedge core_clk);
      if ($test$plusargs("verbose") && core_edge % 1000 == 0) show_status();
      done = 1;
      for (int lane = 0; lane < 4; lane++) begin
        if (lanes[lane] && delivered_count[lane] < target[lane]) done = 0;
      end
    end
    if (!done) fail($sformatf("%s: lanes %b did not deliver %0d more codewords", what, lanes, more));
  endtask

  task automatic show_status();
    logic [31:0] value;
    logic        error;
    int          waits;
    fork
      begin
        apb_read(ADDR_STATUS, value, error, waits);
        $display("edge %0d: STATUS %08h, codewords out %0d %0d %0d %0d, words out %0d %0d %0d %0d", core_edge, value,
                 delivered_count[0], delivered_count[1], delivered_count[2], delivered_count[3],
                 east_words[0], east_words[1], east_words[2], east_words[3]);
      end
    join_none
  endtask

  // Until STATUS shows codeword lock on every lane used
  task automatic wait_locked(string what);
    wait_lanes_locked(4'((1 << lanes_used) - 1), what);
  endtask

  task automatic wait_lanes_locked(logic [3:0] lanes, string what);
    logic [31:0] value;
    longint      limit;
    limit = core_edge + 2 * LOCK_BOUND_WORDS;
    do begin
      wait_cycles(100);
      read_register(ADDR_STATUS, value);
    end while ((value[11:8] & lanes) != lanes && core_edge < limit && play_index < cycles);
    if ((value[11:8] & lanes) != lanes) fail($sformatf("%s: codeword lock on lanes %b only", what, value[11:8]));
  endtask

  // RELOCK of the ports in a mask with a new requested bonding
  task automatic relock(int ports, int bond, string what);
    logic [31:0] value;
    int lanes;
    int busy_seen;
    int relocks_before [4];
    longint limit;
    lanes = 0;
    for (int port = 0; port < 2; port++) if (ports[port]) lanes |= 3 << (2 * port);
    for (int lane = 0; lane < 4; lane++) relocks_before[lane] = lane_relocks(lane);
    relock_window = 4'(lanes);
    control_bond  = bond;
    write_register(ADDR_CONTROL, 32'(bond) | (32'(ports) << 8));
    relock_write_edge = access_end_edge;

    busy_seen = 0;
    limit = core_edge + RELOCK_BOUND;
    do begin
      read_register(ADDR_CONTROL, value);
      if ((value[9:8] & 2'(ports)) != 0) busy_seen = 1;
      if (value[1:0] != 2'(bond)) fail($sformatf("%s: CONTROL bonding %0d during relock, written %0d", what, value[1:0], bond));
    end while ((value[9:8] & 2'(ports)) != 0 && core_edge < limit);
    if (!busy_seen) fail($sformatf("%s: RELOCK never read back as busy", what));
    if ((value[9:8] & 2'(ports)) != 0) fail($sformatf("%s: relock not over within %0d core cycles", what, RELOCK_BOUND));

    for (int port = 0; port < 2; port++) if (ports[port]) bond_effective[port] = bond >> port & 1;
    configure_lanes();
    expect_register(ADDR_STATUS, 32'h3, 32'(bond_effective), {what, ", effective bonding"});

    // Lanes whose port may pair deliver again, each first one after lock
    for (int lane = 0; lane < 4; lane++) if (drops_allowed[lane]) lanes &= ~(1 << lane);
    if (lanes != 0) wait_deliveries(lanes, 3, what);
    wait_locked(what);
    relock_window = '0;

    // Each lane that delivers again went through a gap and a new lock
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane] && lane_relocks(lane) == relocks_before[lane])
        fail($sformatf("%s: lane %0d went on without leaving codeword lock", what, lane));
    end
  endtask

  // ==========================================================================
  // Relock steps
  // ==========================================================================
  // The bench takes a relocked port's new bonding at the first cycle in
  // which neither east lane is valid, once any codeword already in
  // correction at the hold must have started to leave. Words that leave
  // after that are first codewords after the new lock, so the pairing check
  // covers them. HOLD_CYCLES allows for the request synchronizer and the
  // registers between the CONTROL write and the lanes' hold.
  localparam int HOLD_CYCLES = 8;
  localparam int QUIET_DELAY = HOLD_CYCLES + EAST_BOUND + LARGEST_SKEW;

  always @(posedge core_clk) begin
    for (int port = 0; port < 2; port++) begin
      if (bond_pending[port] >= 0 && core_edge >= pending_edge[port] + QUIET_DELAY &&
          !lane_valid[2 * port] && !lane_valid[2 * port + 1]) begin
        bond_effective[port] = bond_pending[port][0];
        bond_pending[port]   = -1;
        configure_lanes();
      end
    end
  end

  // Word 0 edge of each lane's first codeword after a relock ends
  longint relock_done_edge;
  int     watch_count [4];
  longint first_out_edge [4];

  always @(negedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (watch_count[lane] >= 0 && delivered_count[lane] != watch_count[lane]) begin
        first_out_edge[lane] = last_word0_edge[lane];
        watch_count[lane]    = -1;
      end
    end
  end

  // The relock window of the port's lanes is low across one edge first, so
  // that the checkers take the coming gap as a new one.
  task automatic relock_begin(int ports, int bond);
    logic [3:0] lanes;
    lanes = '0;
    for (int port = 0; port < 2; port++) if (ports[port]) lanes |= 4'(3 << (2 * port));
    @(negedge core_clk);
    relock_window &= ~lanes;
    @(negedge core_clk);
    relock_window |= lanes;
    control_bond = bond;
    write_register(ADDR_CONTROL, 32'(bond) | (32'(ports) << 8));
    relock_write_edge = access_end_edge;
    relock_busy_seen  = 0;
    for (int port = 0; port < 2; port++) begin
      if (ports[port]) begin
        bond_pending[port] = bond >> port & 1;
        pending_edge[port] = access_end_edge;
      end
    end
  endtask

  task automatic check_relock_busy(int ports, string what);
    logic [31:0] value;
    read_register(ADDR_CONTROL, value);
    if ((value[9:8] & 2'(ports)) != 2'(ports)) fail($sformatf("%s: CONTROL %08h, RELOCK not busy", what, value));
    else relock_busy_seen = 1;
    if (value[1:0] != 2'(control_bond) || value[31:10] != 0 || value[7:2] != 0)
      fail($sformatf("%s: CONTROL %08h during the relock, bonding requested %0d", what, value, control_bond));
  endtask

  // Until RELOCK of the ports reads 0. A read that starts after the bound
  // and still reads busy fails.
  task automatic relock_end(int ports, string what);
    logic [31:0] value;
    do begin
      read_register(ADDR_CONTROL, value);
      if ((value[9:8] & 2'(ports)) != 0) begin
        relock_busy_seen = 1;
        if (access_start_edge > relock_write_edge + RELOCK_BOUND) begin
          fail($sformatf("%s: relock not over within %0d core cycles", what, RELOCK_BOUND));
          break;
        end
      end
      if (value[1:0] != 2'(control_bond))
        fail($sformatf("%s: CONTROL bonding %0d during relock, requested %0d", what, value[1:0], control_bond));
    end while ((value[9:8] & 2'(ports)) != 0);
    if (!relock_busy_seen) fail($sformatf("%s: RELOCK never read back as busy", what));
    for (int port = 0; port < 2; port++) begin
      if (ports[port] && bond_pending[port] >= 0)
        fail($sformatf("%s: port %0d east lanes never quiet during the relock", what, port));
    end
    relock_done_edge = access_end_edge;
    for (int lane = 0; lane < 4; lane++) begin
      watch_count[lane]    = delivered_count[lane];
      first_out_edge[lane] = -1;
    end
    expect_register(ADDR_STATUS, 32'h3, 32'(bond_effective), {what, ", effective bonding"});
  endtask

  // Relock with the new bonding taken when the port goes quiet, then each
  // lane of the relocked ports through a gap and a new lock
  task automatic relock_at_quiet(int ports, int bond, string what);
    int lanes;
    int relocks_before [4];
    lanes = 0;
    for (int port = 0; port < 2; port++) if (ports[port]) lanes |= 3 << (2 * port);
    for (int lane = 0; lane < 4; lane++) relocks_before[lane] = lane_relocks(lane);
    relock_begin(ports, bond);
    relock_end(ports, what);
    for (int lane = 0; lane < 4; lane++) if (drops_allowed[lane]) lanes &= ~(1 << lane);
    if (lanes != 0) wait_deliveries(lanes, 2, what);
    relock_window = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane] && lane_relocks(lane) == relocks_before[lane])
        fail($sformatf("%s: lane %0d went on without leaving codeword lock", what, lane));
    end
  endtask

  // Until STATUS under a mask reads a value
  task automatic wait_status(logic [31:0] mask, logic [31:0] expected, int limit, string what);
    logic [31:0] value;
    longint      end_edge;
    end_edge = core_edge + limit;
    do read_register(ADDR_STATUS, value);
    while ((value & mask) != expected && core_edge < end_edge);
    if ((value & mask) != expected)
      fail($sformatf("%s: STATUS %08h after %0d cycles, expected %08h under mask %08h", what, value, limit, expected, mask));
  endtask

  // After an APB reset during a relock, CONTROL reads the cleared request
  // with RELOCK at 0 until the relock must be over
  task automatic expect_relock_clear(int ports, string what);
    logic [31:0] value;
    do begin
      read_register(ADDR_CONTROL, value);
      if ((value[9:8] & 2'(ports)) != 0 || value[1:0] != 2'(control_bond))
        fail($sformatf("%s: CONTROL reads %08h %0d cycles after the RELOCK write, expected %08h", what, value,
                       access_end_edge - relock_write_edge, control_bond));
    end while (access_start_edge < relock_write_edge + RELOCK_BOUND);
  endtask

  task automatic read_deskew(int port, output logic [31:0] value);
    read_register(ADDR_DESKEW + 12'(4 * port), value);
  endtask

  function automatic int lane_markers(int lane, longint from_edge, longint to_edge);
    case (lane)
      0: return u_check0.markers_between(from_edge, to_edge);
      1: return u_check1.markers_between(from_edge, to_edge);
      2: return u_check2.markers_between(from_edge, to_edge);
      default: return u_check3.markers_between(from_edge, to_edge);
    endcase
  endfunction

  // A bonded port with one lane in codeword lock and the other out of block
  // lock: each codeword of the locked lane is dropped and counted, nothing
  // leaves the port, and the skew status is set. A codeword is dropped
  // between 20 cycles and the east bound plus the largest skew after its
  // last bit, which sets the range of markers that the count must match.
  task automatic check_lone_lane(int port, int lane, int length, string what);
    localparam int DROP_LAG = EAST_BOUND + LARGEST_SKEW + 1;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] value;
    longint      words_before;
    longint      first_start;
    longint      first_end;
    int          least;
    int          most;
    wait_status(32'(1 << (8 + lane)), 32'(1 << (8 + lane)), 2 * LOCK_BOUND_WORDS, {what, ", codeword lock"});
    read_deskew(port, count_before);
    first_start  = access_start_edge;
    first_end    = access_end_edge;
    words_before = east_words[2 * port] + east_words[2 * port + 1];
    wait_cycles(length);
    read_deskew(port, count_after);
    least = lane_markers(lane, first_end - 20, access_start_edge - DROP_LAG);
    most  = lane_markers(lane, first_start - DROP_LAG, access_end_edge - 20);
    $display("%s: %0d deskew errors, %0d to %0d codewords of lane %0d", what, count_after - count_before, least, most, lane);
    if (int'(count_after - count_before) < least || int'(count_after - count_before) > most)
      fail($sformatf("%s: port %0d counted %0d deskew errors over %0d to %0d codewords of lane %0d", what, port,
                     count_after - count_before, least, most, lane));
    if (east_words[2 * port] + east_words[2 * port + 1] != words_before)
      fail($sformatf("%s: %0d words left port %0d", what, east_words[2 * port] + east_words[2 * port + 1] - words_before, port));
    read_register(ADDR_STATUS, value);
    if (!value[2 + port] || !value[8 + lane] || value[4 + (lane ^ 1)] || value[port] != 1'b1)
      fail($sformatf("%s: STATUS %08h, expected port %0d bonded with skew status, lane %0d alone in lock", what,
                     value, port, lane));
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================
  task automatic split_list(input string text, output string items [$]);
    int first;
    items.delete();
    first = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        items.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
    end
  endtask

  // Core reset and an idle PHY before the next case of a run
  task automatic next_case();
    core_reset_assert();
    playing       = 0;
    play_index    = 0;
    relock_window = '0;
    lane_silent   = '0;
    lane_drop     = '0;
    watch_count   = '{-1, -1, -1, -1};
    for (int lane = 0; lane < 4; lane++) begin
      first_valid[lane] = -1;
      last_valid[lane]  = -1;
      valid_words[lane] = 0;
    end
  endtask

  // Power-up resets of the minimum length from the random start state: the
  // core reset alone and then the APB reset alone, the other way round, or
  // both together. Neither domain is judged before both resets have acted.
  task automatic start_with_resets(string order);
    logic [31:0] value;
    logic        error;
    int          waits;
    realtime     core_released;
    checking = '0;
    case (order)
      "core_first": begin
        apb_rst_n = 1'b1;
        core_reset_assert();
        #(RESET_NS);
        core_rst_n    = 1'b1;
        core_released = $realtime;
        #(25.0);
        apb_rst_n = 1'b0;
        #(RESET_NS);
        apb_rst_n = 1'b1;
      end
      "apb_first": begin
        // The unreset core may drive anything at the east pins
        core_rst_n      = 1'b1;
        core_reset_edge = longint'(1) << 40;
        #(RESET_NS);
        apb_rst_n = 1'b1;
        #(25.0);
        core_reset_assert();
        #(RESET_NS);
        core_rst_n    = 1'b1;
        core_released = $realtime;
      end
      default: begin
        core_reset_assert();
        #(RESET_NS);
        apb_rst_n     = 1'b1;
        core_rst_n    = 1'b1;
        core_released = $realtime;
      end
    endcase

    // First transfer presented as the later reset ends
    present_now = 1;
    apb_read(ADDR_ID, value, error, waits);
    if (value != ID_VALUE || error || waits > 3)
      fail($sformatf("%s: first access after power-up resets: ID %08h, PSLVERR %0d, %0d wait states", order, value,
                     error, waits));
    expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0, {order, ": CONTROL after power-up resets"});
    wait_core_seen(core_released);
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, {order, ": STATUS after power-up resets"});
    for (int index = 0; index < 10; index++) begin
      apb_read(ADDR_CORRECTED + 12'(4 * index), value, error, waits);
      if (value != 0 || error || waits == 0 || waits > 10)
        fail($sformatf("%s: count %03h after power-up resets: %08h, PSLVERR %0d, %0d wait states", order,
                       ADDR_CORRECTED + 12'(4 * index), value, error, waits));
    end
    expect_lock_lost(LOCK_LOST_RESET, {order, ": after power-up resets"});

    // The requested bonding takes effect at once on the idle ports
    control_bond = bonding_case;
    write_register(ADDR_CONTROL, 32'(bonding_case));
    wait_status(32'hFFFF_FFFF, 32'(bonding_case), 200, {order, ": bonding requested after power-up resets"});
    core_reset_release();
    playing = 1;
  endtask

  task automatic start_case();
    logic [31:0] value;
    string       order;
    if ($value$plusargs("start=%s", order)) begin
      start_with_resets(order);
      return;
    end
    apb_rst_n  = 1'b0;
    core_rst_n = 1'b0;
    checking   = '0;
    #(100.0);
    apb_rst_n = 1'b1;

    // BOND is written while the core is in reset
    control_bond = bonding_case;
    write_register(ADDR_CONTROL, 32'(bonding_case));
    expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'(bonding_case), "CONTROL during core reset");
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS during core reset");

    @(posedge core_clk);
    #(period_ns / 4.0);
    core_reset_release();
    playing = 1;
  endtask

  // ==========================================================================
  // Final checks
  // ==========================================================================
  task automatic check_status_locked(string what);
    logic [31:0] value;
    logic [3:0]  used;
    int          mode_mask;
    int          skew_bits;
    used      = 4'((1 << lanes_used) - 1);
    mode_mask = 0;
    skew_bits = 0;
    for (int lane = 0; lane < lanes_used; lane++) mode_mask |= lane_mode(lane) << lane;
    for (int port = 0; port < 2; port++) if (bond_effective[port] && port_skew[port] > LARGEST_SKEW) skew_bits |= 1 << port;
    read_register(ADDR_STATUS, value);
    if (value[7:4] != used || value[11:8] != used)
      fail($sformatf("%s: STATUS %08h, block and codeword lock expected on lanes %b", what, value, used));
    if (value[15:12] != 4'(mode_mask))
      fail($sformatf("%s: STATUS modes %b, expected %b", what, value[15:12], 4'(mode_mask)));
    if (value[1:0] != 2'(bond_effective))
      fail($sformatf("%s: STATUS bonding %b, expected %b", what, value[1:0], 2'(bond_effective)));
    if (value[3:2] != 2'(skew_bits))
      fail($sformatf("%s: STATUS skew errors %b, expected %b", what, value[3:2], 2'(skew_bits)));
    if (value[31:16] != 0) fail($sformatf("%s: STATUS reserved bits %04h", what, value[31:16]));
  endtask

  // Counts once the link is idle and every codeword is out
  task automatic check_counts_final();
    for (int lane = 0; lane < lanes_used; lane++) begin
      check_count(lane, 1);
      check_count(lane, 2);
    end
  endtask

  // ==========================================================================
  // Register map
  // ==========================================================================
  task automatic check_register_map();
    logic [31:0] value;
    logic        error;
    int          waits;
    logic [11:0] unmapped [6];

    // ID, with the byte address bits ignored
    for (int offset = 0; offset < 4; offset++) begin
      apb_read(ADDR_ID + 12'(offset), value, error, waits);
      if (value != ID_VALUE || error || waits != 0)
        fail($sformatf("ID at %03h: %08h, PSLVERR %0d, %0d wait states", offset, value, error, waits));
    end

    // CONTROL: reserved bits read 0, strobes honoured, RELOCK only with byte 1
    write_register(ADDR_CONTROL, 32'hFFFF_FCFC);
    expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL reserved bits");
    apb_write(ADDR_CONTROL, 32'h0000_0003, 4'b1110, error, waits);
    expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL write without byte 0");
    apb_write(ADDR_CONTROL, 32'h0000_0303, 4'b0001, error, waits);
    expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h3, "CONTROL write of byte 0 alone");
    write_register(ADDR_CONTROL, 32'(bonding_case));
    control_bond = bonding_case;
    expect_register(ADDR_STATUS, 32'h3, 32'(bond_effective), "effective bonding kept under codeword lock");

    // ID and STATUS ignore writes, without an error or a wait state
    apb_write(ADDR_ID, 32'h0, 4'b1111, error, waits);
    if (error || waits != 0) fail($sformatf("write of ID: PSLVERR %0d, %0d wait states", error, waits));
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'b1111, error, waits);
    if (error || waits != 0) fail($sformatf("write of STATUS: PSLVERR %0d, %0d wait states", error, waits));
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");

    // LOCK_LOST, with the byte address bits ignored
    for (int offset = 0; offset < 4; offset++) begin
      apb_read(ADDR_LOCK_LOST + 12'(offset), value, error, waits);
      if (error || waits == 0 || waits > 10 || (value & ~LOCK_LOST_RESET) != 0)
        fail($sformatf("LOCK_LOST at %03h: %08h, PSLVERR %0d, %0d wait states", ADDR_LOCK_LOST + 12'(offset), value,
                       error, waits));
    end
    expect_register(ADDR_STATUS, 32'h3, 32'(bond_effective), "STATUS after a write");

    // Unmapped addresses: PSLVERR, read data 0, no wait state, writes ignored
    unmapped = '{12'h044, 12'h038, 12'h03C, 12'h040, 12'h404, 12'hFFC};
    for (int i = 0; i < 6; i++) begin
      apb_read(unmapped[i], value, error, waits);
      if (!error || value != 0 || waits != 0)
        fail($sformatf("unmapped read of %03h: %08h, PSLVERR %0d, %0d wait states", unmapped[i], value, error, waits));
      apb_write(unmapped[i], 32'hFFFF_FFFF, 4'b1111, error, waits);
      if (!error || waits != 0)
        fail($sformatf("unmapped write of %03h: PSLVERR %0d, %0d wait states", unmapped[i], error, waits));
    end
    expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'(bonding_case), "CONTROL after unmapped writes");
  endtask

  // Count access while the APB side sees the core in reset, and the
  // CONTROL rules there
  task automatic check_core_reset_access();
    logic [31:0] value;
    logic        error;
    int          waits;
    core_reset_assert();
    #(60.0);
    for (int lane = 0; lane < 2; lane++) begin
      apb_read(ADDR_CORRECTED + 12'(4 * lane), value, error, waits);
      if (!error || value != 0 || waits != 0)
        fail($sformatf("count read in core reset: %08h, PSLVERR %0d, %0d wait states", value, error, waits));
    end
    apb_write(ADDR_UNCORRECTABLE, 32'h0, 4'b1111, error, waits);
    if (!error || waits != 0) fail($sformatf("count clear in core reset: PSLVERR %0d, %0d wait states", error, waits));
    apb_read(ADDR_DESKEW, value, error, waits);
    if (!error || value != 0 || waits != 0)
      fail($sformatf("deskew count read in core reset: %08h, PSLVERR %0d, %0d wait states", value, error, waits));
    check_lock_lost_in_reset("core reset");
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS in core reset");

    // RELOCK is ignored in core reset, BOND is written
    write_register(ADDR_CONTROL, 32'h0000_0300 | 32'(bonding_case ^ 1));
    expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'(bonding_case ^ 1), "CONTROL written in core reset");
    write_register(ADDR_CONTROL, 32'(bonding_case));
    control_bond = bonding_case;
    core_reset_release();
  endtask

  // APB cycles from the release of a core reset to the first count read
  // that is served, each read presented in a reset of its own. In test mode
  // the core reset is driven alone, since the stream is not judged there.
  task automatic core_seen_delay(input string what, output int delay);
    logic [31:0] value;
    logic        error;
    int          waits;
    delay = -1;
    for (int edges = 0; edges < 8 && delay < 0; edges++) begin
      @(posedge apb_clk);
      #(2.25);
      if (scan_mode) begin
        core_rst_n      = 1'b0;
        core_reset_edge = core_edge;
        #(RESET_NS);
        core_rst_n = 1'b1;
      end else begin
        core_reset_pulse(RESET_NS);
      end
      repeat (edges) @(posedge apb_clk);
      present_now = 1;
      apb_read(ADDR_CORRECTED + 12'h8, value, error, waits);
      if (error && (value != 0 || waits != 0) || !error && (value != 0 || waits == 0 || waits > 10))
        fail($sformatf("%s: count read %0d APB cycles after a core reset: %08h, PSLVERR %0d, %0d wait states", what,
                       edges, value, error, waits));
      if (!error) delay = edges;
    end
    if (delay < 0) fail($sformatf("%s: core not seen running within 8 APB cycles of a core reset", what));
  endtask

  // Reset synchronizers bypassed under scan_mode. A transfer presented as
  // the APB reset ends is answered without a wait state, where the two-flop
  // synchronizer costs at least one. The APB side sees a core reset end
  // at least two APB cycles sooner than through its synchronizer.
  task automatic check_scan_bypass();
    logic [31:0] value;
    logic        error;
    int          waits;
    int          functional_delay;
    int          bypass_delay;
    realtime     released;

    // Synchronizer delays with scan_mode at 0
    #(2.25);
    apb_reset_pulse(RESET_NS);
    present_now = 1;
    apb_read(ADDR_ID, value, error, waits);
    if (value != ID_VALUE || error || waits < 1 || waits > 3)
      fail($sformatf("scan_mode 0: ID read as the APB reset ends: %08h, PSLVERR %0d, %0d wait states", value, error,
                     waits));
    core_seen_delay("scan_mode 0", functional_delay);

    // Test mode opens every clock gate, so the lanes' output is not judged
    // again before a core reset in functional mode
    @(negedge core_clk);
    checking  = '0;
    scan_mode = 1'b1;
    @(posedge apb_clk);
    #(2.25);
    apb_reset_pulse(RESET_NS);
    present_now = 1;
    apb_read(ADDR_ID, value, error, waits);
    if (value != ID_VALUE || error || waits != 0)
      fail($sformatf("scan_mode 1: ID read as the APB reset ends: %08h, PSLVERR %0d, %0d wait states", value, error,
                     waits));
    expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0, "scan_mode 1: CONTROL after APB reset");
    core_seen_delay("scan_mode 1", bypass_delay);
    $display("reset bypass: core seen running %0d APB cycles after a core reset, %0d with scan_mode at 0", bypass_delay,
             functional_delay);
    if (functional_delay > 5 || bypass_delay + 2 > functional_delay)
      fail($sformatf("core seen running %0d APB cycles after a core reset with scan_mode at 1, %0d at 0", bypass_delay,
                     functional_delay));

    // Functional mode from inside a core reset, with port 0 unbonded by the
    // APB reset
    core_reset_assert();
    @(negedge core_clk);
    scan_mode = 1'b0;
    #(RESET_NS);
    core_reset_release();
    released = $realtime;
    wait_core_seen(released);
    expect_register(ADDR_STATUS, 32'h0000_0FFF, 32'h0, "scan_mode 0: STATUS after core reset");
    for (int lane = 0; lane < 4; lane++) begin
      check_count(lane, 1);
      check_count(lane, 2);
    end
    wait_deliveries(pairing_lanes(), 3, "after scan_mode returns to 0");
    wait_locked("after scan_mode returns to 0");
    check_status_locked("after scan_mode returns to 0");

    // The case's bonding back through a core reset
    write_register(ADDR_CONTROL, 32'(bonding_case));
    control_bond = bonding_case;
    expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'(bonding_case), "CONTROL after scan_mode returns to 0");
    core_reset_pulse(RESET_NS);
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  function automatic int pairing_lanes();
    int lanes;
    lanes = 0;
    for (int lane = 0; lane < lanes_used; lane++) if (!drops_allowed[lane]) lanes |= 1 << lane;
    return lanes;
  endfunction

  // Deskew counts over a stretch of steady traffic: none on a port that
  // pairs, and on a port that cannot, every codeword of both lanes dropped.
  // A codeword is dropped between 20 cycles and the east bound plus the
  // largest skew after its last bit, which sets the range of codewords
  // that each count must match.
  task automatic check_deskew_steady(int length, string what);
    localparam int DROP_LAG = EAST_BOUND + LARGEST_SKEW + 1;
    logic [31:0] count_before [2];
    logic [31:0] count_after [2];
    longint      before_start [2];
    longint      before_end [2];
    longint      after_start [2];
    longint      after_end [2];
    int          least;
    int          most;
    for (int port = 0; port < 2; port++) begin
      read_register(ADDR_DESKEW + 12'(4 * port), count_before[port]);
      before_start[port] = access_start_edge;
      before_end[port]   = access_end_edge;
    end
    wait_cycles(length);
    for (int port = 0; port < 2; port++) begin
      read_register(ADDR_DESKEW + 12'(4 * port), count_after[port]);
      after_start[port] = access_start_edge;
      after_end[port]   = access_end_edge;
    end
    for (int port = 0; port < 2; port++) begin
      if (!bond_effective[port]) begin
        if (count_after[port] != 0) fail($sformatf("%s: port %0d unbonded with %0d deskew errors", what, port, count_after[port]));
      end else if (port_skew[port] <= LARGEST_SKEW) begin
        if (count_after[port] != count_before[port])
          fail($sformatf("%s: port %0d skew %0d dropped %0d codewords in steady traffic", what, port,
                         port_skew[port], count_after[port] - count_before[port]));
      end else begin
        least = 0;
        most  = 0;
        for (int lane = 2 * port; lane < 2 * port + 2; lane++) begin
          least += lane_markers(lane, before_end[port] - 20, after_start[port] - DROP_LAG);
          most  += lane_markers(lane, before_start[port] - DROP_LAG, after_end[port] - 20);
        end
        if (int'(count_after[port] - count_before[port]) < least || int'(count_after[port] - count_before[port]) > most)
          fail($sformatf("%s: port %0d skew %0d counted %0d deskew errors over %0d to %0d codewords", what, port,
                         port_skew[port], count_after[port] - count_before[port], least, most));
      end
    end
  endtask

  task automatic run_latency();
    start_case();
    wait_deliveries(pairing_lanes(), 3, "first lock");
    check_register_map();
    check_status_locked("latency case");
  endtask

  // Bonded ports relocked again and again, each time at another phase of
  // the codeword period
  task automatic run_bond();
    logic [31:0] count_before [2];
    logic [31:0] count_after [2];
    int trial;
    start_case();
    wait_deliveries(pairing_lanes(), 4, "first lock");
    wait_locked("first lock");
    check_deskew_steady(600, "after first lock");
    check_status_locked("bonded after reset");
    trial = 0;
    while (play_index + 4000 < cycles) begin
      wait_cycles(11 * trial + 3);
      for (int port = 0; port < 2; port++) read_deskew(port, count_before[port]);
      relock(3, bonding_case, $sformatf("relock %0d", trial));

      // A port that pairs drops at most the one codeword cut off by the hold
      for (int port = 0; port < 2; port++) begin
        read_deskew(port, count_after[port]);
        if (port_skew[port] <= LARGEST_SKEW && int'(count_after[port] - count_before[port]) > ((port_skew[port] == 0) ? 0 : 1))
          fail($sformatf("relock %0d: port %0d skew %0d counted %0d deskew errors", trial, port, port_skew[port],
                         count_after[port] - count_before[port]));
      end
      check_deskew_steady(300, $sformatf("relock %0d", trial));
      check_status_locked($sformatf("relock %0d", trial));
      trial++;
    end
    if (trial < 2) fail($sformatf("only %0d relocks fitted in the case", trial));
    $display("bond: %0d relocks up to case cycle %0d", trial, play_index);
  endtask

  // Bonding requests and an APB reset alone change nothing until a relock
  task automatic run_toggle();
    logic [31:0] value;
    logic        error;
    int          waits;
    int          ended;
    start_case();
    wait_deliveries(pairing_lanes(), 4, "first lock");

    write_register(ADDR_CONTROL, 32'h0);
    control_bond = 0;
    wait_cycles(300);
    expect_register(ADDR_STATUS, 32'h3, 32'(bond_effective), "bonding cleared under codeword lock");
    write_register(ADDR_CONTROL, 32'(bonding_case));
    control_bond = bonding_case;
    wait_deliveries(pairing_lanes(), 3, "bonding toggled");

    // APB reset while a count read waits on its handshake
    fork
      apb_access(1'b0, ADDR_CORRECTED, 32'h0, 4'b0000, value, error, waits, ended);
      begin
        #(25.0);
        apb_reset_pulse(RESET_NS);
      end
    join
    apb_read(ADDR_ID, value, error, waits);
    if (value != ID_VALUE || error) fail($sformatf("first access after APB reset: ID %08h, PSLVERR %0d", value, error));
    expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL after APB reset");
    expect_register(ADDR_STATUS, 32'h3, 32'(bond_effective), "effective bonding after APB reset");
    wait_deliveries(pairing_lanes(), 3, "after APB reset");

    relock(1, 2, "port 0 unbonded");
    check_status_locked("port 0 unbonded");
    relock(1, 3, "port 0 bonded again");
    check_status_locked("port 0 bonded again");
    relock(2, 1, "port 1 unbonded");
    check_status_locked("port 1 unbonded");
  endtask

  // ==========================================================================
  // Reset cases
  // ==========================================================================
  // Until the APB side must see the core running after a core reset
  task automatic wait_core_seen(realtime released);
    while ($realtime < released + 5.0 * APB_PERIOD_NS) @(posedge apb_clk);
  endtask

  // Right after a core reset with both ports requested unbonded: CONTROL
  // kept, no lock, skew or bonding status, and every count from 0. No lane
  // reaches block lock within 64 headers of its new stream, so the STATUS
  // read is exact.
  task automatic check_core_restart(realtime released, string what);
    logic [31:0] value;
    expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'(control_bond), {what, ", CONTROL"});
    wait_core_seen(released);
    expect_register(ADDR_STATUS, 32'h0000_0FFF, 32'h0, {what, ", STATUS"});
    for (int port = 0; port < 2; port++) begin
      read_deskew(port, value);
      if (value != 0) fail($sformatf("%s: DESKEW_ERRORS[%0d] reads %0d", what, port, value));
    end
    for (int lane = 0; lane < 4; lane++) begin
      check_count(lane, 1);
      check_count(lane, 2);
    end
    expect_lock_lost(LOCK_LOST_RESET, what);
  endtask

  // Relock of the unbonded port 1 to bonded after a pause of every PHY long
  // enough for the port to go quiet. The hold reaches the lanes a number of
  // cycles after lane 2 took the last word of a codeword, and before lane 3,
  // 20 cycles behind, takes its own. The port is unbonded at the hold, so
  // a codeword of lane 2 already in correction leaves whole and no deskew
  // error is counted. Port 1 then goes back to unbonded by a plain relock.
  task automatic relock_after_pause(int hold_offset);
    logic [31:0] count_before;
    logic [31:0] count_after;
    int          remaining;
    string       what;
    what = $sformatf("relock to bonded %0d cycles after a codeword end", hold_offset);
    read_deskew(1, count_before);

    // Pause 10 cycles before a codeword end of lane 2
    do begin
      @(negedge core_clk);
      remaining = u_check2.marker_cycle[u_check2.markers_before(play_index)] - play_index;
    end while (remaining != 10);
    playing = 0;
    @(negedge core_clk);
    relock_window &= 4'b0011;
    @(negedge core_clk);
    relock_window |= 4'b1100;
    wait_cycles(100);

    // The gap is seen before lane 2's codeword leaves, if it does, so that
    // codeword may carry either set of words 0 and 1
    lane_configure(2, EAST_BOUND, 1);

    // The RELOCK write acts 30 ns after this edge and the lanes first see
    // cw_hold at the core edge 33.2 ns after it. A word played at a core
    // edge reaches the lanes at the next one.
    @(posedge apb_clk);
    fork
      begin
        control_bond     = control_bond | 2;
        relock_busy_seen = 0;
        write_register(ADDR_CONTROL, 32'(control_bond) | 32'h200);
        relock_write_edge = access_end_edge;
        pending_edge[1]   = access_end_edge;
        bond_pending[1]   = 1;
      end
      begin
        #(31.7 - real'(remaining) - real'(hold_offset));
        playing = 1;
      end
    join
    $display("resets: %s, write ends at edge %0d, lane 2 codeword %0d", what, relock_write_edge,
             u_check2.markers_before(play_index) - 1);

    // Once that codeword is out, lane 2 takes the coming gap as a new one
    fork
      relock_end(2, what);
      begin
        wait_cycles(72);
        @(negedge core_clk);
        relock_window[2] = 1'b0;
        @(negedge core_clk);
        relock_window[2] = 1'b1;
      end
    join
    wait_deliveries(4'b1100, 3, what);
    relock_window &= 4'b0011;
    read_deskew(1, count_after);
    if (count_after != count_before)
      fail($sformatf("%s: port 1 counted %0d deskew errors", what, count_after - count_before));
    relock_at_quiet(2, control_bond & 1, {what, ", back to unbonded"});
  endtask

  // Resets alone and together at their minimum length in mid-traffic, each
  // with a transfer presented as it ends. Then an APB reset in every core
  // cycle of a count handshake and of a relock, and relocks after a pause.
  task automatic run_resets();
    logic [31:0] value;
    logic        error;
    int          waits;
    int          ended;
    realtime     released;
    start_case();
    wait_deliveries(pairing_lanes(), 3, "first lock");

    // Core reset alone, with BOND0 cleared under codeword lock before it.
    // The count read presented as the reset ends still finds the core in
    // reset, and port 0 comes back unbonded.
    write_register(ADDR_CONTROL, 32'h0);
    control_bond = 0;
    expect_register(ADDR_STATUS, 32'h3, 32'(bond_effective), "BOND0 cleared under codeword lock");
    clear_lock_lost("before core reset alone");
    $display("resets: core reset alone at edge %0d", core_edge);
    core_reset_pulse(RESET_NS);
    released    = $realtime;
    present_now = 1;
    apb_read(ADDR_CORRECTED + 12'h8, value, error, waits);
    if (!error || value != 0 || waits != 0)
      fail($sformatf("count read as the core reset ends: %08h, PSLVERR %0d, %0d wait states", value, error, waits));
    check_core_restart(released, "core reset alone");
    wait_deliveries(pairing_lanes(), 3, "after core reset alone");
    check_status_locked("after core reset alone");

    // BOND0 set under codeword lock applies through the next core reset,
    // which CONTROL survives
    write_register(ADDR_CONTROL, 32'(bonding_case));
    control_bond = bonding_case;
    wait_cycles(100);
    expect_register(ADDR_STATUS, 32'h3, 32'(bond_effective), "BOND0 set under codeword lock");
    clear_lock_lost("before the second core reset");
    core_reset_pulse(RESET_NS);
    repeat (6) @(posedge apb_clk);
    apb_read(ADDR_CORRECTED + 12'h8, value, error, waits);
    if (error || value != 0 || waits == 0)
      fail($sformatf("count read 6 APB cycles after core reset: %08h, PSLVERR %0d, %0d wait states", value, error, waits));
    expect_lock_lost(LOCK_LOST_RESET, "6 APB cycles after the second core reset");
    wait_deliveries(pairing_lanes(), 3, "after second core reset");
    check_status_locked("after second core reset");

    // APB reset alone: the transfer presented as it ends waits for the APB
    // logic, CONTROL clears, and traffic, lock, counts and effective
    // bonding carry on. Every APB reset below asserts off the APB edges.
    $display("resets: APB reset alone at edge %0d", core_edge);
    #(2.25);
    apb_reset_pulse(RESET_NS);
    present_now = 1;
    apb_read(ADDR_ID, value, error, waits);
    if (value != ID_VALUE || error || waits > 3)
      fail($sformatf("ID read as the APB reset ends: %08h, PSLVERR %0d, %0d wait states", value, error, waits));
    expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL after APB reset alone");
    for (int lane = 0; lane < 4; lane++) begin
      check_count(lane, 1);
      check_count(lane, 2);
    end
    wait_deliveries(pairing_lanes(), 2, "after APB reset alone");
    check_status_locked("after APB reset alone");

    // Both together, released at once, APB first and core first
    for (int order = 0; order < 3; order++) begin
      clear_lock_lost($sformatf("before both resets, order %0d", order));
      control_bond = 0;
      $display("resets: both resets, order %0d, at edge %0d", order, core_edge);
      fork
        begin
          #((order == 2) ? 17.25 : 2.25);
          apb_reset_pulse(RESET_NS);
        end
        begin
          #((order == 1) ? 17.25 : 2.25);
          core_reset_pulse(RESET_NS);
          released = $realtime;
        end
      join
      present_now = 1;
      apb_read(ADDR_ID, value, error, waits);
      if (value != ID_VALUE || error || waits > 3)
        fail($sformatf("ID read as both resets end, order %0d: %08h, PSLVERR %0d, %0d wait states", order, value,
                       error, waits));
      check_core_restart(released, $sformatf("both resets, order %0d", order));
      wait_deliveries(pairing_lanes(), 2, $sformatf("after both resets, order %0d", order));
      check_status_locked($sformatf("after both resets, order %0d", order));
    end

    // APB reset in every core cycle of a count read and of a count clear,
    // through the return of the handshake to idle. A cut clear may or may
    // not have acted, so the count is cleared again before it is judged.
    $display("resets: APB reset sweep of count accesses from edge %0d", core_edge);
    for (int trial = 0; trial < 120; trial++) begin
      int phase;
      int clear;
      phase = trial / 2;
      clear = trial % 2;
      @(posedge apb_clk);
      fork
        apb_access(1'(clear), ADDR_CORRECTED + 12'h8, $urandom, 4'b1111, value, error, waits, ended);
        begin
          #(real'(phase) + 0.25);
          apb_reset_pulse(RESET_NS);
        end
      join
      if (ended && error) fail($sformatf("count access with an APB reset at %0d ns gave PSLVERR", phase));
      present_now = 1;
      apb_read(ADDR_ID, value, error, waits);
      if (value != ID_VALUE || error || waits > 3)
        fail($sformatf("ID read as an APB reset at %0d ns of a count access ends: %08h, PSLVERR %0d, %0d wait states",
                       phase, value, error, waits));
      if (clear) clear_corrected(2);
      check_count(2, 1);
    end

    // APB reset in every core cycle of a relock of port 1, from its CONTROL
    // write to RELOCK reading 0. CONTROL reads 0 from the reset on while the
    // relock finishes in the core domain. The relock window also drops once
    // the codeword in correction at the hold has left, so that the gap
    // before the first codeword of the new lock is taken as a new one even
    // when the previous relock's first codeword came out just before.
    $display("resets: APB reset sweep of relocks from edge %0d", core_edge);
    for (int offset = -20; offset < 150; offset++) begin
      @(negedge core_clk);
      relock_window &= 4'b0011;
      @(negedge core_clk);
      relock_window |= 4'b1100;
      control_bond = 0;
      @(posedge apb_clk);
      fork
        apb_write(ADDR_CONTROL, 32'h0000_0200, 4'b1111, error, waits);
        begin
          #(30.0);
          relock_write_edge = core_edge;
          wait_cycles(75);
          @(negedge core_clk);
          relock_window &= 4'b0011;
          @(negedge core_clk);
          relock_window |= 4'b1100;
        end
        begin
          #(30.25 + real'(offset));
          apb_reset_pulse(RESET_NS);
        end
      join
      expect_relock_clear(2, $sformatf("APB reset %0d cycles after a RELOCK1 write", offset));
    end
    wait_deliveries(4'b1100, 3, "after the relock sweep");
    relock_window = '0;
    check_status_locked("after the relock sweep");

    $display("resets: relocks after a pause from edge %0d", core_edge);
    for (int hold_offset = 2; hold_offset < 14; hold_offset += 3) relock_after_pause(hold_offset);
    check_status_locked("after the relocks from a pause");

    // Port 1 dropped codewords while bonded, so the counts restart for the
    // final check
    write_register(ADDR_CONTROL, 32'(bonding_case));
    control_bond = bonding_case;
    core_reset_pulse(RESET_NS);
    wait_deliveries(pairing_lanes(), 4, "after the last core reset");
    wait_locked("after the last core reset");
    check_status_locked("after the last core reset");
    $display("resets: done at case cycle %0d of %0d", play_index, cycles);
  endtask

  // ==========================================================================
  // APB reset alone in traffic
  // ==========================================================================
  // STATUS with every lane locked
  function automatic logic [31:0] locked_status();
    logic [31:0] value;
    value = '0;
    for (int lane = 0; lane < lanes_used; lane++) begin
      value[4 + lane]  = 1'b1;
      value[8 + lane]  = 1'b1;
      value[12 + lane] = 1'(lane_mode(lane));
    end
    for (int port = 0; port < 2; port++) begin
      value[port]     = 1'(bond_effective[port]);
      value[2 + port] = 1'(bond_effective[port] && port_skew[port] > LARGEST_SKEW);
    end
    return value;
  endfunction

  // Asserted off the APB edges. The next transfer is presented in the
  // first APB cycle after the release.
  task automatic apb_reset_alone(string what);
    $display("apb_reset: %s at edge %0d", what, core_edge);
    @(posedge apb_clk);
    #(2.25);
    apb_reset_pulse(RESET_NS);
    present_now = 1;
  endtask

  // Four APB resets alone with port 0 bonded in traffic, each followed at
  // once by one transfer that needs the core domain: a STATUS read, a
  // CORRECTED[0] read, a LOCK_LOST read and a CONTROL write of BOND0 and
  // RELOCK0 to port 0 unbonded. Each is answered as with no reset before it.
  task automatic run_apb_reset();
    logic [31:0] value;
    logic [31:0] expected;
    logic        error;
    int          waits;
    int          ended;
    int          lower;
    int          relocks_before [4];
    string       what;

    start_case();
    if (!bonding_case[0]) fail($sformatf("apb_reset: case %s leaves port 0 unbonded", case_name));
    wait_deliveries(pairing_lanes(), 3, "first lock");
    wait_locked("first lock");
    check_status_locked("first lock");

    // STATUS after the reset
    what     = "STATUS read";
    expected = locked_status();
    apb_reset_alone(what);
    apb_read(ADDR_STATUS, value, error, waits);
    if (value != expected || error || waits > RELEASE_WAITS)
      fail($sformatf("%s as the APB reset ends: %08h, PSLVERR %0d, %0d wait states, expected %08h", what, value,
                     error, waits, expected));
    expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0, {what, ", CONTROL after the APB reset"});
    wait_deliveries(pairing_lanes(), 2, what);
    check_status_locked(what);

    // CORRECTED[0] within the events since the core reset, none of which
    // the APB reset clears. The read waits for two corrected codewords out
    // of lane 0, so that a cleared count falls below the window.
    what = "CORRECTED[0] read";
    do wait_deliveries(4'b0001, 1, what);
    while (u_check0.status_between(1, count_base_end[0] + 1, core_edge, 0) < 2 && play_index < cycles);
    apb_reset_alone(what);
    apb_read(ADDR_CORRECTED, value, error, waits);
    judge_count(0, 1, value, error, waits, 10 + RELEASE_WAITS, lower);
    $display("apb_reset: %s: %0d after the APB reset, at least %0d, %0d wait states", what, value, lower, waits);
    if (lower == 0) fail($sformatf("%s: case %s has no corrected codeword on lane 0 before the read", what, case_name));
    wait_deliveries(pairing_lanes(), 2, what);

    // LOCK_LOST is first brought to 0x05A0, which neither a clear nor its
    // reset value gives
    what = "LOCK_LOST read";
    expect_lock_lost(LOCK_LOST_RESET, "first lock");
    write_lock_lost(32'h0000_0A50, 4'b0011, what);
    expect_lock_lost(32'h0000_05A0, what);
    apb_reset_alone(what);
    apb_access(1'b0, ADDR_LOCK_LOST, $urandom, 4'b0000, value, error, waits, ended);
    if (!ended || value != 32'h0000_05A0 || error || waits == 0 || waits > 10 + RELEASE_WAITS)
      fail($sformatf("%s as the APB reset ends: %08h, PSLVERR %0d, %0d wait states, expected 000005a0", what, value,
                     error, waits));
    wait_deliveries(pairing_lanes(), 2, what);
    check_status_locked(what);

    // Port 0 unbonded by a relock first, so that the write below changes
    // the effective bonding
    relock_at_quiet(1, 0, "port 0 unbonded");
    check_status_locked("port 0 unbonded");
    clear_lock_lost("port 0 unbonded");

    // BOND0 and RELOCK0 after the reset
    what = "CONTROL write of BOND0 and RELOCK0";
    for (int lane = 0; lane < 4; lane++) relocks_before[lane] = lane_relocks(lane);
    @(negedge core_clk);
    relock_window &= 4'b1100;
    @(negedge core_clk);
    relock_window |= 4'b0011;
    apb_reset_alone(what);
    control_bond = 1;
    apb_write(ADDR_CONTROL, 32'h0000_0101, 4'b0011, error, waits);
    if (error || waits > RELEASE_WAITS)
      fail($sformatf("%s as the APB reset ends: PSLVERR %0d, %0d wait states", what, error, waits));
    relock_write_edge = access_end_edge;
    relock_busy_seen  = 0;
    check_relock_busy(1, what);

    // The model takes the new bonding only for a relock seen running
    if (relock_busy_seen) begin
      bond_pending[0] = 1;
      pending_edge[0] = relock_write_edge;
    end
    relock_end(1, what);
    expect_register(ADDR_STATUS, 32'h3, 32'h1, {what, ", effective bonding"});
    wait_deliveries(4'b0011, 3, what);
    relock_window = '0;
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_relocks(lane) == relocks_before[lane])
        fail($sformatf("%s: lane %0d went on without leaving codeword lock", what, lane));
    end
    expect_lock_lost(32'h0000_0300, what);
    wait_locked(what);
    check_status_locked(what);
    check_deskew_steady(300, what);
    $display("apb_reset: done at case cycle %0d of %0d", play_index, cycles);
  endtask

  // ==========================================================================
  // Block hunt of the specification
  // ==========================================================================
  // Case cycle of the word that completes block lock of a lane whose stream
  // starts at a case cycle after a reset, with groups of 33 candidates
  // loaded back to back, each candidate from its first whole header at or
  // after the load. -1 when the case ends first.
  // HUNT_OFFSETS is the LOCK_OFFSETS that pcs_lane is built with
  localparam int HUNT_WORDS   = 8192;
  localparam int HUNT_OFFSETS = 33;

  logic [31:0] hunt_data [HUNT_WORDS];
  int          hunt_cycle [HUNT_WORDS];
  int          hunt_groups;

  function automatic int hunt_lock_cycle(int lane, int first_cycle);
    logic [35:0] word;
    int          count;
    int          load_bit;
    int          base;
    int          latest_fail;
    int          first_pass;
    int          period;
    int          offset;
    int          length;
    int          header;
    int          good;
    logic [3:0]  bits;
    count = 0;
    for (int cycle = first_cycle; cycle < cycles && count < HUNT_WORDS; cycle++) begin
      word = lane_word(lane, cycle);
      if (word[32]) begin
        hunt_data[count]  = word[31:0];
        hunt_cycle[count] = cycle;
        count++;
      end
    end

    load_bit    = 0;
    base        = 0;
    hunt_groups = 0;
    while (1) begin
      hunt_groups++;
      latest_fail = load_bit;
      first_pass  = -1;
      for (int candidate = base; candidate < base + HUNT_OFFSETS && candidate < 198; candidate++) begin
        period = (candidate < 66) ? 66 : 132;
        offset = (candidate < 66) ? candidate : candidate - 66;
        length = (candidate < 66) ? 2 : 4;
        header = load_bit + ((offset - load_bit) % period + period) % period;
        good   = 0;
        while (good < 64) begin
          if (header + length > 32 * count) return -1;
          for (int i = 0; i < length; i++) bits[i] = hunt_data[(header + i) / 32][(header + i) % 32];
          if (length == 2 ? (bits[0] == bits[1]) : !(bits[0] == bits[1] && bits[2] == bits[3] && bits[0] != bits[2]))
            break;
          good++;
          if (good < 64) header += period;
        end
        if (good == 64) begin
          if (first_pass < 0 || header + length - 1 < first_pass) first_pass = header + length - 1;
        end else if (header + length - 1 > latest_fail) begin
          latest_fail = header + length - 1;
        end
      end
      if (first_pass >= 0) return hunt_cycle[first_pass / 32];
      load_bit = latest_fail + 1;
      base     = (base + HUNT_OFFSETS >= 198) ? 0 : base + HUNT_OFFSETS;
    end
  endfunction

  // Core resets with every PHY paused across the release, so that each
  // lane's stream restarts at a known word. The restart moves by one word of
  // lane 1 from reset to reset, so over 33 resets each lane starts its hunt
  // from 33 block offsets. STATUS must show block lock within the
  // specification's hunt plus an allowance for group loads, the lane's
  // pipeline and the STATUS crossing.
  localparam int HUNT_LOAD_WORDS  = 6;
  localparam int HUNT_OBSERVE     = 80;

  task automatic run_lock_phases();
    logic [31:0] value;
    int          lock_cycle [4];
    longint      lock_edge [4];
    longint      resume_edge;
    int          resume_index;
    int          count;
    int          groups [4];
    logic [3:0]  seen;
    longint      latest;
    longint      margin;
    longint      closest;
    closest = 1 << 30;
    for (int trial = 0; trial < 33; trial++) begin
      @(negedge core_clk);
      playing = 0;
      core_reset_assert();
      #(RESET_NS);

      // Lane 1 restarts with a word count that moves by one each reset
      count = 0;
      for (int cycle = 0; cycle < play_index; cycle++) if (lane_word(1, cycle) >> 32 & 1) count++;
      while ((count % 33 != trial || !(lane_word(1, play_index) >> 32 & 1)) && play_index < cycles) begin
        if (lane_word(1, play_index) >> 32 & 1) count++;
        play_index++;
      end
      if (play_index >= cycles) fail($sformatf("lock phase %0d: the case ends at case cycle %0d", trial, cycles));
      core_reset_release();
      wait_cycles(8);
      for (int lane = 0; lane < 4; lane++) begin
        lock_cycle[lane] = hunt_lock_cycle(lane, play_index);
        groups[lane]     = hunt_groups;
      end
      @(negedge core_clk);
      resume_index = play_index;
      resume_edge  = core_edge + 1;
      playing      = 1;

      seen   = '0;
      latest = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (lock_cycle[lane] < 0) fail($sformatf("lock phase %0d: the case ends before lane %0d's hunt", trial, lane));
        lock_edge[lane] = resume_edge + longint'(lock_cycle[lane] - resume_index) + 1 +
                          longint'(HUNT_LOAD_WORDS * 2 * groups[lane]) + HUNT_OBSERVE;
        if (lock_edge[lane] > latest) latest = lock_edge[lane];
      end
      do begin
        read_register(ADDR_STATUS, value);
        for (int lane = 0; lane < 4; lane++) begin
          if (value[4 + lane] && !seen[lane]) begin
            seen[lane] = 1'b1;
            margin = lock_edge[lane] - access_start_edge;
            if (margin < closest) closest = margin;
            if ($test$plusargs("hunt_trace"))
              $display("lock phase %0d: lane %0d, %0d groups, seen %0d cycles inside its bound", trial, lane,
                       groups[lane], margin);
            if (margin < 0)
              fail($sformatf("lock phase %0d: lane %0d block lock seen %0d cycles after its bound (%0d groups)", trial,
                             lane, -margin, groups[lane]));
          end
        end
      end while (seen != 4'b1111 && core_edge < latest + 100);
      if (seen != 4'b1111) fail($sformatf("lock phase %0d: block lock on lanes %b only", trial, seen));
    end
    $display("phases: block lock seen at least %0d cycles inside its bound over 33 restarts", closest);
  endtask

  // Block hunts from 33 restarts on a case whose lanes are valid in every
  // cycle, so that the restarts start each lane's hunt from every offset of
  // its bit phase (model/generate_cases.py, top_lock_offsets)
  task automatic run_hunts();
    start_case();
    wait_deliveries(pairing_lanes(), 3, "first lock");
    if (!every_cycle_valid) fail("hunts: the case must be valid in every cycle");
    $display("hunts: block hunts from 33 restarts from edge %0d", core_edge);
    run_lock_phases();
    core_reset_pulse(RESET_NS);
    wait_deliveries(pairing_lanes(), 4, "after the restarts");
    wait_locked("after the restarts");
    check_status_locked("after the restarts");
  endtask

  // Core reset in every core cycle of a count read and of a count clear,
  // then core and APB resets in every cycle of a relock and of a bonding
  // request on port 1 while it is idle, each core reset followed by a
  // transfer presented as it ends
  task automatic run_reset_phases();
    logic [31:0] value;
    logic        error;
    int          waits;
    int          ended;
    start_case();
    wait_deliveries(pairing_lanes(), 3, "first lock");
    for (int trial = 0; trial < 120; trial++) begin
      int phase;
      phase = trial / 2;
      @(posedge apb_clk);
      fork
        begin
          apb_access(1'(trial % 2), ADDR_CORRECTED + 12'h8, 32'h0, 4'b1111, value, error, waits, ended);
          if (!ended) fail($sformatf("count access with core reset at %0d ns did not end", phase));
          if (error && value != 0) fail($sformatf("count access with PSLVERR returned %08h", value));
        end
        begin
          #(real'(phase));
          core_reset_pulse(RESET_NS);
        end
      join
      apb_read(ADDR_CORRECTED + 12'hC, value, error, waits);
      if (value != 0) fail($sformatf("count read after core reset at %0d ns: %08h, PSLVERR %0d", phase, value, error));
    end

    // Both resets together, asserted and released at once, in every core
    // cycle of a count read and of a count clear. The transfer presented as
    // they end is answered within 3 wait states, CONTROL reads 0, and the
    // count reads 0.
    $display("phases: both resets in count accesses from edge %0d", core_edge);
    @(negedge core_clk);
    playing = 0;
    for (int trial = 0; trial < 120; trial++) begin
      int phase;
      phase = trial / 2;
      control_bond = 0;
      @(posedge apb_clk);
      fork
        begin
          apb_access(1'(trial % 2), ADDR_CORRECTED + 12'h8, 32'h0, 4'b1111, value, error, waits, ended);
          if (ended && error && value != 0) fail($sformatf("count access with PSLVERR returned %08h", value));
        end
        begin
          #(real'(phase) + 0.25);
          fork
            core_reset_pulse(RESET_NS);
            apb_reset_pulse(RESET_NS);
          join
        end
      join
      present_now = 1;
      apb_read(ADDR_ID, value, error, waits);
      if (value != ID_VALUE || error || waits > 3)
        fail($sformatf("ID read as both resets at %0d ns of a count access end: %08h, PSLVERR %0d, %0d wait states",
                       phase, value, error, waits));
      expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0, $sformatf("CONTROL after both resets at %0d ns", phase));
      apb_read(ADDR_CORRECTED + 12'hC, value, error, waits);
      if (value != 0) fail($sformatf("count read after both resets at %0d ns: %08h, PSLVERR %0d", phase, value, error));
    end
    @(negedge core_clk);
    playing = 1;

    // Port 1 idle from here: its PHY is silent, so after a core reset its
    // lanes never lock again. Port 0 is requested unbonded throughout.
    $display("phases: resets in relocks and bonding requests from edge %0d", core_edge);
    write_register(ADDR_CONTROL, 32'h0);
    control_bond = 0;
    @(negedge core_clk);
    lane_silent = 4'b1100;
    core_reset_pulse(RESET_NS);
    wait_status(32'h3, 32'h0, 200, "both ports unbonded");

    // Core reset in every core cycle of a relock of port 1, BOND1 changing
    // with each write. RELOCK reads 0 after the reset, BOND1 is kept and
    // takes effect on the idle port.
    for (int offset = -20; offset < 150; offset++) begin
      control_bond = (offset & 1) << 1;
      @(posedge apb_clk);
      fork
        begin
          apb_write(ADDR_CONTROL, 32'(control_bond) | 32'h200, 4'b1111, error, waits);
          if (error || waits != 0) fail($sformatf("RELOCK1 write: PSLVERR %0d, %0d wait states", error, waits));
        end
        begin
          #(30.0 + real'(offset));
          core_reset_pulse(RESET_NS);
        end
      join
      present_now = 1;
      apb_read(ADDR_CORRECTED, value, error, waits);
      if (!error || value != 0 || waits != 0)
        fail($sformatf("count read as a core reset %0d cycles into a relock ends: %08h, PSLVERR %0d, %0d wait states",
                       offset, value, error, waits));
      expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'(control_bond),
                      $sformatf("core reset %0d cycles after a RELOCK1 write", offset));
      wait_status(32'h3, 32'(control_bond), 200, $sformatf("core reset %0d cycles after a RELOCK1 write", offset));
    end

    // Core reset, then APB reset, in every core cycle of a BOND1 change
    for (int offset = -20; offset < 40; offset++) begin
      control_bond = ((offset & 1) ^ 1) << 1;
      @(posedge apb_clk);
      fork
        apb_write(ADDR_CONTROL, 32'(control_bond), 4'b1111, error, waits);
        begin
          #(30.0 + real'(offset));
          core_reset_pulse(RESET_NS);
        end
      join
      expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'(control_bond),
                      $sformatf("core reset %0d cycles after a BOND1 write", offset));
      wait_status(32'h3, 32'(control_bond), 200, $sformatf("core reset %0d cycles after a BOND1 write", offset));
    end
    for (int offset = -20; offset < 40; offset++) begin
      @(posedge apb_clk);
      fork
        apb_write(ADDR_CONTROL, 32'h2, 4'b1111, error, waits);
        begin
          #(30.25 + real'(offset));
          apb_reset_pulse(RESET_NS);
        end
      join
      expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0, $sformatf("APB reset %0d cycles after a BOND1 write", offset));
      wait_status(32'h3, 32'h0, 200, $sformatf("APB reset %0d cycles after a BOND1 write", offset));
    end

    // Both resets together, asserted and released at once, in every core
    // cycle of a relock of port 1 and of a BOND1 change. The transfer
    // presented as they end is answered within 3 wait states, CONTROL reads
    // 0, and the effective bonding of both ports returns to 0.
    $display("phases: both resets in relocks and bonding requests from edge %0d", core_edge);
    @(negedge core_clk);
    playing = 0;
    for (int offset = -20; offset < 210; offset++) begin
      logic [31:0] request;
      request = (offset < 150) ? (32'((offset & 1) << 1) | 32'h200) : 32'(((offset & 1) ^ 1) << 1);
      control_bond = 0;
      @(posedge apb_clk);
      fork
        apb_write(ADDR_CONTROL, request, 4'b1111, error, waits);
        begin
          #(30.25 + real'((offset < 150) ? offset : offset - 170));
          fork
            core_reset_pulse(RESET_NS);
            apb_reset_pulse(RESET_NS);
          join
        end
      join
      present_now = 1;
      apb_read(ADDR_ID, value, error, waits);
      if (value != ID_VALUE || error || waits > 3)
        fail($sformatf("ID read as both resets end, %0d cycles after a CONTROL write of %08h: %08h, PSLVERR %0d, %0d wait states",
                       (offset < 150) ? offset : offset - 170, request, value, error, waits));
      expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0,
                      $sformatf("both resets %0d cycles after a CONTROL write of %08h", (offset < 150) ? offset : offset - 170,
                                request));
      wait_status(32'h3, 32'h0, 200, $sformatf("both resets %0d cycles after a CONTROL write of %08h",
                                              (offset < 150) ? offset : offset - 170, request));
    end
    @(negedge core_clk);
    playing = 1;

    // Port 1 back on its PHY, through core resets with the case's bonding
    @(negedge core_clk);
    lane_silent = '0;
    write_register(ADDR_CONTROL, 32'(bonding_case));
    control_bond = bonding_case;
    $display("phases: block hunts from 33 restarts from edge %0d", core_edge);
    run_lock_phases();
    core_reset_pulse(RESET_NS);
    wait_deliveries(pairing_lanes(), 4, "after the reset sweeps");
    wait_locked("after the reset sweeps");
    check_status_locked("after the reset sweeps");

    $display("phases: reset bypass under scan_mode from edge %0d", core_edge);
    check_scan_bypass();
    wait_deliveries(pairing_lanes(), 4, "after the reset bypass");
    wait_locked("after the reset bypass");
    check_status_locked("after the reset bypass");
    $display("phases: done at case cycle %0d of %0d", play_index, cycles);
  endtask

  // Core reset in each core cycle of a relock of port 1 in traffic, from 20
  // cycles before to 149 cycles after its RELOCK1 write ends, BOND1
  // changing with each write. The count read presented as the reset ends
  // gets PSLVERR, RELOCK reads 0, BOND is kept and applied, and every lane
  // locks and delivers again. The sweep carries on over the cases of the
  // run, each played from its start.
  localparam int RELOCK_RESET_FIRST = -20;
  localparam int RELOCK_RESET_LAST  = 149;
  // Case cycles left for one trial
  localparam int RELOCK_RESET_ROOM  = 6000;

  int relock_reset_offset   = RELOCK_RESET_FIRST;
  int relock_reset_selected = 0;

  task automatic run_relock_resets();
    logic [31:0] value;
    logic        error;
    int          waits;
    string       what;
    relock_reset_selected = 1;
    start_case();
    wait_deliveries(pairing_lanes(), 3, "first lock");
    wait_locked("first lock");
    $display("relock_resets: from offset %0d at edge %0d", relock_reset_offset, core_edge);
    while (relock_reset_offset <= RELOCK_RESET_LAST && play_index + RELOCK_RESET_ROOM < cycles) begin
      what = $sformatf("core reset %0d cycles after a RELOCK1 write in traffic", relock_reset_offset);
      @(negedge core_clk);
      relock_window &= 4'b0011;
      @(negedge core_clk);
      relock_window |= 4'b1100;
      control_bond = (bonding_case & 1) | ((relock_reset_offset & 1) << 1);
      @(posedge apb_clk);
      fork
        begin
          apb_write(ADDR_CONTROL, 32'(control_bond) | 32'h200, 4'b1111, error, waits);
          if (error || waits != 0) fail($sformatf("%s: RELOCK1 write gave PSLVERR %0d, %0d wait states", what, error, waits));
          bond_pending[1] = control_bond >> 1 & 1;
          pending_edge[1] = access_end_edge;
        end
        begin
          #(30.0 + real'(relock_reset_offset));
          core_reset_pulse(RESET_NS);
        end
      join
      present_now = 1;
      apb_read(ADDR_CORRECTED, value, error, waits);
      if (!error || value != 0 || waits != 0)
        fail($sformatf("%s: count read as the reset ends: %08h, PSLVERR %0d, %0d wait states", what, value, error, waits));
      relock_window &= 4'b0011;
      expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'(control_bond), what);
      wait_status(32'h3, 32'(control_bond), 200, what);
      wait_deliveries(4'b1111, 3, what);
      wait_locked(what);
      check_status_locked(what);
      relock_reset_offset++;
    end

    $display("relock_resets: up to offset %0d at case cycle %0d", relock_reset_offset - 1, play_index);
  endtask

  // ==========================================================================
  // LOCK_LOST
  // ==========================================================================
  // top_lock_lost carries one USB4 stream on four unbonded lanes, each
  // LOCK_LOST_STAGGER cycles after the one before. Each lane has a run of
  // four uncorrectable codewords of its own, and the runs shared by all
  // lanes serve the access sweeps.
  localparam int LOCK_LOST_STAGGER = 12;
  localparam int LOCK_LOST_OFFSETS = 4 * LOCK_LOST_STAGGER;
  localparam int LOSS_MARGIN       = 60;

  // The sweeps pause lane 0 SWEEP_LEAD words before the end of a shared
  // run, and start the access SWEEP_EDGES APB edges after the pause. These
  // place the meeting cycle near the middle of the window.
  localparam int SWEEP_LEAD  = 20;
  localparam int SWEEP_EDGES = 3;

  int lost_runs [4][$];

  function automatic int lane_status(int lane, int k);
    case (lane)
      0: return u_check0.codeword_status(k);
      1: return u_check1.codeword_status(k);
      2: return u_check2.codeword_status(k);
      default: return u_check3.codeword_status(k);
    endcase
  endfunction

  // First codeword of each run of four uncorrectable codewords
  task automatic find_lost_runs();
    int run;
    for (int lane = 0; lane < 4; lane++) begin
      lost_runs[lane].delete();
      run = 0;
      for (int k = 0; k < u_check0.codewords; k++) begin
        run = (lane_status(lane, k) == 2) ? run + 1 : 0;
        if (run == 4) lost_runs[lane].push_back(k - 3);
      end
    end
  endtask

  function automatic int lane_has_run(int lane, int first);
    foreach (lost_runs[lane][i]) if (lost_runs[lane][i] == first) return 1;
    return 0;
  endfunction

  // At a falling edge, with the word of a case cycle not yet played
  task automatic play_until(int index, string what);
    if (play_index > index) fail($sformatf("%s: the case is %0d cycles past the pause", what, play_index - index));
    while (play_index < index && play_index < cycles) @(negedge core_clk);
  endtask

  task automatic check_lock_lost_window(input int read_bit [LOCK_LOST_OFFSETS],
                                        input int clear_bit [LOCK_LOST_OFFSETS]);
    int read_edge;
    int clear_edge;
    read_edge  = -1;
    clear_edge = -1;
    for (int offset = 1; offset < LOCK_LOST_OFFSETS; offset++) begin
      if (read_bit[offset] > read_bit[offset - 1])
        fail($sformatf("read sweep: bit read as 0 at offset %0d and as 1 at offset %0d", offset - 1, offset));
      if (clear_bit[offset] < clear_bit[offset - 1])
        fail($sformatf("clear sweep: bit kept at offset %0d and cleared at offset %0d", offset - 1, offset));
      if (read_bit[offset] != read_bit[offset - 1]) read_edge = offset;
      if (clear_bit[offset] != clear_bit[offset - 1]) clear_edge = offset;
    end
    if (!read_bit[0] || read_bit[LOCK_LOST_OFFSETS - 1] || clear_bit[0] || !clear_bit[LOCK_LOST_OFFSETS - 1])
      fail("LOCK_LOST sweeps: the window does not reach across the meeting cycle");

    // The copy and the clear are taken in the same core cycle of the
    // handshake. A loss in that cycle is read as 0 and survives the clear,
    // so at every offset the read and the bit after a clear differ.
    for (int offset = 0; offset < LOCK_LOST_OFFSETS; offset++) begin
      if (read_bit[offset] == clear_bit[offset])
        fail($sformatf("LOCK_LOST sweeps, offset %0d: read returned %0d and the bit after a clear is %0d", offset,
                       read_bit[offset], clear_bit[offset]));
    end
    $display("lock_lost: loss seen by the read up to offset %0d, cleared up to offset %0d, of %0d", read_edge - 1,
             clear_edge - 1, LOCK_LOST_OFFSETS);
  endtask

  task automatic run_lock_lost();
    logic [31:0] value;
    logic [31:0] read_value;
    logic [31:0] later_value;
    logic [31:0] expected;
    logic [31:0] pattern;
    logic [31:0] written;
    logic        error;
    int          waits;
    int          ended;
    int          alone [4];
    int          shared [$];
    int          run;
    int          offset;
    int          read_bit [LOCK_LOST_OFFSETS];
    int          clear_bit [LOCK_LOST_OFFSETS];
    longint      limit;
    int          cut;
    realtime     released;
    string       what;
    string       sweep_names [2];

    sweep_names = '{"read", "clear"};
    start_case();
    for (int lane = 0; lane < 4; lane++) lane_close_on_relock(lane);
    wait_deliveries(4'b1111, 3, "first lock");
    wait_locked("first lock");

    // Runs of one lane alone, and runs of every lane
    find_lost_runs();
    shared.delete();
    foreach (lost_runs[0][i])
      if (lane_has_run(1, lost_runs[0][i]) && lane_has_run(2, lost_runs[0][i]) && lane_has_run(3, lost_runs[0][i]))
        shared.push_back(lost_runs[0][i]);
    for (int lane = 0; lane < 4; lane++) begin
      alone[lane] = -1;
      foreach (lost_runs[lane][i])
        if (alone[lane] < 0 && !lane_has_run((lane + 1) % 4, lost_runs[lane][i])) alone[lane] = lost_runs[lane][i];
      if (alone[lane] < 0) fail($sformatf("lock_lost: case %s has no run on lane %0d alone", case_name, lane));
    end
    if (shared.size() < 2 * LOCK_LOST_STAGGER) fail($sformatf("lock_lost: case %s has %0d shared runs", case_name, shared.size()));
    if (errors != 0) return;

    // Set by the core reset, and nothing set by gaining lock
    expect_lock_lost(LOCK_LOST_RESET, "first lock after reset");
    clear_lock_lost("first lock");
    relock_window = 4'b1111;

    // Codeword lock alone, lane by lane
    $display("lock_lost: codeword lock losses from edge %0d", core_edge);
    for (int lane = 0; lane < 4; lane++) begin
      what = $sformatf("lane %0d codeword lock lost", lane);
      play_until(lane_marker_cycle(lane, alone[lane] + 3) + LOSS_MARGIN, what);
      wait_lanes_locked(4'b1111, what);
      expect_lock_lost(32'(1) << (8 + lane), what);
      write_lock_lost(32'(1) << (8 + lane), 4'b0010, what);
      expect_lock_lost(32'h0, what);
    end

    // Block lock and codeword lock, lane by lane: one word dropped moves
    // the block grid
    $display("lock_lost: block lock losses from edge %0d", core_edge);
    for (int lane = 0; lane < 4; lane++) begin
      what = $sformatf("lane %0d block lock lost", lane);
      @(negedge core_clk);
      lane_drop[lane] = 1'b1;
      lane_link_restart(lane);
      wait_status(32'(1) << (4 + lane), 32'h0, 64 * 132 / 32 + 200, what);
      wait_lanes_locked(4'b1111, what);
      expect_lock_lost((32'(1) << (4 + lane)) | (32'(1) << (8 + lane)), what);
      write_lock_lost(32'(1) << (4 + lane), 4'b0001, what);
      expect_lock_lost(32'(1) << (8 + lane), what);
      write_lock_lost(32'(1) << (8 + lane), 4'b0010, what);
      expect_lock_lost(32'h0, what);
    end

    // Codeword lock of both lanes of a port through a relock
    $display("lock_lost: relocks from edge %0d", core_edge);
    for (int port = 0; port < 2; port++) begin
      what = $sformatf("relock of port %0d", port);
      relock_at_quiet(1 << port, 0, what);
      wait_lanes_locked(4'b1111, what);
      expect_lock_lost(32'h300 << (2 * port), what);
      clear_lock_lost(what);
    end

    // Read, then clear, swept across the losses of the shared runs. Lane L
    // at step k loses lock at offset LOCK_LOST_STAGGER * L + k of the
    // window. Each lane's relock window opens once it has delivered the
    // run's last codeword, so that the pause is not taken for a relock gap.
    $display("lock_lost: access sweeps from edge %0d", core_edge);
    for (int sweep = 0; sweep < 2; sweep++) begin
      for (int step = 0; step < LOCK_LOST_STAGGER; step++) begin
        run  = shared[sweep * LOCK_LOST_STAGGER + step];
        what = $sformatf("%s sweep, step %0d", sweep_names[sweep], step);
        play_until(lane_marker_cycle(0, run + 3) - SWEEP_LEAD, what);
        playing       = 0;
        relock_window = '0;
        @(posedge apb_clk);
        fork
          begin
            repeat (SWEEP_EDGES) @(posedge apb_clk);
            if (sweep == 0) read_lock_lost(read_value, what);
            else write_lock_lost(32'h0000_0F00, 4'b0010, what);
          end
          begin
            #(real'(step) + 0.7);
            playing = 1;
          end
        join

        limit = core_edge + 400;
        do begin
          @(negedge core_clk);
          for (int lane = 0; lane < 4; lane++) if (last_delivered[lane] >= run + 3) relock_window[lane] = 1'b1;
        end while (relock_window != 4'b1111 && core_edge < limit);
        if (relock_window != 4'b1111) fail($sformatf("%s: the run's last codeword did not leave every lane", what));
        relock_window = 4'b1111;
        wait_cycles(LOSS_MARGIN);
        read_lock_lost(later_value, what);

        if (sweep == 0 && (read_value[7:4] != 0 || later_value != 32'h0000_0F00))
          fail($sformatf("%s: LOCK_LOST reads %08h, then %08h after the loss, expected codeword lock bits alone", what,
                         read_value, later_value));
        if (sweep == 1 && later_value[7:4] != 0)
          fail($sformatf("%s: LOCK_LOST reads %08h after the loss, expected codeword lock bits alone", what, later_value));
        for (int lane = 0; lane < 4; lane++) begin
          offset = LOCK_LOST_STAGGER * lane + step;
          if (sweep == 0) read_bit[offset] = int'(read_value[8 + lane]);
          else clear_bit[offset] = int'(later_value[8 + lane]);
        end
        if ($test$plusargs("lock_lost_trace"))
          $display("%s: access ends at edge %0d, LOCK_LOST %08h then %08h", what, access_end_edge, read_value, later_value);
        wait_lanes_locked(4'b1111, what);
        clear_lock_lost(what);
      end
    end
    check_lock_lost_window(read_bit, clear_bit);

    // Every bit from a core reset, with the PHYs paused, then each bit
    // cleared alone by its own byte lane
    $display("lock_lost: clears bit by bit from edge %0d", core_edge);
    @(negedge core_clk);
    playing = 0;
    core_reset_assert();
    #(RESET_NS);
    check_lock_lost_in_reset("LOCK_LOST access in core reset");
    core_reset_release();
    released = $realtime;
    wait_core_seen(released);
    expected = LOCK_LOST_RESET;
    expect_lock_lost(expected, "core reset with the PHYs paused");
    for (int bit_index = 4; bit_index < 12; bit_index++) begin
      what = $sformatf("clear of bit %0d", bit_index);
      write_lock_lost(32'(1) << bit_index, 4'b1111 & ~(4'b0001 << (bit_index / 8)), what);
      write_lock_lost(~expected & LOCK_LOST_RESET, 4'b1111, what);
      expect_lock_lost(expected, {what, ", other byte lanes and zeros"});
      write_lock_lost((32'(1) << bit_index) | 32'hFFFF_F00F, 4'b0001 << (bit_index / 8), what);
      expected &= ~(32'(1) << bit_index);
      expect_lock_lost(expected, what);
    end

    // Core reset in each core cycle of a clear, and of a read every fifth
    // cycle. Bits cleared before the access come back with the reset.
    $display("lock_lost: core reset sweep from edge %0d", core_edge);
    cut = 0;
    for (int trial = 0; trial < 72; trial++) begin
      int phase;
      int write;
      phase = (trial < 60) ? trial : 5 * (trial - 60);
      write = (trial < 60) ? 1 : 0;
      what  = $sformatf("core reset %0d ns into a LOCK_LOST %s", phase, access_kind(1'(write)));
      write_lock_lost(32'h0000_0A50, 4'b0011, what);
      @(posedge apb_clk);
      fork
        begin
          apb_access(1'(write), ADDR_LOCK_LOST, 32'h0000_0500, 4'b0011, value, error, waits, ended);
          if (!ended || value != 0 && (error || write) || !error && (waits == 0 || waits > 10) ||
              !error && !write && value != 32'h0000_05A0)
            fail($sformatf("%s: PRDATA %08h, PSLVERR %0d, %0d wait states", what, value, error, waits));
          if (error) cut++;
        end
        begin
          #(real'(phase));
          core_reset_pulse(RESET_NS);
          released = $realtime;
        end
      join
      wait_core_seen(released);
      expect_lock_lost(LOCK_LOST_RESET, what);
    end
    $display("lock_lost: %0d of 72 accesses cut by the core reset", cut);

    // APB reset in each core cycle of a clear. The bits written may or may
    // not be cleared, and no other bit changes.
    $display("lock_lost: APB reset sweep from edge %0d", core_edge);
    pattern = 32'h0000_05A0;
    written = 32'h0000_0330;
    value   = 32'h0;
    cut     = 0;
    for (int phase = 0; phase < 60; phase++) begin
      what = $sformatf("APB reset %0d ns into a LOCK_LOST clear", phase);
      if ((value & written & pattern) != (written & pattern) || phase == 0) begin
        core_reset_pulse(RESET_NS);
        wait_core_seen($realtime);
        write_lock_lost(LOCK_LOST_RESET & ~pattern, 4'b0011, what);
        expect_lock_lost(pattern, what);
      end
      @(posedge apb_clk);
      fork
        begin
          apb_access(1'b1, ADDR_LOCK_LOST, written, 4'b0011, value, error, waits, ended);
          if (ended && (error || value != 0))
            fail($sformatf("%s: PRDATA %08h, PSLVERR %0d", what, value, error));
        end
        begin
          #(real'(phase) + 0.25);
          apb_reset_pulse(RESET_NS);
        end
      join
      present_now = 1;
      apb_read(ADDR_ID, value, error, waits);
      if (value != ID_VALUE || error || waits > 3)
        fail($sformatf("%s: ID read as the reset ends: %08h, PSLVERR %0d, %0d wait states", what, value, error, waits));
      read_lock_lost(value, what);
      if ((value & ~written) != (pattern & ~written) || (value & written & ~pattern) != 0)
        fail($sformatf("%s: LOCK_LOST %08h from %08h, bits %08h written", what, value, pattern, written));
      if ((value & written & pattern) == (written & pattern)) cut++;
    end
    $display("lock_lost: written bits kept in %0d of 60 clears cut by the APB reset", cut);

    // Traffic again from a core reset
    @(negedge core_clk);
    playing = 1;
    core_reset_pulse(RESET_NS);
    wait_deliveries(4'b1111, 3, "after the LOCK_LOST sweeps");
    wait_locked("after the LOCK_LOST sweeps");
    expect_lock_lost(LOCK_LOST_RESET, "after the LOCK_LOST sweeps");
    clear_lock_lost("after the LOCK_LOST sweeps");
    relock_window = '0;
    $display("lock_lost: done at case cycle %0d of %0d", play_index, cycles);
  endtask

  // Register map, count reads and clears at moving phases, core-reset rules
  task automatic run_apb();
    start_case();
    wait_deliveries(pairing_lanes(), 3, "first lock");
    check_register_map();
    for (int i = 0; i < 60 && play_index + 3500 < cycles; i++) begin
      wait_cycles((i * 7) % 23);
      if (i % 9 == 4) clear_corrected(2 + (i / 9) % 2);
      else check_count(i % lanes_used, 1 + (i % 5 == 0));
    end
    check_deskew_steady(300, "register checks");
    check_core_reset_access();
    wait_deliveries(pairing_lanes(), 3, "after core reset access");
    check_status_locked("after core reset access");
  endtask

  // One valid word dropped on every lane moves each block grid by 32 bits,
  // so the old offset sees bad headers. Block lock falls within 64 headers,
  // and over 33 skips every lane relocks once at each offset of its bit phase.
  task automatic skip_words(int count);
    @(negedge core_clk);
    play_index += count;
    relock_window = 4'((1 << lanes_used) - 1);
    for (int lane = 0; lane < lanes_used; lane++) lane_link_restart(lane);
  endtask

  // STATUS polled until block and codeword lock have read 0 on every lane,
  // each lane by 64 of its headers plus the crossing and a read
  task automatic expect_lock_loss(string what);
    logic [31:0] value;
    logic [3:0]  used;
    logic [3:0]  lost;
    logic [3:0]  late;
    longint      start_edge;
    int          limit [4];
    used       = 4'((1 << lanes_used) - 1);
    lost       = '0;
    late       = '0;
    start_edge = core_edge;
    for (int lane = 0; lane < 4; lane++) limit[lane] = 64 * (lane_mode(lane) ? 132 : 66) / 32 + 100;
    do begin
      read_register(ADDR_STATUS, value);
      for (int lane = 0; lane < lanes_used; lane++) begin
        if (!value[4 + lane] && !value[8 + lane] && !late[lane]) lost[lane] = 1'b1;
        if (!lost[lane] && !late[lane] && access_start_edge - start_edge > longint'(limit[lane])) begin
          late[lane] = 1'b1;
          fail($sformatf("%s: lane %0d still in block lock %0d cycles after the skip (STATUS %08h)", what, lane,
                         access_start_edge - start_edge, value));
        end
      end
    end while ((lost | late) != used);
  endtask

  task automatic run_sweep();
    int          trial;
    int          relocks_before [4];
    start_case();
    for (int lane = 0; lane < lanes_used; lane++) lane_close_on_relock(lane);
    wait_deliveries(pairing_lanes(), 3, "first lock");
    check_status_locked("first lock");
    trial = 0;
    while (trial < 34 && play_index + 3000 < cycles) begin
      wait_cycles((17 * trial) % 50);
      for (int lane = 0; lane < 4; lane++) relocks_before[lane] = lane_relocks(lane);
      skip_words(1);
      expect_lock_loss($sformatf("skip %0d", trial));
      wait_deliveries(pairing_lanes(), 2, $sformatf("skip %0d", trial));
      wait_locked($sformatf("skip %0d", trial));
      relock_window = '0;
      check_status_locked($sformatf("skip %0d", trial));
      for (int lane = 0; lane < lanes_used; lane++) begin
        if (lane_relocks(lane) == relocks_before[lane])
          fail($sformatf("skip %0d: lane %0d went on without a new codeword lock", trial, lane));
      end
      trial++;
    end
    if (trial < 33) fail($sformatf("only %0d skips fitted in the case", trial));
  endtask

  // Relock of port 0 while lane 1's PHY is silent, then the events that can
  // meet a relock: a count clear or read, a second CONTROL write, a lane
  // losing block lock, both ports at once, an APB reset and a core reset
  task automatic run_relock_events();
    logic [31:0] value;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic        error;
    int          waits;
    int          relocks_before [4];
    int          alone_seen;
    int          lost_seen;
    longint      drop_edge;

    // Lane 1 silent from the start, port 0 unbonded and port 1 bonded
    lane_silent = 4'b0010;
    start_case();
    wait_deliveries(4'b1101, 3, "first lock, lane 1 silent");
    wait_lanes_locked(4'b1101, "first lock, lane 1 silent");
    expect_register(ADDR_STATUS, 32'h0000_DFFF, 32'h0000_CDD2, "lane 1 silent");

    // BOND0 alone waits while lane 0 holds codeword lock
    write_register(ADDR_CONTROL, 32'h3);
    control_bond = 3;
    wait_deliveries(4'b0001, 6, "BOND0 requested, lane 1 silent");
    expect_register(ADDR_STATUS, 32'h3, 32'h2, "BOND0 requested with lane 0 in codeword lock");

    // RELOCK0 with one lane locked and the other silent, and a count clear
    // and read while it runs
    relock_begin(1, 3);
    check_relock_busy(1, "relock, lane 1 silent");
    clear_corrected(0);
    check_count(0, 1);
    relock_end(1, "relock, lane 1 silent");
    check_lone_lane(0, 0, 400, "port 0 bonded, lane 1 silent");

    // RELOCK0 written again with BOND0 cleared while the relock runs: the
    // second RELOCK is ignored and the request at the idle cycle applies
    for (int lane = 0; lane < 4; lane++) relocks_before[lane] = lane_relocks(lane);
    relock_begin(1, 3);
    write_register(ADDR_CONTROL, 32'h0000_0102);
    control_bond    = 2;
    bond_pending[0] = 0;
    check_relock_busy(1, "second CONTROL write during the relock");
    relock_end(1, "BOND0 cleared during the relock");
    expect_register(ADDR_STATUS, 32'hF, 32'h2, "port 0 unbonded by the relock, skew status cleared");
    wait_deliveries(4'b0001, 3, "lane 0 unbonded after the relock");
    relock_window[0] = 1'b0;
    if (lane_relocks(0) == relocks_before[0]) fail("lane 0 went on without leaving codeword lock");
    for (int i = 0; i < 5; i++) begin
      wait_cycles(40);
      expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0000_0002, "no second relock from the ignored RELOCK0");
    end

    // A later BOND0 change waits again, and the unbonded port drops nothing
    write_register(ADDR_CONTROL, 32'h3);
    control_bond = 3;
    apb_write(ADDR_DESKEW, $urandom, 4'b1111, error, waits);
    if (error || waits == 0 || waits > 10) fail($sformatf("DESKEW_ERRORS[0] clear: PSLVERR %0d, %0d wait states", error, waits));
    wait_deliveries(4'b0001, 6, "BOND0 requested after the relock");
    expect_register(ADDR_STATUS, 32'h3, 32'h2, "BOND0 requested after the relock, lane 0 in codeword lock");
    read_deskew(0, value);
    if (value != 0) fail($sformatf("port 0 unbonded counted %0d deskew errors after the clear", value));
    write_register(ADDR_CONTROL, 32'h2);
    control_bond = 2;

    // Lane 1's PHY starts in mid-stream
    @(negedge core_clk);
    lane_silent = '0;
    wait_deliveries(4'b0010, 3, "lane 1 after its PHY starts");
    relock_window = '0;
    wait_locked("lane 1 after its PHY starts");
    check_status_locked("lane 1 after its PHY starts");

    // RELOCK0 to bonded, with lane 1 losing block lock while it runs and a
    // count read alongside. Lane 0 relocks alone and its codewords drop
    // until lane 1 is back.
    for (int lane = 0; lane < 4; lane++) relocks_before[lane] = lane_relocks(lane);
    read_deskew(0, count_before);
    relock_begin(1, 3);
    wait_cycles(10);
    lane_drop[1] = 1'b1;
    drop_edge    = core_edge;
    check_relock_busy(1, "relock with lane 1 losing lock");
    check_count(1, 1);
    lost_seen = 0;
    do begin
      read_register(ADDR_STATUS, value);
      if (!value[5]) lost_seen = 1;
    end while (!lost_seen && core_edge < drop_edge + 64 * 66 / 32 + 100);
    if (!lost_seen) fail("lane 1 kept block lock after a lost word");
    relock_end(1, "relock with lane 1 losing lock");
    alone_seen = 0;
    do begin
      read_register(ADDR_STATUS, value);
      if (value[9:8] == 2'b01 && !value[5] || value[9:8] == 2'b10 && !value[4]) alone_seen = 1;
    end while (!alone_seen && value[9:8] != 2'b11 && core_edge < drop_edge + 2 * LOCK_BOUND_WORDS);
    wait_deliveries(4'b0011, 3, "port 0 bonded after lane 1 relocked");
    relock_window = '0;
    wait_locked("port 0 bonded after lane 1 relocked");
    check_status_locked("port 0 bonded after lane 1 relocked");
    read_deskew(0, count_after);
    $display("relock with lane 1 losing lock: one lane seen alone in lock %0d, %0d deskew errors", alone_seen,
             count_after - count_before);
    if (alone_seen && count_after == count_before) fail("one lane in codeword lock alone on a bonded port, no drop counted");
    if (int'(count_after - count_before) > lane_markers(0, relock_write_edge, core_edge) + 2)
      fail($sformatf("port 0 counted %0d deskew errors over %0d codewords", count_after - count_before,
                     lane_markers(0, relock_write_edge, core_edge)));
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_relocks(lane) == relocks_before[lane]) fail($sformatf("lane %0d went on without leaving codeword lock", lane));
    end
    check_deskew_steady(300, "port 0 bonded again");

    // Both ports at once, port 1 unbonded, then RELOCK1 through byte lane 1
    // alone, whose BOND bits are not written
    relock_at_quiet(3, 1, "both ports, port 1 unbonded");
    check_status_locked("both ports, port 1 unbonded");
    for (int lane = 0; lane < 4; lane++) relocks_before[lane] = lane_relocks(lane);
    relock_window |= 4'b1100;
    apb_write(ADDR_CONTROL, 32'h0000_0202, 4'b0010, error, waits);
    if (error || waits != 0) fail($sformatf("RELOCK1 write: PSLVERR %0d, %0d wait states", error, waits));
    relock_write_edge = access_end_edge;
    relock_busy_seen  = 0;
    bond_pending[1]   = 0;
    pending_edge[1]   = access_end_edge;
    check_relock_busy(2, "RELOCK1 through byte lane 1");
    relock_end(2, "RELOCK1 through byte lane 1");
    wait_deliveries(4'b1100, 3, "RELOCK1 through byte lane 1");
    relock_window = '0;
    for (int lane = 2; lane < 4; lane++) begin
      if (lane_relocks(lane) == relocks_before[lane]) fail($sformatf("lane %0d went on without leaving codeword lock", lane));
    end
    check_status_locked("RELOCK1 through byte lane 1");
    relock_at_quiet(2, 3, "port 1 bonded again");
    check_status_locked("port 1 bonded again");

    // APB reset during a relock of port 0: the sequence finishes and
    // applies the cleared request. Port 1 keeps its bonding under lock.
    for (int lane = 0; lane < 4; lane++) relocks_before[lane] = lane_relocks(lane);
    relock_begin(1, 3);
    bond_pending[0] = 0;
    wait_cycles(10);
    apb_reset_pulse(RESET_NS);
    apb_read(ADDR_ID, value, error, waits);
    if (value != ID_VALUE || error) fail($sformatf("first access after APB reset: ID %08h, PSLVERR %0d", value, error));
    expect_relock_clear(1, "APB reset during a relock");
    wait_status(32'h3, 32'h2, RELOCK_BOUND, "APB reset during a relock");
    if (bond_pending[0] >= 0) fail("APB reset during a relock: port 0 east lanes never quiet");
    wait_deliveries(4'b0011, 3, "port 0 after APB reset during a relock");
    relock_window = '0;
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_relocks(lane) == relocks_before[lane]) fail($sformatf("lane %0d went on without leaving codeword lock", lane));
    end
    wait_cycles(200);
    check_status_locked("port 1 kept bonded with BOND1 cleared by APB reset");

    // APB reset at other phases of a relock of the unbonded port 0
    for (int trial = 0; trial < 24; trial++) begin
      for (int lane = 0; lane < 4; lane++) relocks_before[lane] = lane_relocks(lane);
      wait_cycles((trial * 17) % 50);
      relock_begin(1, 0);
      wait_cycles(10 + (trial * 7) % 40);
      apb_reset_pulse(RESET_NS);
      expect_relock_clear(1, $sformatf("APB reset during a relock, trial %0d", trial));
      wait_deliveries(4'b0011, 2, $sformatf("APB reset during a relock, trial %0d", trial));
      relock_window = '0;
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_relocks(lane) == relocks_before[lane])
          fail($sformatf("APB reset during a relock, trial %0d: lane %0d went on without leaving codeword lock", trial, lane));
      end
    end
    check_status_locked("APB resets during relocks");
    write_register(ADDR_CONTROL, 32'h2);
    control_bond = 2;

    // Core reset during a relock of port 1, with RELOCK written while the
    // APB side sees the core in reset
    relock_begin(2, 3);
    wait_cycles(10);
    fork
      begin
        core_reset_assert();
        #(300.0);
        core_reset_release();
      end
      begin
        #(30.0);
        expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h3, "RELOCK once the APB side sees core reset");
        expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS in core reset during a relock");
        write_register(ADDR_CONTROL, 32'h0000_0301);
        control_bond = 1;
        expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h1, "RELOCK written during core reset");
        if (core_rst_n) fail("bench: CONTROL accesses outlasted the core reset");
      end
    join
    relock_window = '0;
    for (int i = 0; i < 4; i++) begin
      repeat (5) @(posedge apb_clk);
      expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL after core reset during a relock");
    end
    wait_deliveries(4'b1111, 3, "after core reset during a relock");
    wait_locked("after core reset during a relock");
    check_status_locked("after core reset during a relock");
  endtask

  // Bonding enabled and cleared by a relock written at every core cycle of
  // two codeword periods of each port's earlier lane, or, with a valid
  // pattern, at every cycle from that lane's codeword end up to its shortest
  // codeword period. Both ports relock together. A port without skew must
  // drop nothing, a skewed port within the largest skew at most the one
  // codeword whose partner the hold or the new lock cut off, and a port
  // past the largest skew every codeword while it is bonded. With a valid
  // pattern the phases of the ports that can pair are swept, and a port
  // past the largest skew takes the phases that come.
  localparam int PHASES = 99;

  int phase_seen [2][2][PHASES];
  int phase_count;
  int phase_ports [2];

  // The release comes before RELOCK reads 0. The candidate starts within a
  // codeword period of it and ends one period later, and a drop in pairing
  // costs one more.
  int first_out_bound;

  function automatic int lane_marker_cycle(int lane, int k);
    case (lane)
      0: return u_check0.marker_cycle[k];
      1: return u_check1.marker_cycle[k];
      2: return u_check2.marker_cycle[k];
      default: return u_check3.marker_cycle[k];
    endcase
  endfunction

  function automatic int lane_markers_before(int lane, int index);
    case (lane)
      0: return u_check0.markers_before(index);
      1: return u_check1.markers_before(index);
      2: return u_check2.markers_before(index);
      default: return u_check3.markers_before(index);
    endcase
  endfunction

  function automatic int lane_clean(int lane);
    for (int k = 0; k < u_check0.codewords; k++) begin
      case (lane)
        0: if (u_check0.codeword_status(k) != 0) return 0;
        1: if (u_check1.codeword_status(k) != 0) return 0;
        2: if (u_check2.codeword_status(k) != 0) return 0;
        default: if (u_check3.codeword_status(k) != 0) return 0;
      endcase
    end
    return 1;
  endfunction

  // Shortest or longest time between the codeword ends of a lane
  function automatic int marker_gap(int lane, int longest);
    int gap;
    int result;
    result = longest ? 0 : cycles;
    for (int k = 1; k < u_check0.codewords; k++) begin
      gap = lane_marker_cycle(lane, k) - lane_marker_cycle(lane, k - 1);
      if (longest ? gap > result : gap < result) result = gap;
    end
    return result;
  endfunction

  function automatic int earlier_lane(int port);
    return (skew[2 * port] <= skew[2 * port + 1]) ? 2 * port : 2 * port + 1;
  endfunction

  // Phase of a core edge on a port, -1 past the phases swept
  function automatic int case_phase(int port, longint at_edge);
    longint index;
    longint offset;
    int     lane;
    int     latest;
    index = at_edge + longint'(play_index) - core_edge;
    lane  = earlier_lane(port);
    if (every_cycle_valid) return int'(((index - longint'(lane_marker_cycle(lane, 0))) % PHASES + PHASES) % PHASES);
    latest = lane_markers_before(lane, int'(index) + 1) - 1;
    if (latest < 0) return -1;
    offset = index - longint'(lane_marker_cycle(lane, latest));
    return (offset < longint'(phase_count)) ? int'(offset) : -1;
  endfunction

  function automatic int phase_done(int bonded, int port, longint at_edge);
    int phase;
    phase = case_phase(port, at_edge);
    return (phase < 0 || !phase_ports[port]) ? 1 : phase_seen[bonded][port][phase];
  endfunction

  function automatic int direction_missing(int bonded);
    int missing;
    missing = 0;
    for (int port = 0; port < 2; port++)
      if (phase_ports[port])
        for (int phase = 0; phase < phase_count; phase++) if (!phase_seen[bonded][port][phase]) missing++;
    return missing;
  endfunction

  function automatic int phases_missing();
    return direction_missing(0) + direction_missing(1);
  endfunction

  // Until an APB edge from which a CONTROL write ends on a phase of either
  // port not yet covered, if any is left in that direction. With a valid
  // pattern a given phase falls on the APB edges about once in ten codeword
  // periods, so the wait is longer.
  task automatic wait_for_phase(int bonded);
    int     write_cycles;
    longint limit;
    if (direction_missing(bonded) == 0) return;
    write_cycles = 3 * int'(APB_PERIOD_NS / period_ns);
    limit        = core_edge + (every_cycle_valid ? 20 * PHASES : 100 * phase_count);
    do @(posedge apb_clk);
    while (phase_done(bonded, 0, core_edge + write_cycles) && phase_done(bonded, 1, core_edge + write_cycles) &&
           core_edge < limit);
  endtask

  task automatic run_bond_phases();
    logic [31:0] count_before [2];
    logic [31:0] count_after [2];
    logic [31:0] skew_bits;
    int          bonded;
    int          trial;
    int          drops [2][2];
    int          clean [4];
    int          longest_gap;
    int          beyond;
    longint      longest_first_out;
    phase_count = PHASES;
    longest_gap = 0;
    for (int lane = 0; lane < 4; lane++) begin
      clean[lane] = lane_clean(lane);
      if (marker_gap(lane, 1) > longest_gap) longest_gap = marker_gap(lane, 1);
    end
    for (int port = 0; port < 2; port++)
      phase_ports[port] = (every_cycle_valid || port_skew[port] <= LARGEST_SKEW ||
                           port_skew[port ^ 1] > LARGEST_SKEW) ? 1 : 0;
    if (!every_cycle_valid)
      for (int port = 0; port < 2; port++)
        if (phase_ports[port] && marker_gap(earlier_lane(port), 0) < phase_count)
          phase_count = marker_gap(earlier_lane(port), 0);
    first_out_bound = 3 * longest_gap + EAST_BOUND + LARGEST_SKEW;
    beyond = (port_skew[0] > LARGEST_SKEW || port_skew[1] > LARGEST_SKEW) ? 1 : 0;
    for (int bond = 0; bond < 2; bond++)
      for (int port = 0; port < 2; port++)
        for (int phase = 0; phase < PHASES; phase++) phase_seen[bond][port][phase] = 0;
    relock_at_quiet(3, 0, "both ports unbonded for the phase sweep");
    check_status_locked("both ports unbonded for the phase sweep");
    for (int port = 0; port < 2; port++) read_deskew(port, count_before[port]);
    $display("phase sweep from case cycle %0d over %0d phases, first codeword bound %0d cycles", play_index, phase_count,
             first_out_bound);
    drops = '{'{0, 0}, '{0, 0}};
    longest_first_out = 0;
    trial = 0;
    while (phases_missing() != 0 && play_index + 4000 < cycles) begin
      bonded = (trial % 2 == 0) ? 1 : 0;
      wait_for_phase(bonded);
      relock_at_quiet(3, bonded ? 3 : 0, $sformatf("phase trial %0d", trial));
      for (int port = 0; port < 2; port++)
        if (case_phase(port, relock_write_edge) >= 0) phase_seen[bonded][port][case_phase(port, relock_write_edge)] = 1;

      // A lane without errors locks on its first candidate after the
      // release, and at most one codeword is dropped in pairing
      for (int lane = 0; lane < 4; lane++) begin
        if (!clean[lane] || drops_allowed[lane]) continue;
        if (first_out_edge[lane] < 0 || first_out_edge[lane] - relock_done_edge > longint'(first_out_bound))
          fail($sformatf("phase trial %0d: lane %0d first codeword %0d cycles after the relock, bound %0d", trial, lane,
                         first_out_edge[lane] - relock_done_edge, first_out_bound));
        if (first_out_edge[lane] - relock_done_edge > longest_first_out) longest_first_out = first_out_edge[lane] - relock_done_edge;
      end

      // Past the largest skew the first two drops set the skew status
      skew_bits = '0;
      for (int port = 0; port < 2; port++) if (bonded && port_skew[port] > LARGEST_SKEW) skew_bits |= 32'(1 << (2 + port));
      if (skew_bits != 0) wait_status(32'hC, skew_bits, 8 * longest_gap, $sformatf("phase trial %0d, skew status", trial));
      check_status_locked($sformatf("phase trial %0d", trial));
      for (int port = 0; port < 2; port++) begin
        read_deskew(port, count_after[port]);
        if (port_skew[port] > LARGEST_SKEW) continue;
        if (int'(count_after[port] - count_before[port]) > ((port_skew[port] == 0) ? 0 : 1))
          fail($sformatf("phase trial %0d: port %0d skew %0d counted %0d deskew errors in one relock", trial, port,
                         port_skew[port], count_after[port] - count_before[port]));
        if (count_after[port] != count_before[port]) drops[port][bonded]++;
      end

      // Drops in steady traffic when a port cannot pair, after one relock
      // in four of each direction
      count_before = count_after;
      if (beyond && trial % 8 < 2) begin
        if (bonded) begin
          check_deskew_steady(200, $sformatf("phase trial %0d", trial));
          for (int port = 0; port < 2; port++) read_deskew(port, count_before[port]);
        end else begin
          wait_cycles(200);
          for (int port = 0; port < 2; port++) begin
            read_deskew(port, count_before[port]);
            if (count_before[port] != count_after[port])
              fail($sformatf("phase trial %0d: port %0d unbonded counted %0d deskew errors", trial, port,
                             count_before[port] - count_after[port]));
          end
        end
      end
      trial++;
    end
    if (phases_missing() != 0)
      fail($sformatf("phase sweep: %0d port, direction and phase triples not reached in %0d relocks", phases_missing(), trial));
    else
      $display("phase sweep: %0d relocks up to case cycle %0d, every phase of ports %b in both directions", trial, play_index,
               {phase_ports[1][0], phase_ports[0][0]});
    for (int port = 0; port < 2; port++)
      if (port_skew[port] <= LARGEST_SKEW)
        $display("phase sweep: port %0d skew %0d dropped one codeword in %0d relocks to unbonded and %0d to bonded", port,
                 port_skew[port], drops[port][0], drops[port][1]);
    $display("phase sweep: first codeword at most %0d cycles after RELOCK read 0", longest_first_out);
  endtask

  task automatic run_relock();
    run_relock_events();
    run_bond_phases();
  endtask

  // Relock phase sweep of a case from its first lock
  task automatic run_phase_sweep();
    start_case();
    wait_deliveries(pairing_lanes(), 3, "first lock");
    wait_locked("first lock");
    run_bond_phases();
  endtask

  task automatic run_workload();
    start_case();
    wait_deliveries(pairing_lanes(), 3, "first lock");
  endtask

  // ==========================================================================
  // Test processes
  // ==========================================================================
  // Each test runs in a process of its own, which the main sequence starts
  // and awaits. Called from one process, every test was inlined into one C++
  // function, whose build took most of the bench's build time.
  typedef enum int {
    TEST_LATENCY,
    TEST_BOND,
    TEST_TOGGLE,
    TEST_RESETS,
    TEST_PHASES,
    TEST_APB,
    TEST_SWEEP,
    TEST_RELOCK,
    TEST_BOND_PHASES,
    TEST_HUNTS,
    TEST_RELOCK_RESETS,
    TEST_LOCK_LOST,
    TEST_APB_RESET,
    TEST_WORKLOAD
  } test_t;

  test_t test_selected;
  bit    test_running = 1'b0;

  initial forever begin wait (test_running && test_selected == TEST_LATENCY);       run_latency();       test_running = 1'b0; end
  initial forever begin wait (test_running && test_selected == TEST_BOND);          run_bond();          test_running = 1'b0; end
  initial forever begin wait (test_running && test_selected == TEST_TOGGLE);        run_toggle();        test_running = 1'b0; end
  initial forever begin wait (test_running && test_selected == TEST_RESETS);        run_resets();        test_running = 1'b0; end
  initial forever begin wait (test_running && test_selected == TEST_PHASES);        run_reset_phases();  test_running = 1'b0; end
  initial forever begin wait (test_running && test_selected == TEST_APB);           run_apb();           test_running = 1'b0; end
  initial forever begin wait (test_running && test_selected == TEST_SWEEP);         run_sweep();         test_running = 1'b0; end
  initial forever begin wait (test_running && test_selected == TEST_RELOCK);        run_relock();        test_running = 1'b0; end
  initial forever begin wait (test_running && test_selected == TEST_BOND_PHASES);   run_phase_sweep();   test_running = 1'b0; end
  initial forever begin wait (test_running && test_selected == TEST_HUNTS);         run_hunts();         test_running = 1'b0; end
  initial forever begin wait (test_running && test_selected == TEST_RELOCK_RESETS); run_relock_resets(); test_running = 1'b0; end
  initial forever begin wait (test_running && test_selected == TEST_LOCK_LOST);     run_lock_lost();     test_running = 1'b0; end
  initial forever begin wait (test_running && test_selected == TEST_APB_RESET);     run_apb_reset();     test_running = 1'b0; end
  initial forever begin wait (test_running && test_selected == TEST_WORKLOAD);      run_workload();      test_running = 1'b0; end

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    int  worst [2];
    int  seen [2];
    real rate;
    real lowest;
    longint lost;

    errors          = 0;
    core_edge       = 0;
    core_reset_edge = 0;
    playing         = 0;
    play_index      = 0;
    bond_effective  = 0;
    control_bond    = 0;
    checking        = '0;
    relock_window   = '0;
    drops_allowed   = '{0, 0, 0, 0};
    delivered_previous = '{0, 0, 0, 0};
    lane_silent     = '0;
    lane_drop       = '0;
    bond_pending    = '{-1, -1};
    pending_edge    = '{0, 0};
    relock_busy_seen = 0;
    watch_count     = '{-1, -1, -1, -1};
    core_rst_n      = 1'b0;
    apb_rst_n       = 1'b0;
    phy_data        = '0;
    phy_valid       = '0;
    in_present      = 1'b0;
    in_index        = -1;
    apb_psel        = 1'b0;
    apb_penable     = 1'b0;
    apb_pwrite      = 1'b0;
    apb_paddr       = '0;
    apb_pwdata      = '0;
    apb_pstrb       = '0;
    apb_pprot       = '0;
    scan_en         = 1'b0;
    scan_mode       = 1'b0;
    scan_in         = '0;
    apb_reset_edges = 0;
    for (int lane = 0; lane < 4; lane++) begin
      east_cleared[lane] = 1;
      east_data_previous[lane] = '0;
      east_type_previous[lane] = '0;
      east_words[lane]  = 0;
      first_valid[lane] = -1;
      last_valid[lane]  = -1;
      valid_words[lane] = 0;
    end

    if (!$value$plusargs("case=%s", case_list)) begin
      $display("BENCH FAIL: no +case given");
      $finish;
    end
    if (!$value$plusargs("test=%s", test_list)) test_list = "workload";
    split_list(case_list, case_names);
    split_list(test_list, test_names);

    // Cases of one run in turn, each from a reset, each test with its case
    // and the last test with any further cases
    for (int number = 0; number < case_names.size(); number++) begin
      case_name = case_names[number];
      test_name = test_names[(number < test_names.size()) ? number : test_names.size() - 1];
      if (number > 0) next_case();
      lane_load(0, case_name);
      lanes_used = lane_loaded(0) ? int'(u_check0.meta[3]) : 0;
      for (int lane = 1; lane < lanes_used; lane++) lane_load(lane, case_name);
      if (lanes_used != 4) fail($sformatf("case %s drives %0d lanes, the top needs 4", case_name, lanes_used));
      for (int lane = 0; lane < lanes_used; lane++) if (!lane_loaded(lane)) lanes_used = 0;

      if (lanes_used == 4) begin
        cycles       = u_check0.cycles;
        bonding_case = int'(u_check0.meta[4]) & 3;
        for (int lane = 0; lane < 4; lane++) skew[lane] = int'(u_check0.meta[5 + lane]);
        for (int port = 0; port < 2; port++)
          port_skew[port] = (skew[2 * port + 1] > skew[2 * port]) ? skew[2 * port + 1] - skew[2 * port]
                                                                  : skew[2 * port] - skew[2 * port + 1];
        every_cycle_valid = (u_check0.meta[14] == 0) ? 1 : 0;
        for (int lane = 0; lane < 4; lane++) begin
          case_delivered[lane] = delivered_count[lane];
          case_unlisted[lane]  = lane_unlisted(lane);
        end
        $display("case %s, test %s", case_name, test_name);

        case (test_name)
          "latency":        test_selected = TEST_LATENCY;
          "bond":           test_selected = TEST_BOND;
          "toggle":         test_selected = TEST_TOGGLE;
          "resets":         test_selected = TEST_RESETS;
          "phases":         test_selected = TEST_PHASES;
          "apb":            test_selected = TEST_APB;
          "sweep":          test_selected = TEST_SWEEP;
          "relock":         test_selected = TEST_RELOCK;
          "bond_phases":    test_selected = TEST_BOND_PHASES;
          "hunts":          test_selected = TEST_HUNTS;
          "relock_resets":  test_selected = TEST_RELOCK_RESETS;
          "lock_lost":      test_selected = TEST_LOCK_LOST;
          "apb_reset":      test_selected = TEST_APB_RESET;
          "errors":         test_selected = TEST_WORKLOAD;
          default:          test_selected = TEST_WORKLOAD;
        endcase
        test_running = 1'b1;
        wait (!test_running);

        // Rest of the case, then an idle link. The pairing monitor fails
        // any codeword that leaves a port past the largest skew.
        while (play_index < cycles) @(posedge core_clk);
        playing = 0;
        wait_cycles(DRAIN_CYCLES);
        check_status_locked("end of case");
        check_counts_final();
        for (int lane = 0; lane < 4; lane++) begin
          if (!drops_allowed[lane] && delivered_count[lane] == case_delivered[lane])
            fail($sformatf("lane %0d delivered nothing", lane));
        end

        // Figures
        worst  = '{0, 0};
        seen   = '{0, 0};
        lowest = 1.0e9;
        lost   = 0;
        for (int lane = 0; lane < 4; lane++) begin
          if (!bond_effective[lane / 2]) begin
            seen[lane_mode(lane)] = 1;
            if (lane_latency(lane) > worst[lane_mode(lane)]) worst[lane_mode(lane)] = lane_latency(lane);
          end
          rate = (last_valid[lane] > first_valid[lane])
               ? real'(valid_words[lane]) * 32.0 / (real'(last_valid[lane] - first_valid[lane] + 1) * period_ns) : 0.0;
          if (rate < lowest) lowest = rate;
          lost += lane_lost(lane);
          $display("lane %0d: %0d codewords out, worst latency %0d cycles, input %0.3f Gb/s, %0d words lost",
                   lane, delivered_count[lane] - case_delivered[lane], lane_latency(lane), rate, lane_lost(lane));
        end
        if ($test$plusargs("figures")) begin
          if (seen[0]) $display("FIGURE east_latency_tbt3_cycles %0d", worst[0]);
          if (seen[1]) $display("FIGURE east_latency_usb4_cycles %0d", worst[1]);
        end
        if (test_name == "workload") begin
          $display("FIGURE sustained_gbps %0.3f", lowest);
          $display("FIGURE lost_words %0d", lost);
          if (lost != 0) fail($sformatf("%0d words lost", lost));
        end
      end
    end

    if (relock_reset_selected && relock_reset_offset <= RELOCK_RESET_LAST)
      fail($sformatf("relock_resets: the cases ended at offset %0d of %0d", relock_reset_offset, RELOCK_RESET_LAST));

    if (errors == 0 && lanes_used == 4 && lane_errors(0) + lane_errors(1) + lane_errors(2) + lane_errors(3) == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d bench errors, %0d stream errors", errors,
               lane_errors(0) + lane_errors(1) + lane_errors(2) + lane_errors(3));
      $error("top bench failed");
    end
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    longint limit_cycles;
    if (!$value$plusargs("watchdog=%d", limit_cycles)) limit_cycles = 400000;
    repeat (limit_cycles) @(posedge core_clk);
    $display("BENCH FAIL: watchdog after %0d cycles", limit_cycles);
    $finish;
  end

endmodule
