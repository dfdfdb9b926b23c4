diff -ru a/rtl/wdf_bank_group.sv b/rtl/wdf_bank_group.sv
--- a/rtl/wdf_bank_group.sv
+++ b/rtl/wdf_bank_group.sv
@@ -83,8 +83,9 @@
     assign lane_bank_row[bank] = lane_row_mux;
 
     // macro pins, lanes first
-    // Reset blocks the macro, because the reset is asserted asynchronously and a request register
-    // caught between its old and reset value must not write a row that should survive the reset.
+    // Reset blocks the macro from the edge that asserts it, so no request registered on that edge
+    // is performed. The reset changes on clock edges only, as the request registers do, so every
+    // macro pin changes on a clock edge and a reset keeps the macro's setup and hold.
     assign macro_enable = !reset && (lane_busy[bank] || apb_claims && apb_bank == BANK_BITS'(bank));
     assign macro_write = lane_busy[bank] ? lane_writing[bank] : apb_state == WRITE;
     assign macro_address = lane_busy[bank] ? lane_row_mux : apb_row;
diff -ru a/rtl/wdf_egress.sv b/rtl/wdf_egress.sv
--- a/rtl/wdf_egress.sv
+++ b/rtl/wdf_egress.sv
@@ -9,6 +9,7 @@
 ) (
   input  logic                clock,
   input  logic                reset,
+  input  logic                clear,
   input  logic                scan_en,
 
   input  logic [LANES-1:0]    lane_write,
@@ -144,9 +145,12 @@
     end
   end
 
-  // out_valid falls as soon as reset is asserted, so no beat leaves on the first reset edge.
-  always_ff @(posedge clock or posedge reset) begin
-    if (reset) begin
+  // out_valid falls as soon as the port asserts the reset, before the clock edge that takes the
+  // reset, so no beat leaves from then on; it stays low until the reset is released.
+  always_ff @(posedge clock or posedge clear) begin
+    if (clear) begin
+      out_valid <= 1'b0;
+    end else if (reset) begin
       out_valid <= 1'b0;
     end else begin
       out_valid <= load | (out_valid & ~out_ready);
diff -ru a/rtl/wdf_engine.sv b/rtl/wdf_engine.sv
--- a/rtl/wdf_engine.sv
+++ b/rtl/wdf_engine.sv
@@ -42,21 +42,30 @@
   assign scan_out = 16'd0;
 
   // resets
+  // The core reset reaches the core's registers and macro pins on core_clk edges only, so that a
+  // reset at any moment keeps the macros' setup and hold; the port clears the handshake outputs
+  // at once. The APB reset asserts at once: nothing in the APB half keeps a value through it that
+  // a register with a reset gates.
   logic core_reset;
+  logic core_clear;
   logic apb_reset;
 
-  wdf_reset_sync u_core_reset_sync (
+  wdf_reset_sync #(
+    .CLOCKED(1'b1)
+  ) u_core_reset_sync (
     .clock(core_clk),
     .reset_n(core_rst_n),
     .scan_mode(scan_mode),
-    .reset(core_reset)
+    .reset(core_reset),
+    .clear(core_clear)
   );
 
   wdf_reset_sync u_apb_reset_sync (
     .clock(apb_clk),
     .reset_n(apb_rst_n),
     .scan_mode(scan_mode),
-    .reset(apb_reset)
+    .reset(apb_reset),
+    .clear()
   );
 
   // APB bridge and register access
@@ -237,6 +246,7 @@
   wdf_ingress u_ingress (
     .clock(core_clk),
     .reset(core_reset),
+    .clear(core_clear),
     .scan_en(scan_en),
     .in_valid(in_valid),
     .in_ready(in_ready),
@@ -524,6 +534,7 @@
   ) u_egress (
     .clock(core_clk),
     .reset(core_reset),
+    .clear(core_clear),
     .scan_en(scan_en),
     .lane_write(egress_valid),
     .lane_data(egress_data),
diff -ru a/rtl/wdf_ingress.sv b/rtl/wdf_ingress.sv
--- a/rtl/wdf_ingress.sv
+++ b/rtl/wdf_ingress.sv
@@ -6,6 +6,7 @@
 module wdf_ingress (
   input  logic        clock,
   input  logic        reset,
+  input  logic        clear,
   input  logic        scan_en,
 
   input  logic        in_valid,
@@ -152,9 +153,12 @@
   end
 
   // Port handshake
-  // in_ready falls as soon as reset is asserted, so no beat is taken on the first reset edge.
-  always_ff @(posedge clock or posedge reset) begin
-    if (reset) begin
+  // in_ready falls as soon as the port asserts the reset, before the clock edge that takes the
+  // reset, so no beat is taken from then on; it stays low until the reset is released.
+  always_ff @(posedge clock or posedge clear) begin
+    if (clear) begin
+      in_ready <= 1'b0;
+    end else if (reset) begin
       in_ready <= 1'b0;
     end else begin
       in_ready <= ~full_next;
diff -ru a/rtl/wdf_reset_sync.sv b/rtl/wdf_reset_sync.sv
--- a/rtl/wdf_reset_sync.sv
+++ b/rtl/wdf_reset_sync.sv
@@ -1,25 +1,63 @@
-// Reset synchronizer: asserts at once, releases on the second clock edge
-module wdf_reset_sync (
+// Reset synchronizer. With CLOCKED = 0 the reset asserts at once and releases on the second clock
+// edge. With CLOCKED = 1 it asserts and releases on the second or third clock edge after the port,
+// so every register and macro pin that it reaches changes on a clock edge, and `clear` follows the
+// port at once for the outputs that must fall before the next edge.
+module wdf_reset_sync #(
+  parameter bit CLOCKED = 1'b0
+) (
   input  logic clock,
   input  logic reset_n,
   input  logic scan_mode,
-  output logic reset
+  output logic reset,
+  output logic clear
 );
 
   logic first_stage;
   logic second_stage;
 
-  always_ff @(posedge clock or negedge reset_n) begin
-    if (!reset_n) begin
-      first_stage <= 1'b1;
-      second_stage <= 1'b1;
-    end else begin
-      first_stage <= 1'b0;
+  if (CLOCKED) begin : clocked_assertion
+    logic scan_mode_n;
+    logic bypass;
+
+    always_ff @(posedge clock) begin
+      first_stage <= !reset_n;
       second_stage <= first_stage;
     end
+
+    // Scan drives the reset straight from the port. The bypass is built from the kit's cells, so
+    // that with scan_mode low the port meets a gate held at 0 and reaches no register or macro.
+    INVx1_ASAP7_75t_R u_scan_mode_n (
+      .A(scan_mode),
+      .Y(scan_mode_n)
+    );
+
+    NOR2xp33_ASAP7_75t_R u_bypass (
+      .A(scan_mode_n),
+      .B(reset_n),
+      .Y(bypass)
+    );
+
+    AO21x1_ASAP7_75t_R u_reset (
+      .A1(scan_mode_n),
+      .A2(second_stage),
+      .B(bypass),
+      .Y(reset)
+    );
+  end else begin : at_once_assertion
+    always_ff @(posedge clock or negedge reset_n) begin
+      if (!reset_n) begin
+        first_stage <= 1'b1;
+        second_stage <= 1'b1;
+      end else begin
+        first_stage <= 1'b0;
+        second_stage <= first_stage;
+      end
+    end
+
+    // scan drives the reset straight from the port
+    assign reset = scan_mode ? !reset_n : second_stage;
   end
 
-  // scan drives the reset straight from the port
-  assign reset = scan_mode ? !reset_n : second_stage;
+  assign clear = !reset_n;
 
 endmodule
