--- a/tb/pcs_top_tb.sv
+++ b/tb/pcs_top_tb.sv
@@ -32,7 +32,9 @@
   localparam logic [11:0] ADDR_CORRECTED     = 12'h010;
   localparam logic [11:0] ADDR_UNCORRECTABLE = 12'h020;
   localparam logic [11:0] ADDR_DESKEW        = 12'h030;
-  localparam logic [31:0] ID_VALUE      = 32'h5043_5301;
+  localparam logic [11:0] ADDR_LOCK_LOST     = 12'h00C;
+  localparam logic [31:0] ID_VALUE      = 32'h5043_5302;
+  localparam logic [31:0] LOCK_LOST_RESET = 32'h0000_0FF0;
 
   // ==========================================================================
   // Clocks and pins
@@ -549,6 +551,63 @@
   endtask
 
   // ==========================================================================
+  // LOCK_LOST
+  // ==========================================================================
+  // Access with the core running: 1 to 10 wait states, no error, reserved
+  // bits 0 on a read and PRDATA 0 on a write
+  function automatic string access_kind(logic write);
+    if (write) return "write";
+    return "read";
+  endfunction
+
+  task automatic lock_lost_access(input logic write, input logic [31:0] data, input logic [3:0] strobe,
+                                  output logic [31:0] value, input string what);
+    logic error;
+    int   waits;
+    int   ended;
+    apb_access(write, ADDR_LOCK_LOST, data, strobe, value, error, waits, ended);
+    if (!ended) fail($sformatf("%s: LOCK_LOST %s did not end", what, access_kind(write)));
+    else if (error || waits == 0 || waits > 10 || (value & ~(write ? 32'h0 : LOCK_LOST_RESET)) != 0)
+      fail($sformatf("%s: LOCK_LOST %s gave PRDATA %08h, PSLVERR %0d, %0d wait states", what, access_kind(write),
+                     value, error, waits));
+  endtask
+
+  task automatic read_lock_lost(output logic [31:0] value, input string what);
+    lock_lost_access(1'b0, $urandom, 4'b0000, value, what);
+  endtask
+
+  task automatic write_lock_lost(input logic [31:0] data, input logic [3:0] strobe, input string what);
+    logic [31:0] unused;
+    lock_lost_access(1'b1, data, strobe, unused, what);
+  endtask
+
+  task automatic expect_lock_lost(input logic [31:0] expected, input string what);
+    logic [31:0] value;
+    read_lock_lost(value, what);
+    if (value != expected) fail($sformatf("%s: LOCK_LOST reads %08h, expected %08h", what, value, expected));
+  endtask
+
+  // Every bit cleared, and none set again before the read
+  task automatic clear_lock_lost(input string what);
+    write_lock_lost(32'hFFFF_FFFF, 4'b1111, what);
+    expect_lock_lost(32'h0, what);
+  endtask
+
+  // Read and write while the APB side sees the core in reset
+  task automatic check_lock_lost_in_reset(input string what);
+    logic [31:0] value;
+    logic        error;
+    int          waits;
+    int          ended;
+    for (int write = 0; write < 2; write++) begin
+      apb_access(1'(write), ADDR_LOCK_LOST, 32'hFFFF_FFFF, 4'b1111, value, error, waits, ended);
+      if (!ended || !error || value != 0 || waits != 0)
+        fail($sformatf("%s: LOCK_LOST %s gave PRDATA %08h, PSLVERR %0d, %0d wait states", what,
+                       access_kind(1'(write)), value, error, waits));
+    end
+  endtask
+
+  // ==========================================================================
   // Resets, relock and bonding
   // ==========================================================================
   int     control_bond;
@@ -982,6 +1041,7 @@
         fail($sformatf("%s: count %03h after power-up resets: %08h, PSLVERR %0d, %0d wait states", order,
                        ADDR_CORRECTED + 12'(4 * index), value, error, waits));
     end
+    expect_lock_lost(LOCK_LOST_RESET, {order, ": after power-up resets"});
 
     // The requested bonding takes effect at once on the idle ports
     control_bond = bonding_case;
@@ -1082,10 +1142,18 @@
     apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'b1111, error, waits);
     if (error || waits != 0) fail($sformatf("write of STATUS: PSLVERR %0d, %0d wait states", error, waits));
     expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
+
+    // LOCK_LOST, with the byte address bits ignored
+    for (int offset = 0; offset < 4; offset++) begin
+      apb_read(ADDR_LOCK_LOST + 12'(offset), value, error, waits);
+      if (error || waits == 0 || waits > 10 || (value & ~LOCK_LOST_RESET) != 0)
+        fail($sformatf("LOCK_LOST at %03h: %08h, PSLVERR %0d, %0d wait states", ADDR_LOCK_LOST + 12'(offset), value,
+                       error, waits));
+    end
     expect_register(ADDR_STATUS, 32'h3, 32'(bond_effective), "STATUS after a write");
 
     // Unmapped addresses: PSLVERR, read data 0, no wait state, writes ignored
-    unmapped = '{12'h00C, 12'h038, 12'h03C, 12'h040, 12'h404, 12'hFFC};
+    unmapped = '{12'h044, 12'h038, 12'h03C, 12'h040, 12'h404, 12'hFFC};
     for (int i = 0; i < 6; i++) begin
       apb_read(unmapped[i], value, error, waits);
       if (!error || value != 0 || waits != 0)
@@ -1115,6 +1183,7 @@
     apb_read(ADDR_DESKEW, value, error, waits);
     if (!error || value != 0 || waits != 0)
       fail($sformatf("deskew count read in core reset: %08h, PSLVERR %0d, %0d wait states", value, error, waits));
+    check_lock_lost_in_reset("core reset");
     expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS in core reset");
 
     // RELOCK is ignored in core reset, BOND is written
@@ -1383,6 +1452,7 @@
       check_count(lane, 1);
       check_count(lane, 2);
     end
+    expect_lock_lost(LOCK_LOST_RESET, what);
   endtask
 
   // Relock of the unbonded port 1 to bonded after a pause of every PHY long
@@ -1473,6 +1543,7 @@
     write_register(ADDR_CONTROL, 32'h0);
     control_bond = 0;
     expect_register(ADDR_STATUS, 32'h3, 32'(bond_effective), "BOND0 cleared under codeword lock");
+    clear_lock_lost("before core reset alone");
     $display("resets: core reset alone at edge %0d", core_edge);
     core_reset_pulse(RESET_NS);
     released    = $realtime;
@@ -1490,11 +1561,13 @@
     control_bond = bonding_case;
     wait_cycles(100);
     expect_register(ADDR_STATUS, 32'h3, 32'(bond_effective), "BOND0 set under codeword lock");
+    clear_lock_lost("before the second core reset");
     core_reset_pulse(RESET_NS);
     repeat (6) @(posedge apb_clk);
     apb_read(ADDR_CORRECTED + 12'h8, value, error, waits);
     if (error || value != 0 || waits == 0)
       fail($sformatf("count read 6 APB cycles after core reset: %08h, PSLVERR %0d, %0d wait states", value, error, waits));
+    expect_lock_lost(LOCK_LOST_RESET, "6 APB cycles after the second core reset");
     wait_deliveries(pairing_lanes(), 3, "after second core reset");
     check_status_locked("after second core reset");
 
@@ -1518,6 +1591,7 @@
 
     // Both together, released at once, APB first and core first
     for (int order = 0; order < 3; order++) begin
+      clear_lock_lost($sformatf("before both resets, order %0d", order));
       control_bond = 0;
       $display("resets: both resets, order %0d, at edge %0d", order, core_edge);
       fork
@@ -2028,6 +2102,330 @@
     $display("relock_resets: up to offset %0d at case cycle %0d", relock_reset_offset - 1, play_index);
   endtask
 
+  // ==========================================================================
+  // LOCK_LOST
+  // ==========================================================================
+  // top_lock_lost carries one USB4 stream on four unbonded lanes, each
+  // LOCK_LOST_STAGGER cycles after the one before. Each lane has a run of
+  // four uncorrectable codewords of its own, and the runs shared by all
+  // lanes serve the access sweeps.
+  localparam int LOCK_LOST_STAGGER = 12;
+  localparam int LOCK_LOST_OFFSETS = 4 * LOCK_LOST_STAGGER;
+  localparam int LOSS_MARGIN       = 60;
+
+  // The sweeps pause lane 0 SWEEP_LEAD words before the end of a shared
+  // run, and start the access SWEEP_EDGES APB edges after the pause. These
+  // place the meeting cycle near the middle of the window.
+  localparam int SWEEP_LEAD  = 20;
+  localparam int SWEEP_EDGES = 3;
+
+  int lost_runs [4][$];
+
+  function automatic int lane_status(int lane, int k);
+    case (lane)
+      0: return u_check0.codeword_status(k);
+      1: return u_check1.codeword_status(k);
+      2: return u_check2.codeword_status(k);
+      default: return u_check3.codeword_status(k);
+    endcase
+  endfunction
+
+  // First codeword of each run of four uncorrectable codewords
+  task automatic find_lost_runs();
+    int run;
+    for (int lane = 0; lane < 4; lane++) begin
+      lost_runs[lane].delete();
+      run = 0;
+      for (int k = 0; k < u_check0.codewords; k++) begin
+        run = (lane_status(lane, k) == 2) ? run + 1 : 0;
+        if (run == 4) lost_runs[lane].push_back(k - 3);
+      end
+    end
+  endtask
+
+  function automatic int lane_has_run(int lane, int first);
+    foreach (lost_runs[lane][i]) if (lost_runs[lane][i] == first) return 1;
+    return 0;
+  endfunction
+
+  // At a falling edge, with the word of a case cycle not yet played
+  task automatic play_until(int index, string what);
+    if (play_index > index) fail($sformatf("%s: the case is %0d cycles past the pause", what, play_index - index));
+    while (play_index < index && play_index < cycles) @(negedge core_clk);
+  endtask
+
+  task automatic check_lock_lost_window(input int read_bit [LOCK_LOST_OFFSETS],
+                                        input int clear_bit [LOCK_LOST_OFFSETS]);
+    int read_edge;
+    int clear_edge;
+    read_edge  = -1;
+    clear_edge = -1;
+    for (int offset = 1; offset < LOCK_LOST_OFFSETS; offset++) begin
+      if (read_bit[offset] > read_bit[offset - 1])
+        fail($sformatf("read sweep: bit read as 0 at offset %0d and as 1 at offset %0d", offset - 1, offset));
+      if (clear_bit[offset] < clear_bit[offset - 1])
+        fail($sformatf("clear sweep: bit kept at offset %0d and cleared at offset %0d", offset - 1, offset));
+      if (read_bit[offset] != read_bit[offset - 1]) read_edge = offset;
+      if (clear_bit[offset] != clear_bit[offset - 1]) clear_edge = offset;
+    end
+    if (!read_bit[0] || read_bit[LOCK_LOST_OFFSETS - 1] || clear_bit[0] || !clear_bit[LOCK_LOST_OFFSETS - 1])
+      fail("LOCK_LOST sweeps: the window does not reach across the meeting cycle");
+
+    // The copy and the clear are taken in the same core cycle of the
+    // handshake. A loss in that cycle is read as 0 and survives the clear,
+    // so at every offset the read and the bit after a clear differ.
+    for (int offset = 0; offset < LOCK_LOST_OFFSETS; offset++) begin
+      if (read_bit[offset] == clear_bit[offset])
+        fail($sformatf("LOCK_LOST sweeps, offset %0d: read returned %0d and the bit after a clear is %0d", offset,
+                       read_bit[offset], clear_bit[offset]));
+    end
+    $display("lock_lost: loss seen by the read up to offset %0d, cleared up to offset %0d, of %0d", read_edge - 1,
+             clear_edge - 1, LOCK_LOST_OFFSETS);
+  endtask
+
+  task automatic run_lock_lost();
+    logic [31:0] value;
+    logic [31:0] read_value;
+    logic [31:0] later_value;
+    logic [31:0] expected;
+    logic [31:0] pattern;
+    logic [31:0] written;
+    logic        error;
+    int          waits;
+    int          ended;
+    int          alone [4];
+    int          shared [$];
+    int          run;
+    int          offset;
+    int          read_bit [LOCK_LOST_OFFSETS];
+    int          clear_bit [LOCK_LOST_OFFSETS];
+    longint      limit;
+    int          cut;
+    realtime     released;
+    string       what;
+    string       sweep_names [2];
+
+    sweep_names = '{"read", "clear"};
+    start_case();
+    for (int lane = 0; lane < 4; lane++) lane_close_on_relock(lane);
+    wait_deliveries(4'b1111, 3, "first lock");
+    wait_locked("first lock");
+
+    // Runs of one lane alone, and runs of every lane
+    find_lost_runs();
+    shared.delete();
+    foreach (lost_runs[0][i])
+      if (lane_has_run(1, lost_runs[0][i]) && lane_has_run(2, lost_runs[0][i]) && lane_has_run(3, lost_runs[0][i]))
+        shared.push_back(lost_runs[0][i]);
+    for (int lane = 0; lane < 4; lane++) begin
+      alone[lane] = -1;
+      foreach (lost_runs[lane][i])
+        if (alone[lane] < 0 && !lane_has_run((lane + 1) % 4, lost_runs[lane][i])) alone[lane] = lost_runs[lane][i];
+      if (alone[lane] < 0) fail($sformatf("lock_lost: case %s has no run on lane %0d alone", case_name, lane));
+    end
+    if (shared.size() < 2 * LOCK_LOST_STAGGER) fail($sformatf("lock_lost: case %s has %0d shared runs", case_name, shared.size()));
+    if (errors != 0) return;
+
+    // Set by the core reset, and nothing set by gaining lock
+    expect_lock_lost(LOCK_LOST_RESET, "first lock after reset");
+    clear_lock_lost("first lock");
+    relock_window = 4'b1111;
+
+    // Codeword lock alone, lane by lane
+    $display("lock_lost: codeword lock losses from edge %0d", core_edge);
+    for (int lane = 0; lane < 4; lane++) begin
+      what = $sformatf("lane %0d codeword lock lost", lane);
+      play_until(lane_marker_cycle(lane, alone[lane] + 3) + LOSS_MARGIN, what);
+      wait_lanes_locked(4'b1111, what);
+      expect_lock_lost(32'(1) << (8 + lane), what);
+      write_lock_lost(32'(1) << (8 + lane), 4'b0010, what);
+      expect_lock_lost(32'h0, what);
+    end
+
+    // Block lock and codeword lock, lane by lane: one word dropped moves
+    // the block grid
+    $display("lock_lost: block lock losses from edge %0d", core_edge);
+    for (int lane = 0; lane < 4; lane++) begin
+      what = $sformatf("lane %0d block lock lost", lane);
+      @(negedge core_clk);
+      lane_drop[lane] = 1'b1;
+      lane_link_restart(lane);
+      wait_status(32'(1) << (4 + lane), 32'h0, 64 * 132 / 32 + 200, what);
+      wait_lanes_locked(4'b1111, what);
+      expect_lock_lost((32'(1) << (4 + lane)) | (32'(1) << (8 + lane)), what);
+      write_lock_lost(32'(1) << (4 + lane), 4'b0001, what);
+      expect_lock_lost(32'(1) << (8 + lane), what);
+      write_lock_lost(32'(1) << (8 + lane), 4'b0010, what);
+      expect_lock_lost(32'h0, what);
+    end
+
+    // Codeword lock of both lanes of a port through a relock
+    $display("lock_lost: relocks from edge %0d", core_edge);
+    for (int port = 0; port < 2; port++) begin
+      what = $sformatf("relock of port %0d", port);
+      relock_at_quiet(1 << port, 0, what);
+      wait_lanes_locked(4'b1111, what);
+      expect_lock_lost(32'h300 << (2 * port), what);
+      clear_lock_lost(what);
+    end
+
+    // Read, then clear, swept across the losses of the shared runs. Lane L
+    // at step k loses lock at offset LOCK_LOST_STAGGER * L + k of the
+    // window. Each lane's relock window opens once it has delivered the
+    // run's last codeword, so that the pause is not taken for a relock gap.
+    $display("lock_lost: access sweeps from edge %0d", core_edge);
+    for (int sweep = 0; sweep < 2; sweep++) begin
+      for (int step = 0; step < LOCK_LOST_STAGGER; step++) begin
+        run  = shared[sweep * LOCK_LOST_STAGGER + step];
+        what = $sformatf("%s sweep, step %0d", sweep_names[sweep], step);
+        play_until(lane_marker_cycle(0, run + 3) - SWEEP_LEAD, what);
+        playing       = 0;
+        relock_window = '0;
+        @(posedge apb_clk);
+        fork
+          begin
+            repeat (SWEEP_EDGES) @(posedge apb_clk);
+            if (sweep == 0) read_lock_lost(read_value, what);
+            else write_lock_lost(32'h0000_0F00, 4'b0010, what);
+          end
+          begin
+            #(real'(step) + 0.7);
+            playing = 1;
+          end
+        join
+
+        limit = core_edge + 400;
+        do begin
+          @(negedge core_clk);
+          for (int lane = 0; lane < 4; lane++) if (last_delivered[lane] >= run + 3) relock_window[lane] = 1'b1;
+        end while (relock_window != 4'b1111 && core_edge < limit);
+        if (relock_window != 4'b1111) fail($sformatf("%s: the run's last codeword did not leave every lane", what));
+        relock_window = 4'b1111;
+        wait_cycles(LOSS_MARGIN);
+        read_lock_lost(later_value, what);
+
+        if (sweep == 0 && (read_value[7:4] != 0 || later_value != 32'h0000_0F00))
+          fail($sformatf("%s: LOCK_LOST reads %08h, then %08h after the loss, expected codeword lock bits alone", what,
+                         read_value, later_value));
+        if (sweep == 1 && later_value[7:4] != 0)
+          fail($sformatf("%s: LOCK_LOST reads %08h after the loss, expected codeword lock bits alone", what, later_value));
+        for (int lane = 0; lane < 4; lane++) begin
+          offset = LOCK_LOST_STAGGER * lane + step;
+          if (sweep == 0) read_bit[offset] = int'(read_value[8 + lane]);
+          else clear_bit[offset] = int'(later_value[8 + lane]);
+        end
+        if ($test$plusargs("lock_lost_trace"))
+          $display("%s: access ends at edge %0d, LOCK_LOST %08h then %08h", what, access_end_edge, read_value, later_value);
+        wait_lanes_locked(4'b1111, what);
+        clear_lock_lost(what);
+      end
+    end
+    check_lock_lost_window(read_bit, clear_bit);
+
+    // Every bit from a core reset, with the PHYs paused, then each bit
+    // cleared alone by its own byte lane
+    $display("lock_lost: clears bit by bit from edge %0d", core_edge);
+    @(negedge core_clk);
+    playing = 0;
+    core_reset_assert();
+    #(RESET_NS);
+    check_lock_lost_in_reset("LOCK_LOST access in core reset");
+    core_reset_release();
+    released = $realtime;
+    wait_core_seen(released);
+    expected = LOCK_LOST_RESET;
+    expect_lock_lost(expected, "core reset with the PHYs paused");
+    for (int bit_index = 4; bit_index < 12; bit_index++) begin
+      what = $sformatf("clear of bit %0d", bit_index);
+      write_lock_lost(32'(1) << bit_index, 4'b1111 & ~(4'b0001 << (bit_index / 8)), what);
+      write_lock_lost(~expected & LOCK_LOST_RESET, 4'b1111, what);
+      expect_lock_lost(expected, {what, ", other byte lanes and zeros"});
+      write_lock_lost((32'(1) << bit_index) | 32'hFFFF_F00F, 4'b0001 << (bit_index / 8), what);
+      expected &= ~(32'(1) << bit_index);
+      expect_lock_lost(expected, what);
+    end
+
+    // Core reset in each core cycle of a clear, and of a read every fifth
+    // cycle. Bits cleared before the access come back with the reset.
+    $display("lock_lost: core reset sweep from edge %0d", core_edge);
+    cut = 0;
+    for (int trial = 0; trial < 72; trial++) begin
+      int phase;
+      int write;
+      phase = (trial < 60) ? trial : 5 * (trial - 60);
+      write = (trial < 60) ? 1 : 0;
+      what  = $sformatf("core reset %0d ns into a LOCK_LOST %s", phase, access_kind(1'(write)));
+      write_lock_lost(32'h0000_0A50, 4'b0011, what);
+      @(posedge apb_clk);
+      fork
+        begin
+          apb_access(1'(write), ADDR_LOCK_LOST, 32'h0000_0500, 4'b0011, value, error, waits, ended);
+          if (!ended || value != 0 && (error || write) || !error && (waits == 0 || waits > 10) ||
+              !error && !write && value != 32'h0000_05A0)
+            fail($sformatf("%s: PRDATA %08h, PSLVERR %0d, %0d wait states", what, value, error, waits));
+          if (error) cut++;
+        end
+        begin
+          #(real'(phase));
+          core_reset_pulse(RESET_NS);
+          released = $realtime;
+        end
+      join
+      wait_core_seen(released);
+      expect_lock_lost(LOCK_LOST_RESET, what);
+    end
+    $display("lock_lost: %0d of 72 accesses cut by the core reset", cut);
+
+    // APB reset in each core cycle of a clear. The bits written may or may
+    // not be cleared, and no other bit changes.
+    $display("lock_lost: APB reset sweep from edge %0d", core_edge);
+    pattern = 32'h0000_05A0;
+    written = 32'h0000_0330;
+    value   = 32'h0;
+    cut     = 0;
+    for (int phase = 0; phase < 60; phase++) begin
+      what = $sformatf("APB reset %0d ns into a LOCK_LOST clear", phase);
+      if ((value & written & pattern) != (written & pattern) || phase == 0) begin
+        core_reset_pulse(RESET_NS);
+        wait_core_seen($realtime);
+        write_lock_lost(LOCK_LOST_RESET & ~pattern, 4'b0011, what);
+        expect_lock_lost(pattern, what);
+      end
+      @(posedge apb_clk);
+      fork
+        begin
+          apb_access(1'b1, ADDR_LOCK_LOST, written, 4'b0011, value, error, waits, ended);
+          if (ended && (error || value != 0))
+            fail($sformatf("%s: PRDATA %08h, PSLVERR %0d", what, value, error));
+        end
+        begin
+          #(real'(phase) + 0.25);
+          apb_reset_pulse(RESET_NS);
+        end
+      join
+      present_now = 1;
+      apb_read(ADDR_ID, value, error, waits);
+      if (value != ID_VALUE || error || waits > 3)
+        fail($sformatf("%s: ID read as the reset ends: %08h, PSLVERR %0d, %0d wait states", what, value, error, waits));
+      read_lock_lost(value, what);
+      if ((value & ~written) != (pattern & ~written) || (value & written & ~pattern) != 0)
+        fail($sformatf("%s: LOCK_LOST %08h from %08h, bits %08h written", what, value, pattern, written));
+      if ((value & written & pattern) == (written & pattern)) cut++;
+    end
+    $display("lock_lost: written bits kept in %0d of 60 clears cut by the APB reset", cut);
+
+    // Traffic again from a core reset
+    @(negedge core_clk);
+    playing = 1;
+    core_reset_pulse(RESET_NS);
+    wait_deliveries(4'b1111, 3, "after the LOCK_LOST sweeps");
+    wait_locked("after the LOCK_LOST sweeps");
+    expect_lock_lost(LOCK_LOST_RESET, "after the LOCK_LOST sweeps");
+    clear_lock_lost("after the LOCK_LOST sweeps");
+    relock_window = '0;
+    $display("lock_lost: done at case cycle %0d of %0d", play_index, cycles);
+  endtask
+
   // Register map, count reads and clears at moving phases, core-reset rules
   task automatic run_apb();
     start_case();
@@ -2645,6 +3043,7 @@
           "hunts":   run_hunts();
           "errors":  run_workload();
           "relock_resets": run_relock_resets();
+          "lock_lost": run_lock_lost();
           default:   run_workload();
         endcase
 
