--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -30,7 +30,8 @@
 
   // monitor crossing
   input  logic [127:0] error_power,
-  input  logic         order_error_set
+  input  logic         order_error_set,
+  input  logic         sums_copied
 );
 
   localparam logic [2:0] CONTROL = 3'd0;
@@ -54,6 +55,7 @@
 
   // Registers
   logic order_error;
+  logic sums_new;
   logic resend_seen;
   logic init_status;
   logic busy_status;
@@ -73,6 +75,7 @@
       send_init <= 1'b0;
       send_request <= 1'b1;
       order_error <= 1'b0;
+      sums_new <= 1'b0;
       resend_seen <= 1'b1;
     end else begin
       if (write & (word == CONTROL)) begin
@@ -88,6 +91,7 @@
       send_init <= (write & (word == CONTROL) & apb_pwdata[1]) | (send_init & ~send_taken);
       send_request <= (write & (word <= DELTA)) | (resend_request & ~resend_seen) | (send_request & ~send_taken);
       order_error <= order_error_set | (order_error & ~(write & (word == STATUS) & apb_pwdata[1]));
+      sums_new <= sums_copied | (sums_new & ~(write & (word == STATUS) & apb_pwdata[3]));
       resend_seen <= resend_request;
     end
   end
@@ -100,7 +104,7 @@
       CONTROL: read_value = {31'd0, send_train};
       LAMBDA: read_value = {send_lambda_inv, send_lambda};
       DELTA: read_value = {26'd0, send_delta};
-      STATUS: read_value = {29'd0, busy_status, order_error, init_status};
+      STATUS: read_value = {28'd0, sums_new, busy_status, order_error, init_status};
       3'd4: read_value = error_power[31:0];
       3'd5: read_value = error_power[63:32];
       3'd6: read_value = error_power[95:64];
--- a/rtl/howse_eq.sv
+++ b/rtl/howse_eq.sv
@@ -103,6 +103,7 @@
   logic [127:0] frame_sums;
   logic         order_error;
   logic         order_error_set;
+  logic         sums_copied;
   logic [127:0] error_power;
 
   // Control word
@@ -555,7 +556,8 @@
     .apb_clk         (apb_pclk),
     .apb_rst_n       (apb_rst_n),
     .error_power     (error_power),
-    .order_error_set (order_error_set)
+    .order_error_set (order_error_set),
+    .sums_copied     (sums_copied)
   );
 
   // APB registers
@@ -583,7 +585,8 @@
     .core_pending    (core_pending),
     .core_init_busy  (core_init_busy),
     .error_power     (error_power),
-    .order_error_set (order_error_set)
+    .order_error_set (order_error_set),
+    .sums_copied     (sums_copied)
   );
 
 endmodule
--- a/rtl/mon_sync.sv
+++ b/rtl/mon_sync.sv
@@ -15,7 +15,8 @@
   input  logic         apb_clk,
   input  logic         apb_rst_n,
   output logic [127:0] error_power,
-  output logic         order_error_set
+  output logic         order_error_set,
+  output logic         sums_copied
 );
 
   // Core side: held word and request
@@ -59,6 +60,7 @@
 
   assign capture = request_seen & ~acknowledge;
   assign order_error_set = capture & held_order;
+  assign sums_copied = capture & held_frame;
 
   always_ff @(posedge apb_clk) begin
     if (!apb_rst_n) begin
