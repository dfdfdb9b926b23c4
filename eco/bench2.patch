diff --git a/tb/models/fakeram7_64x256.sv b/tb/models/fakeram7_64x256.sv
index c9cc691..e6bcdbb 100644
--- a/tb/models/fakeram7_64x256.sv
+++ b/tb/models/fakeram7_64x256.sv
@@ -27,4 +27,77 @@ module fakeram7_64x256 (
     end
   end
 
+  // Pin timing
+  // The Liberty checks ce_in, and with ce_in high also we_in, addr_in and wd_in, 50 ps either side
+  // of the rising clk edge. The design drives them from core_clk registers, so in this zero-delay
+  // simulation they may change only in the time step of a rising edge. A change from or to X, or
+  // one before the first edge, belongs to power-up. A change can be seen ahead of the edge of its
+  // own time step (when clk passes more buffers than the flop that drives the pin), so it is
+  // judged at the next clk edge.
+  string        instance_name;
+  realtime      rise_at = 0.0;
+  bit           rise_seen = 1'b0;
+  bit           change_pending = 1'b0;
+  realtime      change_at;
+  string        change_pin;
+  logic         ce_last;
+  logic         we_last;
+  logic [5:0]   addr_last;
+  logic [255:0] wd_last;
+
+  initial begin
+    instance_name = $sformatf("%m");
+  end
+
+  task automatic note_change(input string pin);
+    if (rise_seen && $realtime != rise_at && !change_pending) begin
+      change_pending = 1'b1;
+      change_at = $realtime;
+      change_pin = pin;
+    end
+  endtask
+
+  task automatic judge_change();
+    if (change_pending && (clk !== 1'b1 || $realtime != change_at)) begin
+      $display("BENCH FAIL %s: %s changed at %0.3f ns, off a rising clk edge (the last at %0.3f ns)",
+               instance_name, change_pin, change_at, rise_at);
+      $fatal(1, "stopped at the first failure");
+    end
+    change_pending = 1'b0;
+  endtask
+
+  always @(posedge clk) begin
+    judge_change();
+    rise_at = $realtime;
+    rise_seen = 1'b1;
+  end
+
+  always @(negedge clk) begin
+    judge_change();
+  end
+
+  always @(ce_in) begin
+    if (!$isunknown({ce_last, ce_in})) begin
+      note_change("ce_in");
+    end
+    ce_last = ce_in;
+  end
+
+  always @(we_in or addr_in or wd_in) begin
+    if (ce_in === 1'b1) begin
+      if (we_in !== we_last && !$isunknown({we_last, we_in})) begin
+        note_change("we_in");
+      end
+      if (addr_in !== addr_last && !$isunknown({addr_last, addr_in})) begin
+        note_change("addr_in");
+      end
+      if (wd_in !== wd_last && !$isunknown({wd_last, wd_in})) begin
+        note_change("wd_in");
+      end
+    end
+    we_last = we_in;
+    addr_last = addr_in;
+    wd_last = wd_in;
+  end
+
 endmodule
diff --git a/tb/models/fakeram_256x128.sv b/tb/models/fakeram_256x128.sv
index 9778ff6..98db7e7 100644
--- a/tb/models/fakeram_256x128.sv
+++ b/tb/models/fakeram_256x128.sv
@@ -28,4 +28,77 @@ module fakeram_256x128 (
     end
   end
 
+  // Pin timing
+  // The Liberty checks ce_in, and with ce_in high also we_in, addr_in and wd_in, 50 ps either side
+  // of the rising clk edge. The design drives them from core_clk registers, so in this zero-delay
+  // simulation they may change only in the time step of a rising edge. A change from or to X, or
+  // one before the first edge, belongs to power-up. A change can be seen ahead of the edge of its
+  // own time step (when clk passes more buffers than the flop that drives the pin), so it is
+  // judged at the next clk edge.
+  string        instance_name;
+  realtime      rise_at = 0.0;
+  bit           rise_seen = 1'b0;
+  bit           change_pending = 1'b0;
+  realtime      change_at;
+  string        change_pin;
+  logic         ce_last;
+  logic         we_last;
+  logic [7:0]   addr_last;
+  logic [127:0] wd_last;
+
+  initial begin
+    instance_name = $sformatf("%m");
+  end
+
+  task automatic note_change(input string pin);
+    if (rise_seen && $realtime != rise_at && !change_pending) begin
+      change_pending = 1'b1;
+      change_at = $realtime;
+      change_pin = pin;
+    end
+  endtask
+
+  task automatic judge_change();
+    if (change_pending && (clk !== 1'b1 || $realtime != change_at)) begin
+      $display("BENCH FAIL %s: %s changed at %0.3f ns, off a rising clk edge (the last at %0.3f ns)",
+               instance_name, change_pin, change_at, rise_at);
+      $fatal(1, "stopped at the first failure");
+    end
+    change_pending = 1'b0;
+  endtask
+
+  always @(posedge clk) begin
+    judge_change();
+    rise_at = $realtime;
+    rise_seen = 1'b1;
+  end
+
+  always @(negedge clk) begin
+    judge_change();
+  end
+
+  always @(ce_in) begin
+    if (!$isunknown({ce_last, ce_in})) begin
+      note_change("ce_in");
+    end
+    ce_last = ce_in;
+  end
+
+  always @(we_in or addr_in or wd_in) begin
+    if (ce_in === 1'b1) begin
+      if (we_in !== we_last && !$isunknown({we_last, we_in})) begin
+        note_change("we_in");
+      end
+      if (addr_in !== addr_last && !$isunknown({addr_last, addr_in})) begin
+        note_change("addr_in");
+      end
+      if (wd_in !== wd_last && !$isunknown({wd_last, wd_in})) begin
+        note_change("wd_in");
+      end
+    end
+    we_last = we_in;
+    addr_last = addr_in;
+    wd_last = wd_in;
+  end
+
 endmodule
diff --git a/tb/models/fakeram_256x64.sv b/tb/models/fakeram_256x64.sv
index 9602bc0..3483ed4 100644
--- a/tb/models/fakeram_256x64.sv
+++ b/tb/models/fakeram_256x64.sv
@@ -28,4 +28,77 @@ module fakeram_256x64 (
     end
   end
 
+  // Pin timing
+  // The Liberty checks ce_in, and with ce_in high also we_in, addr_in and wd_in, 50 ps either side
+  // of the rising clk edge. The design drives them from core_clk registers, so in this zero-delay
+  // simulation they may change only in the time step of a rising edge. A change from or to X, or
+  // one before the first edge, belongs to power-up. A change can be seen ahead of the edge of its
+  // own time step (when clk passes more buffers than the flop that drives the pin), so it is
+  // judged at the next clk edge.
+  string        instance_name;
+  realtime      rise_at = 0.0;
+  bit           rise_seen = 1'b0;
+  bit           change_pending = 1'b0;
+  realtime      change_at;
+  string        change_pin;
+  logic         ce_last;
+  logic         we_last;
+  logic [7:0]   addr_last;
+  logic [63:0]  wd_last;
+
+  initial begin
+    instance_name = $sformatf("%m");
+  end
+
+  task automatic note_change(input string pin);
+    if (rise_seen && $realtime != rise_at && !change_pending) begin
+      change_pending = 1'b1;
+      change_at = $realtime;
+      change_pin = pin;
+    end
+  endtask
+
+  task automatic judge_change();
+    if (change_pending && (clk !== 1'b1 || $realtime != change_at)) begin
+      $display("BENCH FAIL %s: %s changed at %0.3f ns, off a rising clk edge (the last at %0.3f ns)",
+               instance_name, change_pin, change_at, rise_at);
+      $fatal(1, "stopped at the first failure");
+    end
+    change_pending = 1'b0;
+  endtask
+
+  always @(posedge clk) begin
+    judge_change();
+    rise_at = $realtime;
+    rise_seen = 1'b1;
+  end
+
+  always @(negedge clk) begin
+    judge_change();
+  end
+
+  always @(ce_in) begin
+    if (!$isunknown({ce_last, ce_in})) begin
+      note_change("ce_in");
+    end
+    ce_last = ce_in;
+  end
+
+  always @(we_in or addr_in or wd_in) begin
+    if (ce_in === 1'b1) begin
+      if (we_in !== we_last && !$isunknown({we_last, we_in})) begin
+        note_change("we_in");
+      end
+      if (addr_in !== addr_last && !$isunknown({addr_last, addr_in})) begin
+        note_change("addr_in");
+      end
+      if (wd_in !== wd_last && !$isunknown({wd_last, wd_in})) begin
+        note_change("wd_in");
+      end
+    end
+    we_last = we_in;
+    addr_last = addr_in;
+    wd_last = wd_in;
+  end
+
 endmodule
diff --git a/tb/wdf_engine_tb.sv b/tb/wdf_engine_tb.sv
index 129e8d3..ac232c6 100644
--- a/tb/wdf_engine_tb.sv
+++ b/tb/wdf_engine_tb.sv
@@ -1041,13 +1041,21 @@ module wdf_engine_tb;
   endfunction
 
   // Both resets from power-up, in random order before the first core_clk edge and of random
-  // length; no output is judged before they have acted.
+  // length; no output is judged before they have acted. The core takes its reset on the second
+  // or third core_clk edge, and the edges before run the random start state, so the design's
+  // own assertions are turned on only once the core is in reset.
   task automatic power_on_reset();
     fork
       begin
         #(random_ns(0.001, 0.2));
         pulse_core_reset(random_ns(RESET_NS, 1.5 * RESET_NS));
       end
+      begin
+        wait (!core_rst_n);
+        repeat (3) @(posedge core_clk);
+        @(negedge core_clk);
+        $asserton(0, dut);
+      end
       begin
         #(random_ns(0.001, 0.2));
         pulse_apb_reset(random_ns(RESET_NS, 1.5 * RESET_NS));
@@ -1120,13 +1128,17 @@ module wdf_engine_tb;
     apb_write_check(TOL_REG, 32'h0, 1'b0, what);
   endtask
 
-  // The APB half learns of a core reset within three apb_clk cycles and ends a pending transfer
-  // with pslverr in one more; only an answer already crossing may end it normally before that.
+  // The core takes a reset on the second or third core_clk edge after core_rst_n falls. The APB
+  // half learns of it within three apb_clk cycles more and ends a pending transfer with pslverr in
+  // one more; only an answer already crossing, or given by the core before it took the reset, may
+  // end it normally before that.
   task automatic check_pending_end(input string what, input real ended, input real asserted, input bit error);
-    if (ended > asserted + 5.0 * APB_PERIOD_NS) begin
+    real taken;
+    taken = asserted + 3.0 * core_period_ns;
+    if (ended > taken + 5.0 * APB_PERIOD_NS) begin
       fail($sformatf("%s pending at the core reset ended only %0.1f ns later", what, ended - asserted));
     end
-    if (!error && ended > asserted + 4.0 * APB_PERIOD_NS) begin
+    if (!error && ended > taken + 4.0 * APB_PERIOD_NS) begin
       fail($sformatf("%s pending at the core reset ended %0.1f ns later without pslverr", what,
                      ended - asserted));
     end
@@ -1425,7 +1437,12 @@ module wdf_engine_tb;
   task automatic scan_mode_reset();
     string what;
     longint edges;
+    logic [31:0] tolerance;
     what = "core reset in scan mode";
+
+    // a register that the bypassed reset must clear
+    tolerance = $urandom | 32'h1;
+    apb_write_check(TOL_REG, tolerance, 1'b0, what);
     scan_mode = 1'b1;
     #(random_ns(0.0, APB_PERIOD_NS));
     fork
@@ -1457,6 +1474,7 @@ module wdf_engine_tb;
     // back to functional mode once the synchronizer has released too
     wait_core_cycles(4);
     scan_mode = 1'b0;
+    apb_read_check(TOL_REG, 32'h0, 32'hFFFF_FFFF, 1'b0, {what, ", TOL after the reset"});
     first_write_after_core_reset(what);
     apb_read_check(ERROR_REG, 32'h1, 32'h1, 1'b0, {what, ", LONG_FRAME after a beat with no channel"});
     apb_write_check(ERROR_REG, 32'h1, 1'b0, what);
@@ -1538,6 +1556,146 @@ module wdf_engine_tb;
              apb_reset_wait_max);
   endtask
 
+  // Core resets at random phases of core_clk, each in the first pass of a frame of the loaded
+  // scenario while its lanes read the coefficient and table banks, and each followed by the
+  // scenario's register and channel table writes, which the reset cleared. The banks keep their
+  // rows, so rows sampled from the scenario's loads must read back whole and unchanged.
+  localparam int PHASE_RESETS = 6;
+  localparam int SAMPLE_ROWS = 2;
+
+  real reset_phase;
+
+  always @(negedge core_rst_n) begin
+    reset_phase = ($realtime - core_edge_at) / core_period_ns;
+  end
+
+  task automatic core_resets_in_passes();
+    string what;
+    logic [7:0] op;
+    logic [7:0] flags;
+    logic [15:0] address;
+    logic [31:0] data;
+    logic [31:0] mask;
+    logic [31:0] rdata;
+    logic [31:0] loaded [logic [15:0]];
+    logic [31:0] kept [logic [15:0]];
+    logic [15:0] coefficient_address [$];
+    logic [15:0] table_address [$];
+    logic [15:0] sampled_row [$];
+    logic [15:0] row_base;
+    logic [15:0] word_step;
+    int first_send;
+    int first_beat;
+    int frame_beats;
+    int row_words;
+    int rows;
+    string phases;
+
+    what = "core resets at random phases";
+    rows = 0;
+
+    // the scenario's coefficient and table loads
+    first_send = script_length;
+    for (int index = 0; index < script_length; index++) begin
+      {op, flags, address, data, mask} = script[index];
+      if (op == OP_SEND) begin
+        first_send = index;
+        break;
+      end
+      if (op == OP_WRITE && !flags[FLAG_ERROR] && address >= COEF_WINDOW && address < STATE_WINDOW) begin
+        loaded[address] = data;
+        if (address < TABLE_WINDOW) begin
+          coefficient_address.push_back(address);
+        end else begin
+          table_address.push_back(address);
+        end
+      end
+    end
+    if (coefficient_address.size() == 0 || table_address.size() == 0) begin
+      fail($sformatf("%s: %s loads no coefficient or no table word", what, scenario_name));
+    end
+
+    // Row 0 of each bank that the scenario loads, where requests cleared by a reset point, and a
+    // few rows at random. Each row is read whole, words that the scenario did not load included.
+    foreach (coefficient_address[index]) begin
+      if (coefficient_address[index][12:5] == 8'd0) begin
+        sampled_row.push_back(coefficient_address[index] & ~16'h0010);
+      end
+    end
+    foreach (table_address[index]) begin
+      if (table_address[index][11:4] == 8'd0) begin
+        sampled_row.push_back(table_address[index] & ~16'h000C);
+      end
+    end
+    for (int pick = 0; pick < SAMPLE_ROWS; pick++) begin
+      sampled_row.push_back(coefficient_address[$urandom_range(0, coefficient_address.size() - 1)] & ~16'h0010);
+      sampled_row.push_back(table_address[$urandom_range(0, table_address.size() - 1)] & ~16'h000C);
+    end
+    foreach (sampled_row[index]) begin
+      row_base = sampled_row[index];
+      if (kept.exists(row_base)) begin
+        continue;
+      end
+      word_step = row_base < TABLE_WINDOW ? 16'h0010 : 16'h0004;
+      row_words = row_base < TABLE_WINDOW ? 2 : 4;
+      for (int word = 0; word < row_words; word++) begin
+        address = row_base + 16'(word) * word_step;
+        read_word(address, rdata, what);
+        if (loaded.exists(address) && rdata !== loaded[address]) begin
+          fail($sformatf("%s: word %h reads %h before the resets, loaded %h", what, address, rdata,
+                         loaded[address]));
+        end
+        kept[address] = rdata;
+      end
+      rows = rows + 1;
+    end
+
+    // the first frame of the scenario
+    first_beat = 0;
+    while (first_beat < beat_total && !beats[first_beat][64]) begin
+      first_beat = first_beat + 1;
+    end
+    frame_beats = 1;
+    while (first_beat + frame_beats < beat_total && !beats[first_beat + frame_beats][64]) begin
+      frame_beats = frame_beats + 1;
+    end
+
+    phases = "";
+    for (int round = 0; round < PHASE_RESETS; round++) begin
+      // registers and channel table again
+      for (int index = 0; index < first_send; index++) begin
+        {op, flags, address, data, mask} = script[index];
+        if (op == OP_WRITE && !flags[FLAG_ERROR] && address < COEF_WINDOW) begin
+          apb_write_check(address, data, 1'b0, $sformatf("%s, %s script entry %0d", what, scenario_name, index));
+        end
+      end
+
+      // the reset comes before the pass ends, so no beat may leave
+      start_traffic_state();
+      egress_checking = 1'b0;
+      in_next = first_beat;
+      in_limit = first_beat;
+      start_send(frame_beats);
+      while (in_next == first_beat) begin
+        @(posedge core_clk);
+      end
+      wait_core_cycles(int'($urandom_range(8, program_length - 80)));
+      core_reset_in_traffic();
+      stop_traffic();
+      phases = {phases, $sformatf(" %0.3f", reset_phase)};
+    end
+
+    foreach (kept[word_address]) begin
+      read_word(word_address, rdata, what);
+      if (rdata !== kept[word_address]) begin
+        fail($sformatf("%s: word %h reads %h after the resets, was %h", what, word_address, rdata,
+                       kept[word_address]));
+      end
+    end
+    $display("%s: %0d core resets at phases%s of core_clk, %0d coefficient and table rows kept", what,
+             PHASE_RESETS, phases, rows);
+  endtask
+
   // runs
 
   task automatic read_identity();
@@ -1866,6 +2024,7 @@ module wdf_engine_tb;
     void'($value$plusargs("period_ns=%f", core_period_ns));
     void'($value$plusargs("cycle_limit=%d", cycle_limit));
     void'($urandom(seed));
+    $assertoff(0, dut);
     apb_phase_ns = random_ns(0.0, APB_PERIOD_NS);
     $display("test %s, seed %0d, core_clk %0.3f ns, apb_clk phase %0.3f ns", test_name, seed,
              core_period_ns, apb_phase_ns);
@@ -1939,6 +2098,7 @@ module wdf_engine_tb;
       end
       "single": check_single();
       "frames": check_launch_spacing();
+      "resets": core_resets_in_passes();
       "edges": begin
         nonfinite_meetings();
         revision_and_core_reset();
