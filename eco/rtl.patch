--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -18,6 +18,7 @@
   // held levels and request to the core
   output logic        fabric_enable,
   output logic        fabric_parity_inject,
+  output logic        fabric_marks_off,
   output logic        fabric_request,
   output logic [1:0]  fabric_kind,
   output logic [9:0]  fabric_line,
@@ -109,6 +110,7 @@
       holdoff <= RESET_QUIET_CYCLES;
       fabric_enable <= 1'b1;
       fabric_parity_inject <= 1'b0;
+      fabric_marks_off <= 1'b0;
       fabric_line <= '0;
       fabric_chunk <= '0;
     end else begin
@@ -133,6 +135,7 @@
         if (evaluate_target[0]) begin
           fabric_enable <= hwdata[0];
           fabric_parity_inject <= hwdata[2];
+          fabric_marks_off <= hwdata[3];
         end
         if (evaluate_target[2]) begin
           fabric_line <= hwdata[9:0];
@@ -200,6 +203,7 @@
     if (hit_ctrl) begin
       read_value[0] = fabric_enable;
       read_value[2] = fabric_parity_inject;
+      read_value[3] = fabric_marks_off;
     end
     if (hit_status) begin
       read_value[0] = in_reset_sync;
--- a/rtl/ctrl_core.sv
+++ b/rtl/ctrl_core.sv
@@ -6,6 +6,7 @@
   // held levels and request from the fabric
   input  logic        fabric_enable,
   input  logic        fabric_parity_inject,
+  input  logic        fabric_marks_off,
   input  logic        fabric_request,
   input  logic [1:0]  fabric_kind,
   input  logic [9:0]  fabric_line,
@@ -21,6 +22,7 @@
   // core-side controls
   output logic        core_enable,
   output logic        core_parity_inject,
+  output logic        core_marks_off,
   output logic        invalidate,
   output logic        debug_request,
   output logic [9:0]  debug_line,
@@ -59,6 +61,16 @@
     .sync_out (core_parity_inject)
   );
 
+  sync_2ff #(
+    .WIDTH       (1),
+    .RESET_VALUE (1'b0)
+  ) u_marks_off_sync (
+    .clk      (clk),
+    .rst      (rst),
+    .async_in (fabric_marks_off),
+    .sync_out (core_marks_off)
+  );
+
   // enable as seen by the core, one edge behind the synchronizer so that
   // the invalidate of a rise acts before any fetch samples the new enable
   always_ff @(posedge clk) begin
--- a/rtl/mark_banks.sv
+++ b/rtl/mark_banks.sv
@@ -8,6 +8,7 @@
 
   // control
   input  logic         core_enable,
+  input  logic         core_marks_off,
   input  logic         invalidate,
 
   // line events from fill_in
@@ -305,7 +306,7 @@
     second_chunk <= first_chunk;
     second_valid0 <= valid0;
     second_valid1 <= valid1;
-    second_enable <= core_enable;
+    second_enable <= core_enable & ~core_marks_off;
   end
 
   logic       third_fetch;
--- a/rtl/pdec.sv
+++ b/rtl/pdec.sv
@@ -205,6 +205,7 @@
 
   // mark banks
   logic        core_enable;
+  logic        core_marks_off;
   logic        invalidate;
   logic        unit_fill_done;
   logic        banks_ready;
@@ -233,6 +234,7 @@
     .port_rst       (~rst_n),
     .scan_en        (scan_en),
     .core_enable    (core_enable),
+    .core_marks_off (core_marks_off),
     .invalidate     (invalidate),
     .first_take     (first_take),
     .first_line     (first_line),
@@ -312,6 +314,7 @@
   // control, fabric side and core side
   logic        fabric_enable;
   logic        fabric_parity_inject;
+  logic        fabric_marks_off;
   logic        fabric_request;
   logic [1:0]  fabric_kind;
   logic [9:0]  fabric_line;
@@ -338,6 +341,7 @@
     .hresp                (hresp),
     .fabric_enable        (fabric_enable),
     .fabric_parity_inject (fabric_parity_inject),
+    .fabric_marks_off     (fabric_marks_off),
     .fabric_request       (fabric_request),
     .fabric_kind          (fabric_kind),
     .fabric_line          (fabric_line),
@@ -356,6 +360,7 @@
     .scan_en              (scan_en),
     .fabric_enable        (fabric_enable),
     .fabric_parity_inject (fabric_parity_inject),
+    .fabric_marks_off     (fabric_marks_off),
     .fabric_request       (fabric_request),
     .fabric_kind          (fabric_kind),
     .fabric_line          (fabric_line),
@@ -367,6 +372,7 @@
     .parity_error         (core_parity_error),
     .core_enable          (core_enable),
     .core_parity_inject   (core_parity_inject),
+    .core_marks_off       (core_marks_off),
     .invalidate           (invalidate),
     .debug_request        (debug_request),
     .debug_line           (debug_line),
