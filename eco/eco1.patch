diff -ru a/rtl/epu_ahb_slave.v b/rtl/epu_ahb_slave.v
--- a/rtl/epu_ahb_slave.v
+++ b/rtl/epu_ahb_slave.v
@@ -30,7 +30,8 @@
   input  [96:0]  cross_response   // error, read data
 );
 
-  localparam [31:0] ID_VALUE = 32'h4550_5500 + LANES;
+  localparam [3:0]  REVISION = 4'd1;           // ECO 1: STATUS.STOPPED
+  localparam [31:0] ID_VALUE = 32'h4550_5500 + {24'd0, REVISION, 4'd0} + LANES;
 
   localparam [15:0] OFFSET_ID         = 16'h0000;
   localparam [15:0] OFFSET_CTRL       = 16'h0004;
diff -ru a/rtl/epu_core_regs.v b/rtl/epu_core_regs.v
--- a/rtl/epu_core_regs.v
+++ b/rtl/epu_core_regs.v
@@ -15,6 +15,7 @@
   input              fabric_run,       // CTRL.RUN, fabric domain
   output             run,
   input              core_idle,
+  input              core_stopped,
   input              ct_marker_error,
   input              key_marker_error,
   input              product_done,
@@ -92,7 +93,7 @@
   always @(posedge clk) begin
     if (request_valid) begin
       case (request_select)
-        SELECT_STATUS: answer_data <= {28'd0, sticky, core_idle};
+        SELECT_STATUS: answer_data <= {27'd0, core_stopped, sticky, core_idle};
         SELECT_COUNT:  answer_data <= product_count;
         default:       answer_data <= 32'd0;
       endcase
diff -ru a/rtl/epu_decomposer.v b/rtl/epu_decomposer.v
--- a/rtl/epu_decomposer.v
+++ b/rtl/epu_decomposer.v
@@ -11,6 +11,7 @@
   output         ct_tready,
   input          enable,
   output         product_start,
+  output         quiet,
   output         done,
   output         marker_error,
   output [3:0]   dig_we,
@@ -105,6 +106,9 @@
   end
 
   assign product_start = start_q;
+
+  // No beat can be taken in this or the next cycle and no start is pending.
+  assign quiet = ~enable_q & ~ready_q & ~in_ready & ~start_q;
   assign marker_error = marker_error_q;
 
   // ROUNDING
diff -ru a/rtl/epu_sequencer.v b/rtl/epu_sequencer.v
--- a/rtl/epu_sequencer.v
+++ b/rtl/epu_sequencer.v
@@ -8,6 +8,7 @@
   output               decomp_enable,
   input                decomp_start,
   input                decomp_done,
+  input                decomp_quiet,
   output [LANES-1:0]   job_start,
   output [LANES-1:0]   job_inverse,
   output [3*LANES-1:0] job_bank,
@@ -21,7 +22,8 @@
   output               recomb_start,
   input                recomb_done,
   output               core_idle,
-  output               product_done
+  output               product_done,
+  output               stopped
 );
 
   localparam integer     MAC_LANE_BITS = (LANES == 1) ? 1 : 3;
@@ -255,4 +257,8 @@
   assign core_idle    = idle_q;
   assign product_done = product_done_q;
 
+  // STOPPED
+  // With RUN low, every term holds its value, so no product can start until RUN is set again.
+  assign stopped = ~run & ~decomp_enable_q & decomp_quiet & idle_q;
+
 endmodule
diff -ru a/rtl/ilex_epu.v b/rtl/ilex_epu.v
--- a/rtl/ilex_epu.v
+++ b/rtl/ilex_epu.v
@@ -67,6 +67,7 @@
   wire               run;
   wire               decomp_enable;
   wire               decomp_start;
+  wire               decomp_quiet;
   wire               decomp_done;
   wire [LANES-1:0]   job_start;
   wire [LANES-1:0]   job_inverse;
@@ -81,6 +82,7 @@
   wire               recomb_start;
   wire               recomb_done;
   wire               core_idle;
+  wire               core_stopped;
   wire               product_done;
 
   epu_sequencer #(
@@ -92,6 +94,7 @@
     .decomp_enable (decomp_enable),
     .decomp_start  (decomp_start),
     .decomp_done   (decomp_done),
+    .decomp_quiet  (decomp_quiet),
     .job_start     (job_start),
     .job_inverse   (job_inverse),
     .job_bank      (job_bank),
@@ -105,7 +108,8 @@
     .recomb_start  (recomb_start),
     .recomb_done   (recomb_done),
     .core_idle     (core_idle),
-    .product_done  (product_done)
+    .product_done  (product_done),
+    .stopped       (core_stopped)
   );
 
   // DECOMPOSER
@@ -124,6 +128,7 @@
     .ct_tready     (ct_tready),
     .enable        (decomp_enable),
     .product_start (decomp_start),
+    .quiet         (decomp_quiet),
     .done          (decomp_done),
     .marker_error  (ct_marker_error),
     .dig_we        (dig_we),
@@ -397,6 +402,7 @@
     .fabric_run       (fabric_run),
     .run              (run),
     .core_idle        (core_idle),
+    .core_stopped     (core_stopped),
     .ct_marker_error  (ct_marker_error),
     .key_marker_error (key_marker_error),
     .product_done     (product_done),
