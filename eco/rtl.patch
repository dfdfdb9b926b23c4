diff --git a/rtl/wdf_egress.sv b/rtl/wdf_egress.sv
index fa8184b..2583624 100644
--- a/rtl/wdf_egress.sv
+++ b/rtl/wdf_egress.sv
@@ -1,5 +1,6 @@
 // The lanes write their beats in lane order, at most one per cycle, into the queue macro, and the
-// frame bits into a flip-flop side array. The port is driven from an output register loaded from
+// frame bits into a flip-flop side array. A probe whose exponent is all ones (an infinity or a NaN)
+// is written as +0.0, and the beat flags it. The port is driven from an output register loaded from
 // the macro's read data, so out_valid, out_data and out_frame leave from flip-flops. The next beat
 // is read a cycle ahead, and read again in every cycle in which the output register cannot take
 // it, because the macro does not hold its read data.
@@ -14,6 +15,7 @@ module wdf_egress #(
   input  logic [64*LANES-1:0] lane_data,
   input  logic [LANES-1:0]    lane_frame,
   output logic                beat_written,
+  output logic                nonfinite_written,
 
   output logic [7:0]          free_entries,
   output logic [7:0]          occupancy,
@@ -43,6 +45,17 @@ module wdf_egress #(
   assign beat_written = |lane_write;
   assign write_frame = |(lane_frame & lane_write);
 
+  // Non-finite guard, each probe judged alone
+  logic [1:0]  probe_nonfinite;
+  logic [63:0] guarded_data;
+
+  for (genvar probe = 0; probe < 2; probe++) begin : g_guard
+    assign probe_nonfinite[probe] = &write_data[32*probe+23 +: 8];
+    assign guarded_data[32*probe +: 32] = probe_nonfinite[probe] ? 32'd0 : write_data[32*probe +: 32];
+  end
+
+  assign nonfinite_written = beat_written && |probe_nonfinite;
+
   // Read ahead
   // out_ready only selects between the two prepared read requests.
   logic        load;
@@ -77,7 +90,7 @@ module wdf_egress #(
     .clk           (clock),
     .write_enable  (beat_written),
     .write_address (write_pointer[6:0]),
-    .write_data    (write_data),
+    .write_data    (guarded_data),
     .read_enable   (read_issue),
     .read_address  (fetch_next[6:0]),
     .read_data     (read_data)
diff --git a/rtl/wdf_engine.sv b/rtl/wdf_engine.sv
index 4697b39..54f9b2f 100644
--- a/rtl/wdf_engine.sv
+++ b/rtl/wdf_engine.sv
@@ -181,6 +181,7 @@ module wdf_engine #(
   logic         long_frame;
   logic         short_frame;
   logic [63:0]  nonconvergence_set;
+  logic         nonfinite_written;
   logic         busy;
   logic [7:0]   ingress_occupancy;
   logic [7:0]   egress_occupancy;
@@ -204,6 +205,7 @@ module wdf_engine #(
     .long_frame_set(long_frame),
     .short_frame_set(short_frame),
     .nonconvergence_set(nonconvergence_set),
+    .nonfinite_set(nonfinite_written),
     .run(run),
     .tolerance(tolerance),
     .nonlinear_grid(nonlinear_grid),
@@ -527,6 +529,7 @@ module wdf_engine #(
     .lane_data(egress_data),
     .lane_frame(egress_frame),
     .beat_written(egress_written),
+    .nonfinite_written(nonfinite_written),
     .free_entries(egress_free),
     .occupancy(egress_occupancy),
     .out_valid(out_valid),
diff --git a/rtl/wdf_regs.sv b/rtl/wdf_regs.sv
index ef1d2a3..af8153f 100644
--- a/rtl/wdf_regs.sv
+++ b/rtl/wdf_regs.sv
@@ -21,6 +21,7 @@ module wdf_regs #(
   input  logic         long_frame_set,
   input  logic         short_frame_set,
   input  logic [63:0]  nonconvergence_set,
+  input  logic         nonfinite_set,
   output logic         run,
   output logic [31:0]  tolerance,
   output logic [95:0]  nonlinear_grid,
@@ -31,6 +32,7 @@ module wdf_regs #(
 );
 
   localparam logic [31:0] IDENTITY = 32'h5744_0000 | LANES;
+  localparam logic [31:0] REVISION = 32'd1;
 
   localparam logic [6:0] ID_INDEX = 7'd0;
   localparam logic [6:0] CTRL_INDEX = 7'd1;
@@ -38,14 +40,15 @@ module wdf_regs #(
   localparam logic [6:0] ERROR_INDEX = 7'd3;
   localparam logic [6:0] TOL_INDEX = 7'd4;
   localparam logic [6:0] PROGRAM_INDEX = 7'd5;
+  localparam logic [6:0] REVISION_INDEX = 7'd6;
   localparam logic [6:0] NONCONV0_INDEX = 7'd8;
   localparam logic [6:0] NONCONV1_INDEX = 7'd9;
   localparam logic [6:0] NL_GRID_INDEX = 7'd16;
   localparam logic [6:0] NL_COUPLE_INDEX = 7'd20;
 
   logic         write_strobe;
-  logic [1:0]   error_flags;
-  logic [1:0]   error_clear;
+  logic [2:0]   error_flags;
+  logic [2:0]   error_clear;
   logic [63:0]  nonconvergence;
   logic [28:0]  channel_table [64];
 
@@ -60,14 +63,14 @@ module wdf_regs #(
     end
   end
 
-  // frame errors
-  assign error_clear = write_strobe && register_index == ERROR_INDEX ? register_write_data[1:0] : 2'b00;
+  // frame and probe errors
+  assign error_clear = write_strobe && register_index == ERROR_INDEX ? register_write_data[2:0] : 3'b000;
 
   always_ff @(posedge clock) begin
     if (reset) begin
-      error_flags <= 2'b00;
+      error_flags <= 3'b000;
     end else begin
-      error_flags <= error_flags & ~error_clear | {short_frame_set, long_frame_set};
+      error_flags <= error_flags & ~error_clear | {nonfinite_set, short_frame_set, long_frame_set};
     end
   end
 
@@ -206,9 +209,10 @@ module wdf_regs #(
         ID_INDEX: register_read_data = IDENTITY;
         CTRL_INDEX: register_read_data = {31'd0, run};
         STATUS_INDEX: register_read_data = {8'd0, egress_occupancy, ingress_occupancy, 7'd0, pass_busy};
-        ERROR_INDEX: register_read_data = {30'd0, error_flags};
+        ERROR_INDEX: register_read_data = {29'd0, error_flags};
         TOL_INDEX: register_read_data = tolerance;
         PROGRAM_INDEX: register_read_data = {22'd0, program_length};
+        REVISION_INDEX: register_read_data = REVISION;
         NONCONV0_INDEX: register_read_data = nonconvergence[31:0];
         NONCONV1_INDEX: register_read_data = nonconvergence[63:32];
         NL_GRID_INDEX,
